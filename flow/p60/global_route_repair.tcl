# Repair after the global route's timing repair

# Repair the pins that the timing repair left past the capacitance and slew margins
estimate_parasitics -global_routing
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -match_cell_footprint -verbose

# Legalize and route what moved
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair antennas as every grade does
source [file join [file dirname [info script]] .. antennas.tcl]
