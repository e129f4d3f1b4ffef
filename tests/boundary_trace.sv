// Port and unit boundary trace

module boundary_trace (
    input           clk,
    input [110:0]   ports,
    input           core_rst,
    input           bist_hold,
    input [3:0]     resets,
    input [11:0]    requests,
    input [79:0]    host,
    input [45:0]    settings,
    input [14:0]    status,
    input [149:0]   tables,
    input [70:0]    pixels,
    input [48:0]    coefficients,
    input [5:0]     slots,
    input [64:0]    records,
    input [54:0]    handover,
    input [12:0]    reads,
    input           read_valid,
    input [63:0]    read_data,
    input [53:0]    scales,
    input [68:0]    levels,
    input [70:0]    events,
    input [106:0]   codewords,
    input           word_valid,
    input [63:0]    word_data,
    input [1:0]     words,
    input [106:0]   qtable_sram,
    input [213:0]   ctable_srams,
    input [84:0]    fifo_srams,
    input           fifo_write,
    input [63:0]    fifo_data,
    input [219:0]   table_bist,
    input [2:0]     bist
);

    integer fd;
    integer cycle = 0;
    string  path;

    // Name the columns in the first line
    initial begin
        if (!$value$plusargs("trace=%s", path))
            path = "boundary_trace.txt";
        fd = $fopen(path, "w");
        $fwrite(fd, "# cycle ports | core_rst bist_hold resets requests host settings status tables pixels ");
        $fwrite(fd, "coefficients slots records handover reads read_valid read_data scales levels events codewords ");
        $fwrite(fd, "word_valid word_data words qtable_sram ctable_srams fifo_srams fifo_write fifo_data table_bist ");
        $fwrite(fd, "| start done fail\n");
    end

    // Write one line a cycle
    always @(posedge clk) begin
        cycle <= cycle + 1;
        $fwrite(fd, "%0d %h | %b %b %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %b %h %h | %b\n",
                cycle, ports, core_rst, bist_hold, resets, requests, host, settings, status, tables, pixels,
                coefficients, slots, records, handover, reads, read_valid, read_data, scales, levels, events,
                codewords, word_valid, word_data, words, qtable_sram, ctable_srams, fifo_srams, fifo_write,
                fifo_data, table_bist, bist);
    end

endmodule

// The window's SRAM side (ws_*, the BIST's window buses and the window wrappers) is left out
bind venc_tb boundary_trace u_boundary_trace (
    .clk          (clk),
    .ports        ({pix_tready, bs_tvalid, bs_tdata, bs_tlast, ahb_readyout, ahb_resp, ahb_rdata, bist_done,
                   bist_fail, scan_out}),
    .core_rst     (dut.core_rst),
    .bist_hold    (dut.bist_hold),
    .resets       ({dut.fabric_rst, dut.bist_mode_sync, dut.hx_req_sync, dut.core_in_reset}),
    .requests     ({dut.req_pixel, dut.req_dct, dut.req_analyzer, dut.req_window, dut.req_rate, dut.req_quant,
                   dut.req_rlc, dut.req_vlc, dut.req_packer, dut.req_fifo, dut.req_regs, dut.req_bist}),
    .host         ({dut.hx_req, dut.hx_write, dut.hx_addr, dut.hx_wdata, dut.hx_ack, dut.hx_error, dut.hx_rdata}),
    .settings     ({dut.cfg_enable, dut.cfg_stress, dut.cfg_fixed, dut.cfg_fixed_scale, dut.cfg_frame_mbs,
                   dut.cfg_frame_words}),
    .status       ({dut.st_framing, dut.st_overrun, dut.st_shortened, dut.st_frame_sent, dut.st_fifo_full,
                   dut.st_input_held, dut.pixel_idle, dut.dct_idle, dut.window_idle, dut.rate_idle, dut.quant_idle,
                   dut.rlc_idle, dut.vlc_idle, dut.packer_idle, dut.fifo_idle}),
    .tables       ({dut.qt_req, dut.qt_write, dut.qt_addr, dut.qt_wdata, dut.qt_ack, dut.qt_rdata, dut.ct_req,
                   dut.ct_write, dut.ct_addr, dut.ct_wdata, dut.ct_ack, dut.ct_rdata}),
    .pixels       ({dut.px_valid, dut.px_sample0, dut.px_sample1, dut.px_mb_start, dut.px_mb_end,
                   dut.px_frame_first, dut.px_frame_last, dut.px_close, dut.fr_frame_mbs, dut.fr_frame_words,
                   dut.fr_fixed, dut.fr_fixed_scale, dut.mb_credit}),
    .coefficients ({dut.dct_valid, dut.dct_coef0, dut.dct_coef1, dut.dct_pos0, dut.dct_pos1, dut.dct_block,
                   dut.dct_mb_end}),
    .slots        ({dut.fill_half, dut.fill_slot, dut.an_record_done}),
    .records      ({dut.rec_half, dut.rec_mb, dut.rec_act, dut.rec_act_sum, dut.rec_est_sum}),
    .handover     ({dut.win_valid, dut.win_half, dut.win_nmb, dut.win_first, dut.win_last, dut.win_frame_mbs,
                   dut.win_frame_words, dut.win_fixed, dut.win_fixed_scale, dut.win_take, dut.win_done}),
    .reads        ({dut.wrd_req, dut.wrd_half, dut.wrd_mb, dut.wrd_block, dut.wrd_group}),
    .read_valid   (dut.wrd_valid),
    .read_data    (dut.wrd_coef),
    .scales       ({dut.mb_scale_valid, dut.mb_scale, dut.mb_half, dut.mb_index, dut.mb_empty, dut.mb_window_last,
                   dut.mb_frame_first, dut.mb_frame_last, dut.mb_frame_mbs, dut.mb_frame_words,
                   dut.mb_scale_ready}),
    .levels       ({dut.q_valid, dut.q_kind, dut.q_level, dut.q_group, dut.q_block, dut.q_mb_first, dut.q_mb_scale,
                   dut.q_window_last, dut.q_frame_last, dut.q_ready}),
    .events       ({dut.ev_valid, dut.ev_ctrl, dut.ev_count, dut.ev_data, dut.ev_window_last, dut.ev_ready}),
    .codewords    ({dut.cw_valid, dut.cw_ctrl, dut.cw_bits, dut.cw_len, dut.cw_ready, dut.coded_valid,
                   dut.coded_bits}),
    .word_valid   (dut.pk_valid),
    .word_data    (dut.pk_word),
    .words        ({dut.pk_last, dut.pk_ready}),
    .qtable_sram  ({dut.qs_men, dut.qs_wen, dut.qs_ren, dut.qs_addr, dut.qs_din, dut.qs_bm, dut.qs_dout}),
    .ctable_srams ({dut.cs_men, dut.cs_wen, dut.cs_ren, dut.cs_addr, dut.cs_din, dut.cs_bm, dut.cs_dout}),
    .fifo_srams   ({dut.fs_wmen, dut.fs_waddr, dut.fs_rmen, dut.fs_ren, dut.fs_raddr, dut.fs_dout}),
    .fifo_write   (dut.fs_wen),
    .fifo_data    (dut.fs_din),
    .table_bist   ({dut.u_sram_qt.bist_en, dut.u_sram_qt.bist_men, dut.u_sram_qt.bist_wen, dut.u_sram_qt.bist_ren,
                   dut.u_sram_qt.bist_addr, dut.u_sram_qt.bist_din, dut.u_sram_ct0.bist_en,
                   dut.u_sram_ct0.bist_men, dut.u_sram_ct0.bist_wen, dut.u_sram_ct0.bist_ren,
                   dut.u_sram_ct0.bist_addr, dut.u_sram_ct0.bist_din, dut.u_sram_ct1.bist_en,
                   dut.u_sram_ct1.bist_men, dut.u_sram_ct1.bist_wen, dut.u_sram_ct1.bist_ren,
                   dut.u_sram_ct1.bist_addr, dut.u_sram_ct1.bist_din, dut.u_sram_fifo_hi.bist_en,
                   dut.u_sram_fifo_hi.bist_wen, dut.u_sram_fifo_hi.bist_ren, dut.u_sram_fifo_hi.bist_addr,
                   dut.u_sram_fifo_hi.bist_din, dut.u_sram_fifo_lo.bist_en, dut.u_sram_fifo_lo.bist_wen,
                   dut.u_sram_fifo_lo.bist_ren, dut.u_sram_fifo_lo.bist_addr, dut.u_sram_fifo_lo.bist_din}),
    .bist         ({dut.u_bist.start_sync, bist_done, bist_fail})
);
