# VENC clocks

# Choose the periods of the mode. A grade sets venc_core_period before it sources a mode's file; the 1080p50
# grade leaves it unset and takes 8.695 ns.
if {![info exists venc_core_period]} {
    set venc_core_period 8.695
}
if {$venc_mode eq "shift"} {
    set core_period 40.0
    set fabric_period 40.0
} else {
    set core_period $venc_core_period
    set fabric_period 13.333
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.40 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Apply on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
