# VENC layout constraints

# Time the functional clocks with scan_en, test_mode and bist_mode left free, so that the flow times and
# repairs the scan, bypass and BIST paths too. Sign-off holds each mode by its own case analysis.
set venc_mode flow
set constraints [file dirname [info script]]
source [file join $constraints venc_clocks.sdc]
source [file join $constraints venc_ports.sdc]
source [file join $constraints venc_crossings.sdc]
