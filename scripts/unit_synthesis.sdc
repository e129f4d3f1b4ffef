# Constraints of one unit synthesized on its own

# Time the unit on the core clock of the grade, or the AHB slave on the fabric clock
if {[llength [get_ports -quiet clk]]} {
    set clock_port [get_ports clk]
    set period $::env(UNIT_PERIOD)
    set setup_uncertainty 0.30
} else {
    set clock_port [get_ports hclk]
    set period 13.333
    set setup_uncertainty 0.40
}
create_clock -name clk -period $period $clock_port
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Give each port a quarter of the period, since most of them meet a register or a short cone of a neighbour
set port_budget [expr {0.25 * $period}]
set inputs [lsearch -all -inline -not [all_inputs] $clock_port]
set_input_delay -clock clk $port_budget $inputs
set_output_delay -clock clk $port_budget [all_outputs]

# Apply on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
