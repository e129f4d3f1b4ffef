// VENC channel top

module venc #(
    parameter TRIAL_SCALES = 1
) (
    input         clk,
    input         rst_n,
    input         hclk,
    input         hresetn,

    input  [31:0] pix_tdata,
    input         pix_tvalid,
    output        pix_tready,
    input         pix_tlast,
    input         pix_tuser,

    output [63:0] bs_tdata,
    output        bs_tvalid,
    input         bs_tready,
    output        bs_tlast,

    input         ahb_sel,
    input  [11:0] ahb_addr,
    input  [1:0]  ahb_trans,
    input         ahb_write,
    input  [2:0]  ahb_size,
    input  [31:0] ahb_wdata,
    input         ahb_ready,
    output        ahb_readyout,
    output        ahb_resp,
    output [31:0] ahb_rdata,

    input         scan_en,
    input         test_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    input         bist_mode,
    input         bist_start,
    output        bist_done,
    output        bist_fail
);

    localparam SUM_BITS = TRIAL_SCALES * 20;

    // Resets and mode synchronizers
    wire core_rst;
    wire fabric_rst;
    wire bist_hold;
    wire bist_mode_sync;

    venc_reset_sync u_core_rst_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    venc_reset_sync u_fabric_rst_sync (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst       (fabric_rst)
    );

    venc_sync u_bist_mode_sync (
        .clk (clk),
        .d   (bist_mode),
        .q   (bist_mode_sync)
    );

    // Settings from the register bank
    wire        cfg_enable;
    wire        cfg_stress;
    wire        cfg_fixed;
    wire [2:0]  cfg_fixed_scale;
    wire [15:0] cfg_frame_mbs;
    wire [23:0] cfg_frame_words;

    // Clock gates, one for each unit
    wire gate_open = core_rst | bist_hold | cfg_stress;

    wire req_pixel;
    wire req_dct;
    wire req_analyzer;
    wire req_window;
    wire req_rate;
    wire req_quant;
    wire req_rlc;
    wire req_vlc;
    wire req_packer;
    wire req_fifo;
    wire req_regs;
    wire req_bist;

    wire clk_pixel;
    wire clk_dct;
    wire clk_analyzer;
    wire clk_window;
    wire clk_rate;
    wire clk_quant;
    wire clk_rlc;
    wire clk_vlc;
    wire clk_packer;
    wire clk_fifo;
    wire clk_regs;
    wire clk_bist;

    venc_clock_gate u_cg_pixel    (.clk(clk), .enable(req_pixel    | gate_open), .test_enable(scan_en), .gclk(clk_pixel));
    venc_clock_gate u_cg_dct      (.clk(clk), .enable(req_dct      | gate_open), .test_enable(scan_en), .gclk(clk_dct));
    venc_clock_gate u_cg_analyzer (.clk(clk), .enable(req_analyzer | gate_open), .test_enable(scan_en), .gclk(clk_analyzer));
    venc_clock_gate u_cg_window   (.clk(clk), .enable(req_window   | gate_open), .test_enable(scan_en), .gclk(clk_window));
    venc_clock_gate u_cg_rate     (.clk(clk), .enable(req_rate     | gate_open), .test_enable(scan_en), .gclk(clk_rate));
    venc_clock_gate u_cg_quant    (.clk(clk), .enable(req_quant    | gate_open), .test_enable(scan_en), .gclk(clk_quant));
    venc_clock_gate u_cg_rlc      (.clk(clk), .enable(req_rlc      | gate_open), .test_enable(scan_en), .gclk(clk_rlc));
    venc_clock_gate u_cg_vlc      (.clk(clk), .enable(req_vlc      | gate_open), .test_enable(scan_en), .gclk(clk_vlc));
    venc_clock_gate u_cg_packer   (.clk(clk), .enable(req_packer   | gate_open), .test_enable(scan_en), .gclk(clk_packer));
    venc_clock_gate u_cg_fifo     (.clk(clk), .enable(req_fifo     | gate_open), .test_enable(scan_en), .gclk(clk_fifo));
    venc_clock_gate u_cg_regs     (.clk(clk), .enable(req_regs     | gate_open), .test_enable(scan_en), .gclk(clk_regs));
    venc_clock_gate u_cg_bist     (.clk(clk), .enable(req_bist     | gate_open), .test_enable(scan_en), .gclk(clk_bist));

    // Status into the register bank
    wire front_idle;
    wire back_idle;
    wire st_framing;
    wire st_overrun;
    wire st_shortened;
    wire st_frame_sent;
    wire st_fifo_full;
    wire st_input_held;

    // Table access from the register bank
    wire        qt_req;
    wire        qt_write;
    wire [7:0]  qt_addr;
    wire [31:0] qt_wdata;
    wire        qt_ack;
    wire [31:0] qt_rdata;
    wire        ct_req;
    wire        ct_write;
    wire [7:0]  ct_addr;
    wire [31:0] ct_wdata;
    wire        ct_ack;
    wire [31:0] ct_rdata;

    // Crossing between the AHB slave and the register bank
    wire        hx_req;
    wire        hx_write;
    wire [11:0] hx_addr;
    wire [31:0] hx_wdata;
    wire        hx_ack;
    wire        hx_error;
    wire [31:0] hx_rdata;
    wire        core_in_reset;

    // Window handover, first pass to second pass
    wire                win_valid;
    wire                win_half;
    wire [4:0]          win_nmb;
    wire                win_first;
    wire                win_last;
    wire [15:0]         win_frame_mbs;
    wire [23:0]         win_frame_words;
    wire                win_fixed;
    wire [2:0]          win_fixed_scale;
    wire                win_take;
    wire                win_done;

    // Analyzer records of the window being coded
    wire                rec_half;
    wire [3:0]          rec_mb;
    wire [17:0]         rec_act;
    wire [21:0]         rec_act_sum;
    wire [SUM_BITS-1:0] rec_est_sum;

    // Coefficient reads in zigzag groups
    wire        wrd_req;
    wire        wrd_half;
    wire [3:0]  wrd_mb;
    wire [2:0]  wrd_block;
    wire [3:0]  wrd_group;
    wire        wrd_valid;
    wire [63:0] wrd_coef;

    // SRAM functional ports, registered outputs of the owning units
`ifdef VENC_WINDOW_1024
    wire [3:0]   ws_men;
    wire [3:0]   ws_wen;
    wire [3:0]   ws_ren;
    wire [39:0]  ws_addr;
    wire [255:0] ws_din;
    wire [255:0] ws_bm;
    wire [255:0] ws_dout;
`else
    wire [7:0]   ws_men;
    wire [7:0]   ws_wen;
    wire [7:0]   ws_ren;
    wire [71:0]  ws_addr;
    wire [511:0] ws_din;
    wire [511:0] ws_bm;
    wire [511:0] ws_dout;
`endif

    wire         qs_men;
    wire         qs_wen;
    wire         qs_ren;
    wire [7:0]   qs_addr;
    wire [31:0]  qs_din;
    wire [31:0]  qs_bm;
    wire [31:0]  qs_dout;

    wire [1:0]   cs_men;
    wire [1:0]   cs_wen;
    wire [1:0]   cs_ren;
    wire [15:0]  cs_addr;
    wire [63:0]  cs_din;
    wire [63:0]  cs_bm;
    wire [63:0]  cs_dout;

    wire         fs_wmen;
    wire         fs_wen;
    wire [8:0]   fs_waddr;
    wire [63:0]  fs_din;
    wire         fs_rmen;
    wire         fs_ren;
    wire [8:0]   fs_raddr;
    wire [63:0]  fs_dout;

    // ------------------------------------------------------------------
    // First pass
    // ------------------------------------------------------------------

    // Pixel input to DCT and window
    wire        px_valid;
    wire [9:0]  px_sample0;
    wire [9:0]  px_sample1;
    wire        px_mb_start;
    wire        px_mb_end;
    wire        px_frame_first;
    wire        px_frame_last;
    wire        px_close;
    wire [15:0] fr_frame_mbs;
    wire [23:0] fr_frame_words;
    wire        fr_fixed;
    wire [2:0]  fr_fixed_scale;
    wire        mb_credit;
    wire        pixel_idle;

    // DCT to analyzer and window
    wire        dct_valid;
    wire [15:0] dct_coef0;
    wire [15:0] dct_coef1;
    wire [5:0]  dct_pos0;
    wire [5:0]  dct_pos1;
    wire [2:0]  dct_block;
    wire        dct_mb_end;
    wire        dct_idle;

    // Window slot of the macroblock leaving the DCT
    wire        fill_half;
    wire [3:0]  fill_slot;
    wire        an_record_done;
    wire        window_idle;

    venc_pixel_in u_pixel_in (
        .clk             (clk_pixel),
        .clk_free        (clk),
        .rst             (core_rst),
        .clk_req         (req_pixel),
        .pix_tdata       (pix_tdata),
        .pix_tvalid      (pix_tvalid),
        .pix_tready      (pix_tready),
        .pix_tlast       (pix_tlast),
        .pix_tuser       (pix_tuser),
        .cfg_enable      (cfg_enable),
        .cfg_frame_mbs   (cfg_frame_mbs),
        .cfg_frame_words (cfg_frame_words),
        .cfg_fixed       (cfg_fixed),
        .cfg_fixed_scale (cfg_fixed_scale),
        .mb_credit       (mb_credit),
        .bist_hold       (bist_hold),
        .px_valid        (px_valid),
        .px_sample0      (px_sample0),
        .px_sample1      (px_sample1),
        .px_mb_start     (px_mb_start),
        .px_mb_end       (px_mb_end),
        .px_frame_first  (px_frame_first),
        .px_frame_last   (px_frame_last),
        .px_close        (px_close),
        .fr_frame_mbs    (fr_frame_mbs),
        .fr_frame_words  (fr_frame_words),
        .fr_fixed        (fr_fixed),
        .fr_fixed_scale  (fr_fixed_scale),
        .st_framing      (st_framing),
        .st_input_held   (st_input_held),
        .idle            (pixel_idle)
    );

    venc_dct u_dct (
        .clk        (clk_dct),
        .rst        (core_rst),
        .clk_req    (req_dct),
        .px_valid   (px_valid),
        .px_sample0 (px_sample0),
        .px_sample1 (px_sample1),
        .px_mb_start(px_mb_start),
        .px_mb_end  (px_mb_end),
        .dct_valid  (dct_valid),
        .dct_coef0  (dct_coef0),
        .dct_coef1  (dct_coef1),
        .dct_pos0   (dct_pos0),
        .dct_pos1   (dct_pos1),
        .dct_block  (dct_block),
        .dct_mb_end (dct_mb_end),
        .idle       (dct_idle)
    );

    venc_analyzer #(
        .TRIAL_SCALES (TRIAL_SCALES)
    ) u_analyzer (
        .clk            (clk_analyzer),
        .rst            (core_rst),
        .clk_req        (req_analyzer),
        .dct_valid      (dct_valid),
        .dct_coef0      (dct_coef0),
        .dct_coef1      (dct_coef1),
        .dct_pos0       (dct_pos0),
        .dct_pos1       (dct_pos1),
        .dct_block      (dct_block),
        .dct_mb_end     (dct_mb_end),
        .fill_half      (fill_half),
        .fill_slot      (fill_slot),
        .record_done    (an_record_done),
        .qt_write_seen  (qt_req & qt_write),
        .qt_addr        (qt_addr),
        .qt_wdata       (qt_wdata),
        .rec_half       (rec_half),
        .rec_mb         (rec_mb),
        .rec_act        (rec_act),
        .rec_act_sum    (rec_act_sum),
        .rec_est_sum    (rec_est_sum)
    );

    venc_window u_window (
        .clk             (clk_window),
        .rst             (core_rst),
        .clk_req         (req_window),
        .stress          (cfg_stress),
        .bist_hold       (bist_hold),
        .px_mb_start     (px_mb_start),
        .px_frame_first  (px_frame_first),
        .px_frame_last   (px_frame_last),
        .px_close        (px_close),
        .fr_frame_mbs    (fr_frame_mbs),
        .fr_frame_words  (fr_frame_words),
        .fr_fixed        (fr_fixed),
        .fr_fixed_scale  (fr_fixed_scale),
        .mb_credit       (mb_credit),
        .dct_valid       (dct_valid),
        .dct_coef0       (dct_coef0),
        .dct_coef1       (dct_coef1),
        .dct_pos0        (dct_pos0),
        .dct_pos1        (dct_pos1),
        .dct_block       (dct_block),
        .dct_mb_end      (dct_mb_end),
        .fill_half       (fill_half),
        .fill_slot       (fill_slot),
        .record_done     (an_record_done),
        .win_valid       (win_valid),
        .win_half        (win_half),
        .win_nmb         (win_nmb),
        .win_first       (win_first),
        .win_last        (win_last),
        .win_frame_mbs   (win_frame_mbs),
        .win_frame_words (win_frame_words),
        .win_fixed       (win_fixed),
        .win_fixed_scale (win_fixed_scale),
        .win_take        (win_take),
        .win_done        (win_done),
        .wrd_req         (wrd_req),
        .wrd_half        (wrd_half),
        .wrd_mb          (wrd_mb),
        .wrd_block       (wrd_block),
        .wrd_group       (wrd_group),
        .wrd_valid       (wrd_valid),
        .wrd_coef        (wrd_coef),
        .ws_men          (ws_men),
        .ws_wen          (ws_wen),
        .ws_ren          (ws_ren),
        .ws_addr         (ws_addr),
        .ws_din          (ws_din),
        .ws_bm           (ws_bm),
        .ws_dout         (ws_dout),
        .idle            (window_idle)
    );

    assign front_idle = pixel_idle & dct_idle & window_idle;

    // ------------------------------------------------------------------
    // Second pass
    // ------------------------------------------------------------------

    // Rate controller to quantizer: scale and marks of each macroblock
    wire        mb_scale_valid;
    wire [2:0]  mb_scale;
    wire        mb_half;
    wire [3:0]  mb_index;
    wire        mb_empty;
    wire        mb_window_last;
    wire        mb_frame_first;
    wire        mb_frame_last;
    wire [15:0] mb_frame_mbs;
    wire [23:0] mb_frame_words;
    wire        mb_scale_ready;

    // Quantizer to run-level coder
    wire        q_valid;
    wire [1:0]  q_kind;
    wire [51:0] q_level;
    wire [3:0]  q_group;
    wire [2:0]  q_block;
    wire        q_mb_first;
    wire [2:0]  q_mb_scale;
    wire        q_window_last;
    wire        q_frame_last;
    wire        q_ready;

    // Run-level coder to variable-length coder
    wire        ev_valid;
    wire [1:0]  ev_ctrl;
    wire [1:0]  ev_count;
    wire [63:0] ev_data;
    wire        ev_window_last;
    wire        ev_ready;

    // Variable-length coder to packer
    wire        cw_valid;
    wire [1:0]  cw_ctrl;
    wire [63:0] cw_bits;
    wire [11:0] cw_len;
    wire        cw_ready;

    // Bits coded in each window, for the rate controller
    wire        coded_valid;
    wire [25:0] coded_bits;

    // Packer to output FIFO
    wire        pk_valid;
    wire [63:0] pk_word;
    wire        pk_last;
    wire        pk_ready;

    wire        rate_idle;
    wire        quant_idle;
    wire        rlc_idle;
    wire        vlc_idle;
    wire        packer_idle;
    wire        fifo_idle;

    venc_rate_ctrl #(
        .TRIAL_SCALES (TRIAL_SCALES)
    ) u_rate_ctrl (
        .clk             (clk_rate),
        .rst             (core_rst),
        .clk_req         (req_rate),
        .win_valid       (win_valid),
        .win_half        (win_half),
        .win_nmb         (win_nmb),
        .win_first       (win_first),
        .win_last        (win_last),
        .win_frame_mbs   (win_frame_mbs),
        .win_frame_words (win_frame_words),
        .win_fixed       (win_fixed),
        .win_fixed_scale (win_fixed_scale),
        .win_take        (win_take),
        .rec_half        (rec_half),
        .rec_mb          (rec_mb),
        .rec_act         (rec_act),
        .rec_act_sum     (rec_act_sum),
        .rec_est_sum     (rec_est_sum),
        .coded_valid     (coded_valid),
        .coded_bits      (coded_bits),
        .mb_scale_valid  (mb_scale_valid),
        .mb_scale        (mb_scale),
        .mb_index        (mb_index),
        .mb_empty        (mb_empty),
        .mb_window_last  (mb_window_last),
        .mb_frame_first  (mb_frame_first),
        .mb_frame_last   (mb_frame_last),
        .mb_half         (mb_half),
        .mb_frame_mbs    (mb_frame_mbs),
        .mb_frame_words  (mb_frame_words),
        .mb_scale_ready  (mb_scale_ready),
        .idle            (rate_idle)
    );

    venc_quant u_quant (
        .clk            (clk_quant),
        .rst            (core_rst),
        .clk_req        (req_quant),
        .stress         (cfg_stress),
        .bist_hold      (bist_hold),
        .mb_scale_valid (mb_scale_valid),
        .mb_scale       (mb_scale),
        .mb_half        (mb_half),
        .mb_index       (mb_index),
        .mb_empty       (mb_empty),
        .mb_window_last (mb_window_last),
        .mb_frame_first (mb_frame_first),
        .mb_frame_last  (mb_frame_last),
        .mb_frame_mbs   (mb_frame_mbs),
        .mb_frame_words (mb_frame_words),
        .mb_scale_ready (mb_scale_ready),
        .win_done       (win_done),
        .wrd_req        (wrd_req),
        .wrd_half       (wrd_half),
        .wrd_mb         (wrd_mb),
        .wrd_block      (wrd_block),
        .wrd_group      (wrd_group),
        .wrd_valid      (wrd_valid),
        .wrd_coef       (wrd_coef),
        .qt_req         (qt_req),
        .qt_write       (qt_write),
        .qt_addr        (qt_addr),
        .qt_wdata       (qt_wdata),
        .qt_ack         (qt_ack),
        .qt_rdata       (qt_rdata),
        .qs_men         (qs_men),
        .qs_wen         (qs_wen),
        .qs_ren         (qs_ren),
        .qs_addr        (qs_addr),
        .qs_din         (qs_din),
        .qs_bm          (qs_bm),
        .qs_dout        (qs_dout),
        .q_valid        (q_valid),
        .q_kind         (q_kind),
        .q_level        (q_level),
        .q_group        (q_group),
        .q_block        (q_block),
        .q_mb_first     (q_mb_first),
        .q_mb_scale     (q_mb_scale),
        .q_window_last  (q_window_last),
        .q_frame_last   (q_frame_last),
        .q_ready        (q_ready),
        .idle           (quant_idle)
    );

    venc_rlc u_rlc (
        .clk            (clk_rlc),
        .rst            (core_rst),
        .clk_req        (req_rlc),
        .q_valid        (q_valid),
        .q_kind         (q_kind),
        .q_level        (q_level),
        .q_group        (q_group),
        .q_block        (q_block),
        .q_mb_first     (q_mb_first),
        .q_mb_scale     (q_mb_scale),
        .q_window_last  (q_window_last),
        .q_frame_last   (q_frame_last),
        .q_ready        (q_ready),
        .ev_valid       (ev_valid),
        .ev_ctrl        (ev_ctrl),
        .ev_count       (ev_count),
        .ev_data        (ev_data),
        .ev_window_last (ev_window_last),
        .ev_ready       (ev_ready),
        .idle           (rlc_idle)
    );

    venc_vlc u_vlc (
        .clk            (clk_vlc),
        .rst            (core_rst),
        .clk_req        (req_vlc),
        .stress         (cfg_stress),
        .bist_hold      (bist_hold),
        .ev_valid       (ev_valid),
        .ev_ctrl        (ev_ctrl),
        .ev_count       (ev_count),
        .ev_data        (ev_data),
        .ev_window_last (ev_window_last),
        .ev_ready       (ev_ready),
        .ct_req         (ct_req),
        .ct_write       (ct_write),
        .ct_addr        (ct_addr),
        .ct_wdata       (ct_wdata),
        .ct_ack         (ct_ack),
        .ct_rdata       (ct_rdata),
        .cs_men         (cs_men),
        .cs_wen         (cs_wen),
        .cs_ren         (cs_ren),
        .cs_addr        (cs_addr),
        .cs_din         (cs_din),
        .cs_bm          (cs_bm),
        .cs_dout        (cs_dout),
        .cw_valid       (cw_valid),
        .cw_ctrl        (cw_ctrl),
        .cw_bits        (cw_bits),
        .cw_len         (cw_len),
        .cw_ready       (cw_ready),
        .coded_valid    (coded_valid),
        .coded_bits     (coded_bits),
        .st_shortened   (st_shortened),
        .idle           (vlc_idle)
    );

    venc_packer u_packer (
        .clk        (clk_packer),
        .rst        (core_rst),
        .clk_req    (req_packer),
        .cw_valid   (cw_valid),
        .cw_ctrl    (cw_ctrl),
        .cw_bits    (cw_bits),
        .cw_len     (cw_len),
        .cw_ready   (cw_ready),
        .pk_valid   (pk_valid),
        .pk_word    (pk_word),
        .pk_last    (pk_last),
        .pk_ready   (pk_ready),
        .st_overrun (st_overrun),
        .idle       (packer_idle)
    );

    venc_out_fifo u_out_fifo (
        .clk           (clk_fifo),
        .rst           (core_rst),
        .clk_req       (req_fifo),
        .stress        (cfg_stress),
        .bist_hold     (bist_hold),
        .pk_valid      (pk_valid),
        .pk_word       (pk_word),
        .pk_last       (pk_last),
        .pk_ready      (pk_ready),
        .fs_wmen       (fs_wmen),
        .fs_wen        (fs_wen),
        .fs_waddr      (fs_waddr),
        .fs_din        (fs_din),
        .fs_rmen       (fs_rmen),
        .fs_ren        (fs_ren),
        .fs_raddr      (fs_raddr),
        .fs_dout       (fs_dout),
        .bs_tdata      (bs_tdata),
        .bs_tvalid     (bs_tvalid),
        .bs_tready     (bs_tready),
        .bs_tlast      (bs_tlast),
        .st_frame_sent (st_frame_sent),
        .st_fifo_full  (st_fifo_full),
        .idle          (fifo_idle)
    );

    assign back_idle = rate_idle & quant_idle & rlc_idle & vlc_idle & packer_idle & fifo_idle;

    // Check the window turnaround. Window j may start once window j-1 has sent its last codeword
    // (coded_valid) and its own win_valid has risen, and its first item must reach the run-level
    // coder within 40 cycles of the later of the two. The check fails as soon as the 41st cycle
    // passes without it. A window presented right after a take, with win_valid still high,
    // counts as a rise. The flops here drive nothing but the check.
    reg        turn_valid_last;
    reg        turn_take_last;
    reg        turn_at_start;
    reg [2:0]  turn_rises;
    reg [2:0]  turn_ends;
    reg [5:0]  turn_cycles;

    wire       turn_rise = win_valid & (~turn_valid_last | turn_take_last);
    wire       turn_start = q_valid & q_ready & (q_kind != 2'd1) & turn_at_start;
    wire       turn_open = (turn_rises != 3'd0) & (turn_ends != 3'd0);

    // Check only after a core reset has been seen, so that a random start stays quiet. BIST mode stops coding
    // and leaves the pipeline as it is until the next core reset, so the check rests from bist_hold until then.
    reg turn_checking;
    reg turn_bist;

    initial turn_checking = 1'b0;

    always @(posedge clk) begin
        if (core_rst === 1'b1)
            turn_checking <= 1'b1;
    end

    always @(posedge clk) begin
        if (core_rst) begin
            turn_valid_last <= 1'b0;
            turn_take_last <= 1'b0;
            turn_at_start <= 1'b1;
            turn_rises <= 3'd0;
            turn_ends <= 3'd1;
            turn_cycles <= 6'd0;
            turn_bist <= 1'b0;
        end else begin
            if (bist_hold)
                turn_bist <= 1'b1;
            turn_valid_last <= win_valid;
            turn_take_last <= win_take;
            if (q_valid & q_ready & (q_kind != 2'd1))
                turn_at_start <= q_window_last;
            turn_rises <= turn_rises + {2'd0, turn_rise} - {2'd0, turn_start};
            turn_ends <= turn_ends + {2'd0, coded_valid} - {2'd0, turn_start};
            if (turn_start | ~turn_open)
                turn_cycles <= 6'd0;
            else
                turn_cycles <= turn_cycles + 6'd1;
            if (turn_checking && turn_open && !bist_hold && !turn_bist)
                assert (turn_cycles < (turn_start ? 6'd40 : 6'd39))
                    else $error("window turnaround passes 40 cycles");
        end
    end

    // ------------------------------------------------------------------
    // Host interface
    // ------------------------------------------------------------------

    venc_ahb u_ahb (
        .hclk          (hclk),
        .rst           (fabric_rst),
        .ahb_sel       (ahb_sel),
        .ahb_addr      (ahb_addr),
        .ahb_trans     (ahb_trans),
        .ahb_write     (ahb_write),
        .ahb_size      (ahb_size),
        .ahb_wdata     (ahb_wdata),
        .ahb_ready     (ahb_ready),
        .ahb_readyout  (ahb_readyout),
        .ahb_resp      (ahb_resp),
        .ahb_rdata     (ahb_rdata),
        .hx_req        (hx_req),
        .hx_write      (hx_write),
        .hx_addr       (hx_addr),
        .hx_wdata      (hx_wdata),
        .hx_ack        (hx_ack),
        .hx_error      (hx_error),
        .hx_rdata      (hx_rdata),
        .core_in_reset (core_in_reset)
    );

    // Take the request into the core on the free-running clock, ahead of the bank's clock gate
    wire hx_req_sync;

    venc_sync u_hx_req_sync (
        .clk (clk),
        .d   (hx_req),
        .q   (hx_req_sync)
    );

    venc_regs #(
        .TRIAL_SCALES (TRIAL_SCALES)
    ) u_regs (
        .clk             (clk_regs),
        .rst             (core_rst),
        .clk_req         (req_regs),
        .hx_req_sync     (hx_req_sync),
        .hx_write        (hx_write),
        .hx_addr         (hx_addr),
        .hx_wdata        (hx_wdata),
        .hx_ack          (hx_ack),
        .hx_error        (hx_error),
        .hx_rdata        (hx_rdata),
        .core_in_reset   (core_in_reset),
        .cfg_enable      (cfg_enable),
        .cfg_stress      (cfg_stress),
        .cfg_fixed       (cfg_fixed),
        .cfg_fixed_scale (cfg_fixed_scale),
        .cfg_frame_mbs   (cfg_frame_mbs),
        .cfg_frame_words (cfg_frame_words),
        .core_idle       (front_idle & back_idle),
        .st_framing      (st_framing),
        .st_overrun      (st_overrun),
        .st_shortened    (st_shortened),
        .st_frame_sent   (st_frame_sent),
        .st_fifo_full    (st_fifo_full),
        .st_input_held   (st_input_held),
        .qt_req          (qt_req),
        .qt_write        (qt_write),
        .qt_addr         (qt_addr),
        .qt_wdata        (qt_wdata),
        .qt_ack          (qt_ack),
        .qt_rdata        (qt_rdata),
        .ct_req          (ct_req),
        .ct_write        (ct_write),
        .ct_addr         (ct_addr),
        .ct_wdata        (ct_wdata),
        .ct_ack          (ct_ack),
        .ct_rdata        (ct_rdata)
    );

    // ------------------------------------------------------------------
    // Memory BIST and SRAMs
    // ------------------------------------------------------------------

`ifdef VENC_WINDOW_1024
    wire [8:0]   mb_en;
    wire [8:0]   mb_men;
    wire [8:0]   mb_wen;
    wire [8:0]   mb_ren;
    wire [81:0]  mb_addr;
    wire [17:0]  mb_pattern;
    wire [415:0] mb_dout;
`else
    wire [12:0]  mb_en;
    wire [12:0]  mb_men;
    wire [12:0]  mb_wen;
    wire [12:0]  mb_ren;
    wire [116:0] mb_addr;
    wire [25:0]  mb_pattern;
    wire [671:0] mb_dout;
`endif

    // The BIST drives bist_hold from the synchronized bist_mode and keeps it high until BIST_EN has been low for
    // a cycle, so that no unit enables an SRAM around a change of BIST_EN
    venc_bist u_bist (
        .clk        (clk_bist),
        .rst        (core_rst),
        .clk_req    (req_bist),
        .bist_mode  (bist_mode_sync),
        .bist_hold  (bist_hold),
        .bist_start (bist_start),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .mb_en      (mb_en),
        .mb_men     (mb_men),
        .mb_wen     (mb_wen),
        .mb_ren     (mb_ren),
        .mb_addr    (mb_addr),
        .mb_pattern (mb_pattern),
        .mb_dout    (mb_dout)
    );

`ifdef VENC_WINDOW_1024
    // SRAM wrappers

    venc_sram_sp1024x64 u_sram_win_a0 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[0]),
        .wen       (ws_wen[0]),
        .ren       (ws_ren[0]),
        .addr      (ws_addr[9:0]),
        .din       (ws_din[63:0]),
        .bm        (ws_bm[63:0]),
        .dout      (ws_dout[63:0]),
        .bist_en   (mb_en[0]),
        .bist_men  (mb_men[0]),
        .bist_wen  (mb_wen[0]),
        .bist_ren  (mb_ren[0]),
        .bist_addr (mb_addr[9:0]),
        .bist_din  ({32{mb_pattern[1:0]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp1024x64 u_sram_win_a1 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[1]),
        .wen       (ws_wen[1]),
        .ren       (ws_ren[1]),
        .addr      (ws_addr[19:10]),
        .din       (ws_din[127:64]),
        .bm        (ws_bm[127:64]),
        .dout      (ws_dout[127:64]),
        .bist_en   (mb_en[1]),
        .bist_men  (mb_men[1]),
        .bist_wen  (mb_wen[1]),
        .bist_ren  (mb_ren[1]),
        .bist_addr (mb_addr[19:10]),
        .bist_din  ({32{mb_pattern[3:2]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp1024x64 u_sram_win_b0 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[2]),
        .wen       (ws_wen[2]),
        .ren       (ws_ren[2]),
        .addr      (ws_addr[29:20]),
        .din       (ws_din[191:128]),
        .bm        (ws_bm[191:128]),
        .dout      (ws_dout[191:128]),
        .bist_en   (mb_en[2]),
        .bist_men  (mb_men[2]),
        .bist_wen  (mb_wen[2]),
        .bist_ren  (mb_ren[2]),
        .bist_addr (mb_addr[29:20]),
        .bist_din  ({32{mb_pattern[5:4]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp1024x64 u_sram_win_b1 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[3]),
        .wen       (ws_wen[3]),
        .ren       (ws_ren[3]),
        .addr      (ws_addr[39:30]),
        .din       (ws_din[255:192]),
        .bm        (ws_bm[255:192]),
        .dout      (ws_dout[255:192]),
        .bist_en   (mb_en[3]),
        .bist_men  (mb_men[3]),
        .bist_wen  (mb_wen[3]),
        .bist_ren  (mb_ren[3]),
        .bist_addr (mb_addr[39:30]),
        .bist_din  ({32{mb_pattern[7:6]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp256x32 u_sram_qt (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_quant),
        .men       (qs_men),
        .wen       (qs_wen),
        .ren       (qs_ren),
        .addr      (qs_addr),
        .din       (qs_din),
        .bm        (qs_bm),
        .dout      (qs_dout),
        .bist_en   (mb_en[4]),
        .bist_men  (mb_men[4]),
        .bist_wen  (mb_wen[4]),
        .bist_ren  (mb_ren[4]),
        .bist_addr (mb_addr[47:40]),
        .bist_din  ({16{mb_pattern[9:8]}}),
        .bist_bm   ({32{1'b1}})
    );

    venc_sram_sp256x32 u_sram_ct0 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_vlc),
        .men       (cs_men[0]),
        .wen       (cs_wen[0]),
        .ren       (cs_ren[0]),
        .addr      (cs_addr[7:0]),
        .din       (cs_din[31:0]),
        .bm        (cs_bm[31:0]),
        .dout      (cs_dout[31:0]),
        .bist_en   (mb_en[5]),
        .bist_men  (mb_men[5]),
        .bist_wen  (mb_wen[5]),
        .bist_ren  (mb_ren[5]),
        .bist_addr (mb_addr[55:48]),
        .bist_din  ({16{mb_pattern[11:10]}}),
        .bist_bm   ({32{1'b1}})
    );

    venc_sram_sp256x32 u_sram_ct1 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_vlc),
        .men       (cs_men[1]),
        .wen       (cs_wen[1]),
        .ren       (cs_ren[1]),
        .addr      (cs_addr[15:8]),
        .din       (cs_din[63:32]),
        .bm        (cs_bm[63:32]),
        .dout      (cs_dout[63:32]),
        .bist_en   (mb_en[6]),
        .bist_men  (mb_men[6]),
        .bist_wen  (mb_wen[6]),
        .bist_ren  (mb_ren[6]),
        .bist_addr (mb_addr[63:56]),
        .bist_din  ({16{mb_pattern[13:12]}}),
        .bist_bm   ({32{1'b1}})
    );

    venc_sram_tp512x32 u_sram_fifo_hi (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_fifo),
        .wmen      (fs_wmen),
        .wen       (fs_wen),
        .waddr     (fs_waddr),
        .din       (fs_din[63:32]),
        .rmen      (fs_rmen),
        .ren       (fs_ren),
        .raddr     (fs_raddr),
        .dout      (fs_dout[63:32]),
        .bist_en   (mb_en[7]),
        .bist_wen  (mb_wen[7]),
        .bist_ren  (mb_ren[7]),
        .bist_addr (mb_addr[72:64]),
        .bist_din  ({16{mb_pattern[15:14]}}),
        .bist_bm   ({32{1'b1}})
    );

    venc_sram_tp512x32 u_sram_fifo_lo (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_fifo),
        .wmen      (fs_wmen),
        .wen       (fs_wen),
        .waddr     (fs_waddr),
        .din       (fs_din[31:0]),
        .rmen      (fs_rmen),
        .ren       (fs_ren),
        .raddr     (fs_raddr),
        .dout      (fs_dout[31:0]),
        .bist_en   (mb_en[8]),
        .bist_wen  (mb_wen[8]),
        .bist_ren  (mb_ren[8]),
        .bist_addr (mb_addr[81:73]),
        .bist_din  ({16{mb_pattern[17:16]}}),
        .bist_bm   ({32{1'b1}})
    );

    // Read data of every SRAM back to the BIST
    assign mb_dout = {fs_dout[31:0], fs_dout[63:32], cs_dout, qs_dout, ws_dout};
`else
    // SRAM wrappers

    venc_sram_sp512x64 u_sram_win_a0 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[0]),
        .wen       (ws_wen[0]),
        .ren       (ws_ren[0]),
        .addr      (ws_addr[8:0]),
        .din       (ws_din[63:0]),
        .bm        (ws_bm[63:0]),
        .dout      (ws_dout[63:0]),
        .bist_en   (mb_en[0]),
        .bist_men  (mb_men[0]),
        .bist_wen  (mb_wen[0]),
        .bist_ren  (mb_ren[0]),
        .bist_addr (mb_addr[8:0]),
        .bist_din  ({32{mb_pattern[1:0]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp512x64 u_sram_win_a1 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[1]),
        .wen       (ws_wen[1]),
        .ren       (ws_ren[1]),
        .addr      (ws_addr[17:9]),
        .din       (ws_din[127:64]),
        .bm        (ws_bm[127:64]),
        .dout      (ws_dout[127:64]),
        .bist_en   (mb_en[1]),
        .bist_men  (mb_men[1]),
        .bist_wen  (mb_wen[1]),
        .bist_ren  (mb_ren[1]),
        .bist_addr (mb_addr[17:9]),
        .bist_din  ({32{mb_pattern[3:2]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp512x64 u_sram_win_a2 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[2]),
        .wen       (ws_wen[2]),
        .ren       (ws_ren[2]),
        .addr      (ws_addr[26:18]),
        .din       (ws_din[191:128]),
        .bm        (ws_bm[191:128]),
        .dout      (ws_dout[191:128]),
        .bist_en   (mb_en[2]),
        .bist_men  (mb_men[2]),
        .bist_wen  (mb_wen[2]),
        .bist_ren  (mb_ren[2]),
        .bist_addr (mb_addr[26:18]),
        .bist_din  ({32{mb_pattern[5:4]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp512x64 u_sram_win_a3 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[3]),
        .wen       (ws_wen[3]),
        .ren       (ws_ren[3]),
        .addr      (ws_addr[35:27]),
        .din       (ws_din[255:192]),
        .bm        (ws_bm[255:192]),
        .dout      (ws_dout[255:192]),
        .bist_en   (mb_en[3]),
        .bist_men  (mb_men[3]),
        .bist_wen  (mb_wen[3]),
        .bist_ren  (mb_ren[3]),
        .bist_addr (mb_addr[35:27]),
        .bist_din  ({32{mb_pattern[7:6]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp512x64 u_sram_win_b0 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[4]),
        .wen       (ws_wen[4]),
        .ren       (ws_ren[4]),
        .addr      (ws_addr[44:36]),
        .din       (ws_din[319:256]),
        .bm        (ws_bm[319:256]),
        .dout      (ws_dout[319:256]),
        .bist_en   (mb_en[4]),
        .bist_men  (mb_men[4]),
        .bist_wen  (mb_wen[4]),
        .bist_ren  (mb_ren[4]),
        .bist_addr (mb_addr[44:36]),
        .bist_din  ({32{mb_pattern[9:8]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp512x64 u_sram_win_b1 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[5]),
        .wen       (ws_wen[5]),
        .ren       (ws_ren[5]),
        .addr      (ws_addr[53:45]),
        .din       (ws_din[383:320]),
        .bm        (ws_bm[383:320]),
        .dout      (ws_dout[383:320]),
        .bist_en   (mb_en[5]),
        .bist_men  (mb_men[5]),
        .bist_wen  (mb_wen[5]),
        .bist_ren  (mb_ren[5]),
        .bist_addr (mb_addr[53:45]),
        .bist_din  ({32{mb_pattern[11:10]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp512x64 u_sram_win_b2 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[6]),
        .wen       (ws_wen[6]),
        .ren       (ws_ren[6]),
        .addr      (ws_addr[62:54]),
        .din       (ws_din[447:384]),
        .bm        (ws_bm[447:384]),
        .dout      (ws_dout[447:384]),
        .bist_en   (mb_en[6]),
        .bist_men  (mb_men[6]),
        .bist_wen  (mb_wen[6]),
        .bist_ren  (mb_ren[6]),
        .bist_addr (mb_addr[62:54]),
        .bist_din  ({32{mb_pattern[13:12]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp512x64 u_sram_win_b3 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_window),
        .men       (ws_men[7]),
        .wen       (ws_wen[7]),
        .ren       (ws_ren[7]),
        .addr      (ws_addr[71:63]),
        .din       (ws_din[511:448]),
        .bm        (ws_bm[511:448]),
        .dout      (ws_dout[511:448]),
        .bist_en   (mb_en[7]),
        .bist_men  (mb_men[7]),
        .bist_wen  (mb_wen[7]),
        .bist_ren  (mb_ren[7]),
        .bist_addr (mb_addr[71:63]),
        .bist_din  ({32{mb_pattern[15:14]}}),
        .bist_bm   ({64{1'b1}})
    );

    venc_sram_sp256x32 u_sram_qt (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_quant),
        .men       (qs_men),
        .wen       (qs_wen),
        .ren       (qs_ren),
        .addr      (qs_addr),
        .din       (qs_din),
        .bm        (qs_bm),
        .dout      (qs_dout),
        .bist_en   (mb_en[8]),
        .bist_men  (mb_men[8]),
        .bist_wen  (mb_wen[8]),
        .bist_ren  (mb_ren[8]),
        .bist_addr (mb_addr[79:72]),
        .bist_din  ({16{mb_pattern[17:16]}}),
        .bist_bm   ({32{1'b1}})
    );

    venc_sram_sp256x32 u_sram_ct0 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_vlc),
        .men       (cs_men[0]),
        .wen       (cs_wen[0]),
        .ren       (cs_ren[0]),
        .addr      (cs_addr[7:0]),
        .din       (cs_din[31:0]),
        .bm        (cs_bm[31:0]),
        .dout      (cs_dout[31:0]),
        .bist_en   (mb_en[9]),
        .bist_men  (mb_men[9]),
        .bist_wen  (mb_wen[9]),
        .bist_ren  (mb_ren[9]),
        .bist_addr (mb_addr[88:81]),
        .bist_din  ({16{mb_pattern[19:18]}}),
        .bist_bm   ({32{1'b1}})
    );

    venc_sram_sp256x32 u_sram_ct1 (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_vlc),
        .men       (cs_men[1]),
        .wen       (cs_wen[1]),
        .ren       (cs_ren[1]),
        .addr      (cs_addr[15:8]),
        .din       (cs_din[63:32]),
        .bm        (cs_bm[63:32]),
        .dout      (cs_dout[63:32]),
        .bist_en   (mb_en[10]),
        .bist_men  (mb_men[10]),
        .bist_wen  (mb_wen[10]),
        .bist_ren  (mb_ren[10]),
        .bist_addr (mb_addr[97:90]),
        .bist_din  ({16{mb_pattern[21:20]}}),
        .bist_bm   ({32{1'b1}})
    );

    venc_sram_tp512x32 u_sram_fifo_hi (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_fifo),
        .wmen      (fs_wmen),
        .wen       (fs_wen),
        .waddr     (fs_waddr),
        .din       (fs_din[63:32]),
        .rmen      (fs_rmen),
        .ren       (fs_ren),
        .raddr     (fs_raddr),
        .dout      (fs_dout[63:32]),
        .bist_en   (mb_en[11]),
        .bist_wen  (mb_wen[11]),
        .bist_ren  (mb_ren[11]),
        .bist_addr (mb_addr[107:99]),
        .bist_din  ({16{mb_pattern[23:22]}}),
        .bist_bm   ({32{1'b1}})
    );

    venc_sram_tp512x32 u_sram_fifo_lo (
        .clk       (clk),
        .rst       (core_rst),
        .dout_clk  (clk_fifo),
        .wmen      (fs_wmen),
        .wen       (fs_wen),
        .waddr     (fs_waddr),
        .din       (fs_din[31:0]),
        .rmen      (fs_rmen),
        .ren       (fs_ren),
        .raddr     (fs_raddr),
        .dout      (fs_dout[31:0]),
        .bist_en   (mb_en[12]),
        .bist_wen  (mb_wen[12]),
        .bist_ren  (mb_ren[12]),
        .bist_addr (mb_addr[116:108]),
        .bist_din  ({16{mb_pattern[25:24]}}),
        .bist_bm   ({32{1'b1}})
    );

    // Read data of every SRAM back to the BIST
    assign mb_dout = {fs_dout[31:0], fs_dout[63:32], cs_dout, qs_dout, ws_dout};
`endif

    assign scan_out = 8'b0;

endmodule
