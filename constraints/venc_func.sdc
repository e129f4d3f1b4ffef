# VENC functional mode

set venc_mode func
set constraints [file dirname [info script]]
source [file join $constraints venc_clocks.sdc]

# Hold scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold BIST off at the synchronized copy of bist_mode. On the port, case analysis would stop at the
# synchronizer's first flop and hide the synchronizer from the crossing check. bist_hold, which the BIST
# controller registers from this copy, is left free, so both modes time the paths that it gates.
set_case_analysis 0 [get_pins {u_bist_mode_sync.second*/Q}]

source [file join $constraints venc_ports.sdc]
source [file join $constraints venc_crossings.sdc]
