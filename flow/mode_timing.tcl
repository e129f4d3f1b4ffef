# Constraints and setup slack of one mode at the slow corner

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Refuse an untimed endpoint, an unclocked register or a loop
set setup_report [file rootname $::env(REPORT)]_$::env(MODE)_setup.txt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
    puts [read [open $setup_report]]
    utl::error FLW 950 "The constraints of mode $::env(MODE) leave gaps (see $setup_report)."
}

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
set out [open $::env(REPORT) a]
puts $out [format "%-6s slow  setup WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $::env(MODE) $wns $tns $failing]
close $out
