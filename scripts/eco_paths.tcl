# Worst path through each new cell of an ECO in one mode and corner

set corner $::env(CORNER)
set mode $::env(MODE)

# Read the layout, the corner's libraries, the parasitics and the mode's constraints
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Take the new cells from the comparison's list
set cells {}
set handle [open $::env(CHANGES)]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "cell_added"} {
        lappend cells [lindex $line 1]
    }
}
close $handle
if {[llength $cells] == 0} {
    puts "ERROR: no new cell in $::env(CHANGES)"
    exit 1
}

# Report the worst setup and hold path through each new cell's output, or into a new flop's data pin
set out [open $::env(OUT) w]
puts $out "# mode $mode, $corner corner: cell master check slack_ns startpoint endpoint"
set missing 0
foreach name $cells {
    set inst [get_cells -quiet [string map {\\ {}} $name]]
    if {$inst eq ""} {
        puts "ERROR: no cell $name in the layout"
        incr missing
        continue
    }
    set master [get_property $inst ref_name]
    if {[regexp {tie} $master]} {
        continue
    }
    # A flop's data and scan inputs and its output; a gate's output
    if {[regexp {^sg13g2_sdf} $master]} {
        set ways [list to D into_D to SCD into_SCD through Q from_Q]
    } else {
        set ways [list through [get_property [lindex [get_pins -of_objects $inst -filter "direction == output"] 0] lib_pin_name] through]
    }
    foreach check {max min} {
        foreach {way pin label} $ways {
            set pins [get_pins -of_objects $inst -filter "lib_pin_name == $pin"]
            set paths [find_timing_paths -path_delay $check -$way $pins]
            set label "${check}_$label"
            if {[llength $paths] == 0} {
                puts $out [format "%-40s %-18s %-12s untimed" [get_full_name $inst] $master $label]
                continue
            }
            set path [lindex $paths 0]
            # A path cut by the mode's case analysis, as at a clock gate's test enable in func, has no slack
            if {[catch {get_property $path slack}]} {
                puts $out [format "%-40s %-18s %-12s untimed" [get_full_name $inst] $master $label]
                continue
            }
            # A path that starts or ends at a clock gate names no pin object there
            if {[catch {get_full_name [get_property $path startpoint]} start]} {
                set start "clock gate"
            }
            if {[catch {get_full_name [get_property $path endpoint]} finish]} {
                set finish "clock gate enable"
            }
            puts $out [format "%-40s %-18s %-12s %8.3f %s %s" [get_full_name $inst] $master $label \
                [get_property $path slack] $start $finish]
        }
    }
}
close $out
if {$missing} {
    exit 1
}
puts "Wrote $::env(OUT)"
