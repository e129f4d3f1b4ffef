# Worst setup or hold paths of one mode and corner

set corner $::env(CORNER)
set mode $::env(MODE)
set check $::env(CHECK)
set count 5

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

# Take the worst path of each of the worst endpoints
if {$check eq "setup"} {
    set side max
} else {
    set side min
}
set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $count} {
    puts "ERROR: found [llength $ends] $check paths, expected $count"
    exit 1
}

# Name the largest step of each data path: a cell arc or a wire
set out [open $::env(OUT) w]
puts $out "# $check at the $corner corner in mode $mode"
puts $out "# slack_ns startpoint endpoint launch capture data_ns largest_step step_ns"
foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set launch [get_name [get_property $end startpoint_clock]]
    set capture [get_name [get_property $end endpoint_clock]]
    set points [get_property $end points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    set largest ""
    set largest_delay -1.0
    set previous ""
    set previous_arrival $first
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous_arrival}]
        if {$previous ne "" && $step > $largest_delay} {
            set largest_delay $step
            set from_instance [get_full_name [$previous instance]]
            set to_instance [get_full_name [$pin instance]]
            if {$from_instance eq $to_instance} {
                set largest "cell [get_property [$pin instance] ref_name] [get_full_name $previous] -> [get_full_name $pin]"
            } else {
                set largest "wire [get_full_name $previous] -> [get_full_name $pin]"
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    puts $out [format "%.3f %s %s %s %s %.3f {%s} %.3f" $slack $start $finish $launch $capture \
        [expr {$last - $first}] $largest $largest_delay]
}
close $out
puts "Wrote the $count worst $check paths of mode $mode at the $corner corner"
