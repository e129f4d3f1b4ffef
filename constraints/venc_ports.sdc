# VENC ports

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Set the budgets of the mode. The scan and BIST ports' functional budget is the grade's own, since the
# specification budgets them only in shift; the 1080p50 grade takes half its core period, 4.35 ns.
if {![info exists venc_test_budget]} {
    set venc_test_budget 4.35
}
if {$venc_mode eq "shift"} {
    set pixel_budget 16.0
    set stream_budget 16.0
    set host_budget 16.0
    set test_budget 16.0
} else {
    set pixel_budget 3.5
    set stream_budget 4.3
    set host_budget 6.0
    set test_budget $venc_test_budget
}

# Count every budget from the mean register arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Pixel input, west edge
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$core_edge -max $pixel_budget $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max $pixel_budget [get_ports pix_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_tready]

# Bitstream output, east edge
set stream_outputs [get_ports {bs_tdata[*] bs_tvalid bs_tlast}]
set_output_delay {*}$core_edge -max $stream_budget $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs
set_input_delay {*}$core_edge -max $stream_budget [get_ports bs_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports bs_tready]

# AHB-Lite, north edge
set host_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set host_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$fabric_edge -max $host_budget $host_inputs
set_input_delay {*}$fabric_edge -min 0.0 $host_inputs
set_output_delay {*}$fabric_edge -max $host_budget $host_outputs
set_output_delay {*}$fabric_edge -min 0.0 $host_outputs

# Scan and BIST, south edge. Outside shift the specification gives these ports no budget, so they get half
# the core period as plain register ports.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*] bist_done bist_fail}]
set_input_delay {*}$core_edge -max $test_budget $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_output_delay {*}$core_edge -max $test_budget $test_outputs
set_output_delay {*}$core_edge -min 0.0 $test_outputs

# Resets and BIST controls, driven by the tester with the clocks in shift
if {$venc_mode eq "shift"} {
    set core_controls [get_ports {rst_n bist_mode bist_start}]
    set_input_delay {*}$core_edge -max $test_budget $core_controls
    set_input_delay {*}$core_edge -min 0.0 $core_controls
    set_input_delay {*}$fabric_edge -max $host_budget [get_ports hresetn]
    set_input_delay {*}$fabric_edge -min 0.0 [get_ports hresetn]
}
