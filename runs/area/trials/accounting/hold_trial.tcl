# Hold buffers taken out of the final layout and repaired again at several margins

foreach lef $::env(LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Hold slack of every endpoint below 0.2 ns, by pin
proc hold_endpoints {label} {
    set out [open $::env(OUT_DIR)/$label.txt w]
    set paths [find_timing_paths -path_delay min -slack_max 0.2 -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
        puts $out [format "%.4f %s %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
    }
    close $out
    puts [format "%s: worst hold %.3f ns, %d endpoints under 0.2 ns" $label [worst_slack -min] [llength $paths]]
}

hold_endpoints with_buffers

# Take out every hold buffer, joining its loads to its input net
set block [ord::get_db_block]
set holds {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend holds $inst
    }
}
set removed 0
set area 0
foreach inst $holds {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    foreach bterm [$out_net getBTerms] {
        $bterm disconnect
        $bterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
}
puts [format "Removed %d hold buffers, %.1f um2" $removed [expr {$area / 1e6}]]
estimate_parasitics -placement
hold_endpoints without_buffers

# Repair again, the least margin first
foreach margin $::env(MARGINS) {
    repair_timing -hold -hold_margin $margin -setup_margin 0.0 -match_cell_footprint -verbose
    estimate_parasitics -placement
    hold_endpoints repaired_$margin
}
