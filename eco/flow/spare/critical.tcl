# Cells of the worst setup paths

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(IN_DEF)

# Time the functional mode at the slow corner with the layout's parasitics and sign-off's 5% OCV
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# List every cell on the worst path of each of the ten worst endpoints
set count 10
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $count} {
    puts "ERROR: found [llength $ends] setup paths, expected $count"
    exit 1
}
set cells [dict create]
set out [open $::env(OUT) w]
foreach end [lrange $ends 0 [expr {$count - 1}]] {
    puts $out [format "# path %.3f ns %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $cells $name]} {
            dict set cells $name 1
            puts $out $name
        }
    }
}
close $out
puts "Worst setup paths: $count, [dict size $cells] cells"
