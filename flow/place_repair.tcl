# Setup repair after detailed placement

# Group the tie cells again by their loads' final places and hold their nets. Design repair before this gives many
# SRAM pins a tie of their own; holding the nets before it keeps the groups as well, but the timing repair below then
# rebuilds fewer buffers and the layout ends about 3,000 um2 larger.
source [file join [file dirname [info script]] ties.tcl]
regroup_ties $::env(TIE_GROUP_SIZE) 1
hold_tie_nets
detailed_placement

# Keep the scan flops at their one size and the test cells out of repair
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup only; hold waits for the clock trees, which clock the SRAMs early
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.0
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Join the repair cells to the rails
global_connect

report_worst_slack -max -digits 3
report_tns -digits 3
