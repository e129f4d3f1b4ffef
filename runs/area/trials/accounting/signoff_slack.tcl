# Hold slack of every endpoint under 0.2 ns with sign-off's parasitics at the fast corner

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set out [open $::env(OUT) w]
set paths [find_timing_paths -path_delay min -slack_max 0.2 -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
    puts $out [format "%.4f %s %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
}
close $out
puts [format "worst hold %.3f ns, %d endpoints under 0.2 ns" [worst_slack -min] [llength $paths]]
