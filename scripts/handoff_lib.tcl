# Timing view of the final layout in one mode at one corner

set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP)
set raw $::env(OUT_LIB).raw

# Read this corner alone. With several corners in one session every view gets the slow clock-to-output.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF)

# Leave out the driving cells, which write_timing_model would count into every arc on top of the chip's own drivers
set in [open $::env(MODE_SDC)]
set commands [split [string map [list "\\\n" " "] [read $in]] "\n"]
close $in
set model_sdc [open $::env(OUT_LIB).sdc w]
set dropped 0
foreach command $commands {
    if {[string match "set_driving_cell *" $command]} {
        incr dropped
        continue
    }
    if {[string match "set_max_delay *" $command] && ![string match "*-ignore_clock_latency*" $command]} {
        utl::error FLW 964 "A max delay without -ignore_clock_latency, which the view cannot carry: $command"
    }
    puts $model_sdc $command
}
close $model_sdc
puts "Left $dropped set_driving_cell lines out of the constraints of the model"
read_sdc $::env(OUT_LIB).sdc

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $raw
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Measure the leakage of the whole block at this corner
report_power -digits 6 > $::env(OUT_LIB).power
set in [open $::env(OUT_LIB).power]
set power [read $in]
close $in
file delete $::env(OUT_LIB).power
set leakage ""
foreach line [split $power "\n"] {
    regexp {^\s*Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> leakage
}
if {$leakage eq "" || ![string is double $leakage]} {
    puts $power
    utl::error FLW 961 "Found no total leakage in the power report."
}
puts [format "Leakage at the %s corner: %.3f uW" $corner [expr {$leakage * 1e6}]]
set manifest [open $::env(OUT_LIB).merge w]
puts $manifest [format "leakage %.1f" [expr {$leakage * 1e12}]]

# Find the inputs that the constraints bound by a max delay alone: the asynchronous inputs, and inputs of one
# clock that only registers of the other capture. Every setup path from the port to that clock must be bounded.
set bounded {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    array unset kinds
    array unset worst
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} {
            continue
        }
        set clock [get_property $clock full_name]
        set kinds($clock,[$end is_path_delay]) 1
        if {![info exists worst($clock)] || [get_property $end slack] < [get_property $worst($clock) slack]} {
            set worst($clock) $end
        }
    }
    foreach clock [array names worst] {
        if {[info exists kinds($clock,1)] && [info exists kinds($clock,0)]} {
            utl::error FLW 965 "$name reaches $clock both through a max delay and through a clocked path."
        }
        if {[info exists kinds($clock,1)]} {
            set pin [[$worst($clock) target_clk_path] pin]
            lappend bounded [list $name $clock [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
                [get_full_name $pin]]
        }
    }
}
foreach port [all_outputs] {
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
            utl::error FLW 966 "[get_full_name $port] is bounded by a max delay, which the view cannot carry."
        }
    }
}

# Write the setup arcs of the bounded inputs again from ideal clocks, so that they hold the path to the register
# and its setup without the insertion delay, as -ignore_clock_latency bounds them in the flat layout. The clock
# transition is set to that at the capturing register, since its setup time follows it.
if {[llength $bounded]} {
    unset_propagated_clock [all_clocks]
}
set index 0
foreach item $bounded {
    lassign $item name clock rise fall pin
    incr index
    set_clock_transition -rise $rise [get_clocks $clock]
    set_clock_transition -fall $fall [get_clocks $clock]
    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $raw.$index
    puts $manifest "bounded $name $clock $raw.$index"
    puts [format "Bounded input %s: setup against %s from ideal clocks, %s at %.4f ns rise and %.4f ns fall" \
        $name $clock $pin $rise $fall]
}
if {[llength $bounded]} {
    set_propagated_clock [all_clocks]
}

# Write the arcs of the ports that the mode holds by case analysis but the chip may time, from the same
# constraints with that case analysis taken off
set free [expr {[info exists ::env(FREE_PORTS)] ? $::env(FREE_PORTS) : ""}]
if {[llength $free]} {
    foreach name $free {
        unset_case_analysis [get_ports $name]
        puts $manifest "free $name $raw.free"
    }
    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $raw.free
    puts "Timed $free without their case analysis"
}
close $manifest
puts "Wrote $raw and $::env(OUT_LIB).merge"
