// Power window on the testbench's pixel beats

bind venc_tb power_window u_power_window (.clk(clk), .take(pix_tvalid & pix_tready), .failures(failures));
