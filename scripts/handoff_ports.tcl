# Port slack of the flat layout or of the block's views in a top

set corner $::env(CORNER)
set view $::env(VIEW)

# Read the flat layout with its parasitics, or the abstract and timing view under a generated top
if {$view eq "flat"} {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_db $::env(IN_DB)
    read_spef $::env(SPEF)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(BLOCK_LEF)
    read_liberty $::env(BLOCK_LIB)
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TOP)
}

# Take the clocks, exceptions and case analysis of the mode. The top sees no pin, cell or net inside the block,
# and there the view carries those constraints already.
set in [open $::env(MODE_SDC)]
set commands [split [string map [list "\\\n" " "] [read $in]] "\n"]
close $in
set delays {}
set constraints [open $::env(OUT).sdc w]
foreach command $commands {
    if {[regexp {^set_(input|output)_delay } $command]} {
        lappend delays $command
    } elseif {[string match "set_driving_cell *" $command]} {
        continue
    } elseif {$view ne "flat" && [regexp {get_(pins|cells|nets|lib_cells|lib_pins) } $command]} {
        continue
    } else {
        puts $constraints $command
    }
}
close $constraints
read_sdc $::env(OUT).sdc

# Count every budget from the clock port to compare the views, since the reference registers lie inside the
# block. Keep the reference registers to measure the port slack against the budgets as specified.
set budget_from [expr {[info exists ::env(BUDGET_FROM)] ? $::env(BUDGET_FROM) : "port"}]
set count 0
foreach line $delays {
    if {$budget_from eq "port"} {
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
    }
    eval $line
    incr count
}
puts "Applied $count port delays counted from the clock $budget_from"

# Record the worst setup and hold slack from each input and to each output, over every path group
proc port_slack {port side} {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        return "-"
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return [format "%.4f" $worst]
}

set rows {}
foreach port [get_ports *] {
    dict set rows [get_full_name $port] "[port_slack $port max] [port_slack $port min]"
}

# Time the ports that the mode holds by case analysis but the view carries arcs for, with that case analysis
# taken off, as the view was written
set free [expr {[info exists ::env(FREE_PORTS)] ? $::env(FREE_PORTS) : ""}]
foreach name $free {
    unset_case_analysis [get_ports $name]
}
foreach name $free {
    dict set rows $name "[port_slack [get_ports $name] max] [port_slack [get_ports $name] min]"
}

set out [open $::env(OUT) w]
foreach name [lsort -dictionary [dict keys $rows]] {
    puts $out "$name [dict get $rows $name]"
}
close $out
puts "Wrote the slack of [dict size $rows] ports at the $corner corner ($view) to $::env(OUT)"
if {[llength $free]} {
    puts "Timed $free without their case analysis"
}
