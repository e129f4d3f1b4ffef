# Every setup and hold endpoint of one mode and corner with less than a given slack, for the slack histogram
# and the list of failing endpoints by unit

set corner $::env(CORNER)
set mode $::env(MODE)
set limit $::env(SLACK_BELOW)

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

# One line per endpoint: check, slack, endpoint, startpoint, launching and capturing clock
set out [open $::env(OUT) w]
puts $out "# endpoints under $limit ns of slack in mode $mode at the $corner corner"
puts $out "# check slack_ns endpoint startpoint launch capture"
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack]
    foreach end $ends {
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        puts $out [format "%s %.4f %s %s %s %s" $check [get_property $end slack] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
            [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]]
    }
    puts "$check: [llength $ends] endpoints under $limit ns"
}
close $out
puts "ENDPOINT SLACK DONE"
