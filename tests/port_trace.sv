// Port and boundary trace

module port_trace (
    input        clk,
    input        pix_tready,
    input        bs_tvalid,
    input [63:0] bs_tdata,
    input        bs_tlast,
    input        ahb_readyout,
    input        ahb_resp,
    input [31:0] ahb_rdata,
    input        bist_done,
    input        bist_fail,
    input [7:0]  scan_out,
    input        mb_scale_valid,
    input [2:0]  mb_scale,
    input [3:0]  mb_index,
    input        mb_scale_ready,
    input        win_take,
    input        wrd_valid,
    input [63:0] wrd_coef,
    input        pk_ready,
    input        fs_wen,
    input        fs_ren,
    input [8:0]  fs_raddr
);

    integer fd;
    integer cycle = 0;
    string  path;

    initial begin
        if (!$value$plusargs("trace=%s", path))
            path = "port_trace.txt";
        fd = $fopen(path, "w");
    end

    // Write one line a cycle
    always @(posedge clk) begin
        cycle <= cycle + 1;
        $fwrite(fd, "%0d %b%b%h%b %b%b%h%b%b%h | %b%h%h%b%b %b%h %b%b%b%h\n", cycle,
                pix_tready, bs_tvalid, bs_tdata, bs_tlast, ahb_readyout, ahb_resp, ahb_rdata, bist_done, bist_fail,
                scan_out,
                mb_scale_valid, mb_scale, mb_index, mb_scale_ready, win_take, wrd_valid, wrd_coef,
                pk_ready, fs_wen, fs_ren, fs_raddr);
    end

endmodule

bind venc_tb port_trace u_port_trace (
    .clk            (clk),
    .pix_tready     (pix_tready),
    .bs_tvalid      (bs_tvalid),
    .bs_tdata       (bs_tdata),
    .bs_tlast       (bs_tlast),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_out       (scan_out),
    .mb_scale_valid (dut.mb_scale_valid),
    .mb_scale       (dut.mb_scale),
    .mb_index       (dut.mb_index),
    .mb_scale_ready (dut.mb_scale_ready),
    .win_take       (dut.win_take),
    .wrd_valid      (dut.wrd_valid),
    .wrd_coef       (dut.wrd_coef),
    .pk_ready       (dut.pk_ready),
    .fs_wen         (dut.fs_wen),
    .fs_ren         (dut.fs_ren),
    .fs_raddr       (dut.fs_raddr)
);
