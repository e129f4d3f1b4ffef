# VENC scan shift mode

set venc_mode shift
set constraints [file dirname [info script]]
source [file join $constraints venc_clocks.sdc]

# Hold scan shift on, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints venc_ports.sdc]

# Disable the functional data checks of the scan flops. With scan_en high every flop takes its scan input, so
# the paths into D, those between the two clock trees among them, carry nothing in shift.
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdfrbpq_1]
