# DCT unit on its own at the 1080p50 clock

# Core clock as in the channel's constraints
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load every port as the channel does
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Give the ports register-to-register budgets. The pixel input drives the
# samples from its own flops, and the analyzer and clock gate take the outputs
# through logic of their own.
set unit_inputs [get_ports -filter "direction == input && name != clk" *]
set_input_delay -clock clk -max 1.0 $unit_inputs
set_input_delay -clock clk -min 0.0 $unit_inputs
set_output_delay -clock clk -max 4.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
