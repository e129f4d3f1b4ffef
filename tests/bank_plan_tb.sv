// Bank plan of the four-SRAM window

`timescale 1ns/1ps

module bank_plan_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    // First pass
    logic        px_mb_start = 1'b0;
    logic        px_frame_first = 1'b0;
    logic        dct_valid = 1'b0;
    logic [15:0] dct_coef0 = 16'd0;
    logic [15:0] dct_coef1 = 16'd0;
    logic [5:0]  dct_pos0 = 6'd0;
    logic [5:0]  dct_pos1 = 6'd0;
    logic [2:0]  dct_block = 3'd0;

    // Second pass
    logic        wrd_req = 1'b0;
    logic        wrd_half = 1'b0;
    logic [3:0]  wrd_mb = 4'd0;
    logic [2:0]  wrd_block = 3'd0;
    logic [3:0]  wrd_group = 4'd0;
    wire         wrd_valid;
    wire [63:0]  wrd_coef;

    wire [3:0]   ws_men;
    wire [3:0]   ws_wen;
    wire [3:0]   ws_ren;
    wire [39:0]  ws_addr;
    wire [255:0] ws_din;
    wire [255:0] ws_bm;
    wire [255:0] ws_dout;

    wire         fill_half;
    wire [3:0]   fill_slot;
    wire         mb_credit;

    venc_window u_window (
        .clk             (clk),
        .rst             (rst),
        .clk_req         (),
        .stress          (1'b0),
        .bist_hold       (1'b0),
        .px_mb_start     (px_mb_start),
        .px_frame_first  (px_frame_first),
        .px_frame_last   (1'b0),
        .px_close        (1'b0),
        .fr_frame_mbs    (16'd16),
        .fr_frame_words  (24'd1000),
        .fr_fixed        (1'b0),
        .fr_fixed_scale  (3'd0),
        .mb_credit       (mb_credit),
        .dct_valid       (dct_valid),
        .dct_coef0       (dct_coef0),
        .dct_coef1       (dct_coef1),
        .dct_pos0        (dct_pos0),
        .dct_pos1        (dct_pos1),
        .dct_block       (dct_block),
        .dct_mb_end      (1'b0),
        .fill_half       (fill_half),
        .fill_slot       (fill_slot),
        .record_done     (1'b0),
        .win_valid       (),
        .win_half        (),
        .win_nmb         (),
        .win_first       (),
        .win_last        (),
        .win_frame_mbs   (),
        .win_frame_words (),
        .win_fixed       (),
        .win_fixed_scale (),
        .win_take        (1'b0),
        .win_done        (1'b0),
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
        .idle            ()
    );

    // SRAMs as the top connects them: half A banks 0 and 1, then half B
    venc_sram_sp1024x64 u_sram_win_a0 (
        .clk (clk), .dout_clk (clk), .rst (rst),
        .men (ws_men[0]), .wen (ws_wen[0]), .ren (ws_ren[0]), .addr (ws_addr[9:0]),
        .din (ws_din[63:0]), .bm (ws_bm[63:0]), .dout (ws_dout[63:0]),
        .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr (10'd0),
        .bist_din (64'd0), .bist_bm (64'd0)
    );

    venc_sram_sp1024x64 u_sram_win_a1 (
        .clk (clk), .dout_clk (clk), .rst (rst),
        .men (ws_men[1]), .wen (ws_wen[1]), .ren (ws_ren[1]), .addr (ws_addr[19:10]),
        .din (ws_din[127:64]), .bm (ws_bm[127:64]), .dout (ws_dout[127:64]),
        .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr (10'd0),
        .bist_din (64'd0), .bist_bm (64'd0)
    );

    venc_sram_sp1024x64 u_sram_win_b0 (
        .clk (clk), .dout_clk (clk), .rst (rst),
        .men (ws_men[2]), .wen (ws_wen[2]), .ren (ws_ren[2]), .addr (ws_addr[29:20]),
        .din (ws_din[191:128]), .bm (ws_bm[191:128]), .dout (ws_dout[191:128]),
        .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr (10'd0),
        .bist_din (64'd0), .bist_bm (64'd0)
    );

    venc_sram_sp1024x64 u_sram_win_b1 (
        .clk (clk), .dout_clk (clk), .rst (rst),
        .men (ws_men[3]), .wen (ws_wen[3]), .ren (ws_ren[3]), .addr (ws_addr[39:30]),
        .din (ws_din[255:192]), .bm (ws_bm[255:192]), .dout (ws_dout[255:192]),
        .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr (10'd0),
        .bist_din (64'd0), .bist_bm (64'd0)
    );

    // Block of the marks, and block of the write, at the slot that the first macroblock of a window takes
    localparam [3:0] MARK_SLOT = 4'd5;
    localparam [3:0] WRITE_SLOT = 4'd0;
    localparam [2:0] BLOCK = 3'd3;

    int errors = 0;
    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Mark of a place: half, bank, word and lane
    function automatic logic [15:0] mark_of(int half, int bank, int word, int lane);
        return 16'(1024 + 256 * half + 64 * bank + 8 * word + lane);
    endfunction

    // Coefficient written for raster position r, in -1900 to 1943 and unique
    function automatic logic [15:0] value_of(int r);
        return 16'(61 * r - 1900);
    endfunction

    function automatic int raster_of(logic [15:0] value);
        int v = $signed(value);
        if ((v + 1900) % 61 != 0 || v < -1900 || v > 1943)
            return -1;
        return (v + 1900) / 61;
    endfunction

    // Fill the block's eight words in every SRAM with the marks of their places
    task automatic load_marks();
        logic [63:0] word;
        for (int w = 0; w < 8; w++)
            for (int b = 0; b < 2; b++)
                for (int h = 0; h < 2; h++) begin
                    for (int l = 0; l < 4; l++)
                        word[16*l +: 16] = mark_of(h, b, w, l);
                    case (2 * h + b)
                        0: u_sram_win_a0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{MARK_SLOT, BLOCK, 3'(w)}] = word;
                        1: u_sram_win_a1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{MARK_SLOT, BLOCK, 3'(w)}] = word;
                        2: u_sram_win_b0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{MARK_SLOT, BLOCK, 3'(w)}] = word;
                        default: u_sram_win_b1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{MARK_SLOT, BLOCK, 3'(w)}] = word;
                    endcase
                end
    endtask

    // Read the sixteen groups of the block from one half, one request a cycle, and keep the returned words
    logic [63:0] returned [16];

    task automatic read_block(logic half, logic [3:0] slot);
        int got = 0;
        fork
            begin
                for (int g = 0; g < 16; g++) begin
                    @(negedge clk);
                    wrd_req = 1'b1;
                    wrd_half = half;
                    wrd_mb = slot;
                    wrd_block = BLOCK;
                    wrd_group = 4'(g);
                end
                @(negedge clk);
                wrd_req = 1'b0;
            end
            begin
                while (got < 16) begin
                    @(posedge clk);
                    #1;
                    if (wrd_valid === 1'b1) begin
                        returned[got] = wrd_coef;
                        got++;
                    end
                end
            end
        join
    endtask

    // Check the read side: every request reads one word of both banks of its half
    always @(posedge clk) begin
        #1;
        if (!rst && |ws_ren) begin
            if (ws_ren !== 4'b0011 && ws_ren !== 4'b1100) begin
                $display("bank plan: cycle %0d reads SRAMs %b, not both banks of one half", cycle, ws_ren);
                errors++;
            end
        end
    end

    // Record each write at the SRAM pins
    logic [63:0] mask;
    logic [9:0]  addr;
    int          lane;
    int          lanes;

    always @(posedge clk) begin
        #1;
        if (!rst && |ws_wen) begin
            if (ws_wen !== 4'b0011 && ws_wen !== 4'b1100) begin
                $display("bank plan: cycle %0d writes SRAMs %b, not both banks of one half", cycle, ws_wen);
                errors++;
            end
            for (int s = 0; s < 4; s++)
                if (ws_wen[s] === 1'b1) begin
                    mask = ws_bm[64*s +: 64];
                    addr = ws_addr[10*s +: 10];
                    lane = -1;
                    lanes = 0;
                    for (int l = 0; l < 4; l++)
                        if (mask[16*l +: 16] === 16'hffff) begin
                            lane = l;
                            lanes++;
                        end else if (mask[16*l +: 16] !== 16'h0000) begin
                            lanes = 9;
                        end
                    if (lanes != 1 || addr[9:3] !== {WRITE_SLOT, BLOCK}) begin
                        $display("bank plan: cycle %0d writes SRAM %0d at address %h with byte mask %h", cycle, s, addr,
                                 mask);
                        errors++;
                    end else begin
                        $display("write %0d %0d %0d %0d %0d %0d", cycle, raster_of(ws_din[64*s + 16*lane +: 16]), s / 2,
                                 s % 2, addr[2:0], lane);
                    end
                end
        end
    end

    int mark;

    initial begin
        $display("bank plan: window with four 1024x64 SRAMs, marks in slot %0d, write in slot %0d, block %0d",
                 MARK_SLOT, WRITE_SLOT, BLOCK);
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // Take the read side's place of every position from the marks, in both halves
        load_marks();
        for (int h = 0; h < 2; h++) begin
            read_block(1'(h), MARK_SLOT);
            for (int g = 0; g < 16; g++)
                for (int i = 0; i < 4; i++) begin
                    mark = int'(returned[g][16*i +: 16]) - 1024;
                    if (mark < 0 || mark >= 512) begin
                        $display("bank plan: half %0d group %0d place %0d returned %h, no mark", h, g, i,
                                 returned[g][16*i +: 16]);
                        errors++;
                    end else begin
                        $display("place %0d %0d %0d %0d %0d %0d", h, 4 * g + i, mark / 256, (mark / 64) % 4,
                                 (mark / 8) % 8, mark % 8);
                    end
                end
        end
        $display("bank plan: read side taken from 2 x 16 groups");

        // Open a window in half A
        @(negedge clk);
        px_mb_start = 1'b1;
        px_frame_first = 1'b1;
        @(negedge clk);
        px_mb_start = 1'b0;
        px_frame_first = 1'b0;
        if (fill_half !== 1'b0 || fill_slot !== WRITE_SLOT) begin
            $display("bank plan: the window fills half %b slot %0d", fill_half, fill_slot);
            errors++;
        end

        // Write the block in the DCT's order: F[v][u] and F[v+4][u] in each cycle
        for (int step = 0; step < 4; step++)
            for (int column = 0; column < 8; column++) begin
                @(negedge clk);
                dct_valid = 1'b1;
                dct_block = BLOCK;
                dct_pos0 = 6'(8 * step + column);
                dct_pos1 = 6'(8 * (step + 4) + column);
                dct_coef0 = value_of(8 * step + column);
                dct_coef1 = value_of(8 * (step + 4) + column);
            end
        @(negedge clk);
        dct_valid = 1'b0;
        repeat (4) @(posedge clk);
        $display("bank plan: block written in 32 cycles");

        // Read the block back from half A
        read_block(1'b0, WRITE_SLOT);
        for (int g = 0; g < 16; g++)
            for (int i = 0; i < 4; i++)
                $display("read %0d %0d", 4 * g + i, raster_of(returned[g][16*i +: 16]));

        $display("bank plan: %0d errors in the simulation", errors);
        if (errors != 0)
            $error("bank plan: the window's pins broke the plan");
        $finish;
    end

endmodule
