# Synthesis of the channel

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner and the technology
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Keep every register of the source so that sign-off pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leave the scan flops, lockup latches and clock gates to the test steps
set_dont_use $::env(SYNTH_DONT_USE)

# Share tie cells; the layout groups their loads by location
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared

# Read the sources with the level's defines, none for the base channel
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach name $::env(SYNTH_DEFINES) {
        lappend defines -define $name
    }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates, open or not
set_dont_touch [get_cells -hierarchical *u_cg_*]

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
write_register_record $out/registers.txt
write_netlist $out/$top.v
