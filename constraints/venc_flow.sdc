# VENC layout constraints

# Time the functional clocks with scan_en, test_mode and bist_mode left free, so that the flow times and
# repairs the scan, bypass and BIST paths too. Sign-off holds each mode by its own case analysis.
set venc_mode flow
set constraints [file dirname [info script]]
source [file join $constraints venc_clocks.sdc]
source [file join $constraints venc_ports.sdc]
source [file join $constraints venc_crossings.sdc]

# Give the scan ports small budgets in the flow alone. Shift runs at 40 ns with 16 ns at each port, so these
# paths have room to spare there, while the functional period used here cannot carry 4.35 ns in and 4.35 ns
# out through the scan_out gate. Two nanoseconds each keep scan_en -> scan_out within the period, and still
# give scan_en a buffer tree and scan_in its hold repair.
set scan_budget 2.0
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
