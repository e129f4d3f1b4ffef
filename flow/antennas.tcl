# Antenna repair after global routing

# Keep 30% below the allowed ratios, so that detailed routing's detours stay within them
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
