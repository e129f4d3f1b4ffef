# VENC clock crossings and asynchronous inputs

# Bound every path from the core to the fabric clock by one core period. The clocks are asynchronous, and each
# such path ends in a two-flop synchronizer or in a register that takes held data after a synchronized handshake.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period

# Drop hold from the core to the fabric clock, since asynchronous clocks have no edge to hold against
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Bound every path from the fabric to the core clock by one core period, for the same synchronizers and held data
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period

# Drop hold from the fabric to the core clock, since asynchronous clocks have no edge to hold against
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Resets and BIST controls
set asynchronous_inputs [get_ports {rst_n hresetn bist_mode bist_start}]
set_input_delay -clock clk 0.0 [get_ports {rst_n bist_mode bist_start}]
set_input_delay -clock hclk 0.0 [get_ports hresetn]

# Bound the resets and BIST controls into their synchronizers by one core period. They change at any time and
# reach the logic only through two-flop synchronizers.
set_max_delay -ignore_clock_latency -from $asynchronous_inputs $core_period

# Drop hold from the resets and BIST controls, which have no clock to hold against
set_false_path -hold -from $asynchronous_inputs
