# Synthesis of the whole channel with its cells grouped by unit

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner and the technology
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Keep the settings of the channel's own synthesis
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared

# Optimize across the unit borders as the flat synthesis does, then group the cells into their units
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical *u_cg_*]

synthesize -stages $out/stages
report_results
stat > $out/stat.rpt
write_netlist $out/$top.v
