// Coefficient window

module venc_window (
    input              clk,
    input              rst,
    output             clk_req,
    input              stress,
    input              bist_hold,

    input              px_mb_start,
    input              px_frame_first,
    input              px_frame_last,
    input              px_close,
    input      [15:0]  fr_frame_mbs,
    input      [23:0]  fr_frame_words,
    input              fr_fixed,
    input      [2:0]   fr_fixed_scale,
    output             mb_credit,

    input              dct_valid,
    input      [15:0]  dct_coef0,
    input      [15:0]  dct_coef1,
    input      [5:0]   dct_pos0,
    input      [5:0]   dct_pos1,
    input      [2:0]   dct_block,
    input              dct_mb_end,

    output             fill_half,
    output     [3:0]   fill_slot,
    input              record_done,

    output             win_valid,
    output             win_half,
    output     [4:0]   win_nmb,
    output             win_first,
    output             win_last,
    output     [15:0]  win_frame_mbs,
    output     [23:0]  win_frame_words,
    output             win_fixed,
    output     [2:0]   win_fixed_scale,
    input              win_take,
    input              win_done,

    input              wrd_req,
    input              wrd_half,
    input      [3:0]   wrd_mb,
    input      [2:0]   wrd_block,
    input      [3:0]   wrd_group,
    output reg         wrd_valid,
    output reg [63:0]  wrd_coef,

`ifdef VENC_WINDOW_1024
    output reg [3:0]   ws_men,
    output reg [3:0]   ws_wen,
    output reg [3:0]   ws_ren,
    output     [39:0]  ws_addr,
    output     [255:0] ws_din,
    output     [255:0] ws_bm,
    input      [255:0] ws_dout,
`else
    output reg [7:0]   ws_men,
    output reg [7:0]   ws_wen,
    output reg [7:0]   ws_ren,
    output     [71:0]  ws_addr,
    output     [511:0] ws_din,
    output     [511:0] ws_bm,
    input      [511:0] ws_dout,
`endif

    output             idle
);

    // Zigzag position of a raster position
    function [5:0] zigzag_index;
        input [5:0] pos;
        begin
            case (pos)
                6'd0: zigzag_index = 6'd0;
                6'd1: zigzag_index = 6'd1;
                6'd2: zigzag_index = 6'd5;
                6'd3: zigzag_index = 6'd6;
                6'd4: zigzag_index = 6'd14;
                6'd5: zigzag_index = 6'd15;
                6'd6: zigzag_index = 6'd27;
                6'd7: zigzag_index = 6'd28;
                6'd8: zigzag_index = 6'd2;
                6'd9: zigzag_index = 6'd4;
                6'd10: zigzag_index = 6'd7;
                6'd11: zigzag_index = 6'd13;
                6'd12: zigzag_index = 6'd16;
                6'd13: zigzag_index = 6'd26;
                6'd14: zigzag_index = 6'd29;
                6'd15: zigzag_index = 6'd42;
                6'd16: zigzag_index = 6'd3;
                6'd17: zigzag_index = 6'd8;
                6'd18: zigzag_index = 6'd12;
                6'd19: zigzag_index = 6'd17;
                6'd20: zigzag_index = 6'd25;
                6'd21: zigzag_index = 6'd30;
                6'd22: zigzag_index = 6'd41;
                6'd23: zigzag_index = 6'd43;
                6'd24: zigzag_index = 6'd9;
                6'd25: zigzag_index = 6'd11;
                6'd26: zigzag_index = 6'd18;
                6'd27: zigzag_index = 6'd24;
                6'd28: zigzag_index = 6'd31;
                6'd29: zigzag_index = 6'd40;
                6'd30: zigzag_index = 6'd44;
                6'd31: zigzag_index = 6'd53;
                6'd32: zigzag_index = 6'd10;
                6'd33: zigzag_index = 6'd19;
                6'd34: zigzag_index = 6'd23;
                6'd35: zigzag_index = 6'd32;
                6'd36: zigzag_index = 6'd39;
                6'd37: zigzag_index = 6'd45;
                6'd38: zigzag_index = 6'd52;
                6'd39: zigzag_index = 6'd54;
                6'd40: zigzag_index = 6'd20;
                6'd41: zigzag_index = 6'd22;
                6'd42: zigzag_index = 6'd33;
                6'd43: zigzag_index = 6'd38;
                6'd44: zigzag_index = 6'd46;
                6'd45: zigzag_index = 6'd51;
                6'd46: zigzag_index = 6'd55;
                6'd47: zigzag_index = 6'd60;
                6'd48: zigzag_index = 6'd21;
                6'd49: zigzag_index = 6'd34;
                6'd50: zigzag_index = 6'd37;
                6'd51: zigzag_index = 6'd47;
                6'd52: zigzag_index = 6'd50;
                6'd53: zigzag_index = 6'd56;
                6'd54: zigzag_index = 6'd59;
                6'd55: zigzag_index = 6'd61;
                6'd56: zigzag_index = 6'd35;
                6'd57: zigzag_index = 6'd36;
                6'd58: zigzag_index = 6'd48;
                6'd59: zigzag_index = 6'd49;
                6'd60: zigzag_index = 6'd57;
                6'd61: zigzag_index = 6'd58;
                6'd62: zigzag_index = 6'd62;
                default: zigzag_index = 6'd63;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------
    // Halves
    // ------------------------------------------------------------------

    reg [1:0]  half_busy;
    reg [1:0]  half_sealed;
    reg [1:0]  half_taken;
    reg [1:0]  half_first;
    reg [1:0]  half_last;
    reg [4:0]  half_nmb [0:1];
    reg [4:0]  half_done [0:1];
    reg [15:0] half_frame_mbs [0:1];
    reg [23:0] half_frame_words [0:1];
    reg [1:0]  half_fixed;
    reg [2:0]  half_fixed_scale [0:1];

    reg        alloc_ptr;
    reg        hand_ptr;
    reg        release_ptr;
    reg        fill_open;

    // Macroblocks between their start and their analyzer record
    reg [4:0]  slot_queue [0:3];
    reg [2:0]  push_ptr;
    reg [2:0]  dct_ptr;
    reg [2:0]  record_ptr;

    wire [4:0] dct_entry    = slot_queue[dct_ptr[1:0]];
    wire [4:0] record_entry = slot_queue[record_ptr[1:0]];

    assign fill_half = dct_entry[4];
    assign fill_slot = dct_entry[3:0];

    // Allocate a half at a window's first macroblock or at an empty close
    wire       open_half     = ~alloc_ptr;
    wire       start_half    = fill_open ? open_half : alloc_ptr;
    wire [4:0] start_slot    = fill_open ? half_nmb[open_half] : 5'd0;
    wire       start_seal    = px_frame_last | (start_slot == 5'd15);
    wire       allocate      = (px_mb_start | px_close) & ~fill_open;
    wire       close_open    = px_close & fill_open;
    wire       record_half   = record_entry[4];

    assign mb_credit = fill_open | ~half_busy[alloc_ptr];

    integer h;

    always @(posedge clk) begin
        if (rst) begin
            half_busy   <= 2'b00;
            half_sealed <= 2'b00;
            half_taken  <= 2'b00;
            half_first  <= 2'b00;
            half_last   <= 2'b00;
            half_fixed  <= 2'b00;
            alloc_ptr   <= 1'b0;
            hand_ptr    <= 1'b0;
            release_ptr <= 1'b0;
            fill_open   <= 1'b0;
            push_ptr    <= 3'd0;
            dct_ptr     <= 3'd0;
            record_ptr  <= 3'd0;
            for (h = 0; h < 2; h = h + 1) begin
                half_nmb[h]         <= 5'd0;
                half_done[h]        <= 5'd0;
                half_fixed_scale[h] <= 3'd0;
            end
        end else begin
            for (h = 0; h < 2; h = h + 1) begin
                if (allocate && alloc_ptr == h[0]) begin
                    half_busy[h]        <= 1'b1;
                    half_taken[h]       <= 1'b0;
                    half_done[h]        <= 5'd0;
                    half_first[h]       <= px_mb_start & px_frame_first;
                    half_frame_mbs[h]   <= fr_frame_mbs;
                    half_frame_words[h] <= fr_frame_words;
                    half_fixed[h]       <= fr_fixed;
                    half_fixed_scale[h] <= fr_fixed_scale;
                end else if (record_done && record_half == h[0]) begin
                    half_done[h] <= half_done[h] + 5'd1;
                end

                if (px_mb_start && start_half == h[0]) begin
                    half_nmb[h]    <= start_slot + 5'd1;
                    half_sealed[h] <= start_seal;
                    half_last[h]   <= px_frame_last;
                end else if (px_close && start_half == h[0]) begin
                    half_sealed[h] <= 1'b1;
                    half_last[h]   <= 1'b1;
                    if (!fill_open)
                        half_nmb[h] <= 5'd0;
                end

                if (win_take && hand_ptr == h[0])
                    half_taken[h] <= 1'b1;

                if (win_done && release_ptr == h[0]) begin
                    half_busy[h]   <= 1'b0;
                    half_taken[h]  <= 1'b0;
                    half_sealed[h] <= 1'b0;
                end
            end

            if (allocate)
                alloc_ptr <= ~alloc_ptr;
            if (px_mb_start)
                fill_open <= ~start_seal;
            else if (close_open)
                fill_open <= 1'b0;
            if (win_take)
                hand_ptr <= ~hand_ptr;
            if (win_done)
                release_ptr <= ~release_ptr;
            if (px_mb_start)
                push_ptr <= push_ptr + 3'd1;
            if (dct_valid & dct_mb_end)
                dct_ptr <= dct_ptr + 3'd1;
            if (record_done)
                record_ptr <= record_ptr + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (px_mb_start)
            slot_queue[push_ptr[1:0]] <= {start_half, start_slot[3:0]};
    end

    // Hand the completed halves over in the order they were filled
    assign win_valid       = half_busy[hand_ptr] & half_sealed[hand_ptr] & ~half_taken[hand_ptr] &
                             (half_done[hand_ptr] == half_nmb[hand_ptr]);
    assign win_half        = hand_ptr;
    assign win_nmb         = half_nmb[hand_ptr];
    assign win_first       = half_first[hand_ptr];
    assign win_last        = half_last[hand_ptr];
    assign win_frame_mbs   = half_frame_mbs[hand_ptr];
    assign win_frame_words = half_frame_words[hand_ptr];
    assign win_fixed       = half_fixed[hand_ptr];
    assign win_fixed_scale = half_fixed_scale[hand_ptr];

    // ------------------------------------------------------------------
    // SRAM ports
    // ------------------------------------------------------------------

`ifdef VENC_WINDOW_1024
    // Place zigzag position z (group g = z[5:2], place i = z[1:0]) in bank i[1] of its half, at word g[3:1]
    // and lane {g[0], i[0]}. Groups 9 and 12 take bank i[1] ^ i[0] and lane {g[0], i[1]}, because the plain
    // rule puts both coefficients of some DCT pairs in one bank there.
    function split_group;
        input [3:0] group;
        begin
            split_group = (group == 4'd9) | (group == 4'd12);
        end
    endfunction

    function bank_of;
        input [5:0] zig;
        begin
            bank_of = split_group(zig[5:2]) ? zig[1] ^ zig[0] : zig[1];
        end
    endfunction

    function [1:0] lane_of;
        input [5:0] zig;
        begin
            lane_of = {zig[2], split_group(zig[5:2]) ? zig[1] : zig[0]};
        end
    endfunction

    // Register the pair here first, because the SRAM input flops sit at the
    // macros along the whole width of the core.
    wire [5:0] zig0 = zigzag_index(dct_pos0);
    wire [5:0] zig1 = zigzag_index(dct_pos1);

    // Coefficients lie in -4095 to 4095, so thirteen bits are kept and the SRAM word is sign-extended
    reg        pair_valid;
    reg        pair_half;
    reg [6:0]  pair_block;
    reg [2:0]  pair_word0;
    reg [2:0]  pair_word1;
    reg        pair_bank0;
    reg [3:0]  pair_lane0;
    reg [3:0]  pair_lane1;
    reg [12:0] pair_coef0;
    reg [12:0] pair_coef1;

    wire [9:0] pair_addr0 = {pair_block, pair_word0};
    wire [9:0] pair_addr1 = {pair_block, pair_word1};

    always @(posedge clk) begin
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= dct_valid;
    end

    // The second coefficient of a pair always lies in the other bank
    always @(posedge clk) begin
        pair_half  <= fill_half;
        pair_block <= {fill_slot, dct_block};
        pair_word0 <= zig0[5:3];
        pair_word1 <= zig1[5:3];
        pair_bank0 <= bank_of(zig0);
        pair_lane0 <= 4'd1 << lane_of(zig0);
        pair_lane1 <= 4'd1 << lane_of(zig1);
        pair_coef0 <= dct_coef0[12:0];
        pair_coef1 <= dct_coef1[12:0];
    end

    wire [9:0] read_addr = {wrd_mb, wrd_block, wrd_group[3:1]};

    // Each SRAM has input flops of its own, since the two halves stand 1.6 mm apart
    reg [9:0]  sram_addr [0:3];
    reg [12:0] sram_din  [0:3];
    reg [3:0]  sram_lane [0:3];

    integer i;

    always @(posedge clk) begin
        if (rst) begin
            ws_men <= 4'd0;
            ws_wen <= 4'd0;
            ws_ren <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                ws_men[i] <= ~bist_hold & (write_hit(i) | read_hit(i) | stress);
                ws_wen[i] <= ~bist_hold & write_hit(i);
                ws_ren[i] <= ~bist_hold & ~write_hit(i) & (read_hit(i) | stress);
            end
        end
    end

    // Data and byte masks matter only in a write, and the address only in an
    // access, so these flops load in every cycle
    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (pair_bank0 == i[0]) begin
                sram_din[i]  <= pair_coef0;
                sram_lane[i] <= pair_lane0;
            end else begin
                sram_din[i]  <= pair_coef1;
                sram_lane[i] <= pair_lane1;
            end
            if (!write_hit(i))
                sram_addr[i] <= read_addr;
            else if (pair_bank0 == i[0])
                sram_addr[i] <= pair_addr0;
            else
                sram_addr[i] <= pair_addr1;
        end
    end

    // Both banks of the half being filled take a coefficient in every cycle with a pair
    function write_hit;
        input integer index;
        begin
            write_hit = pair_valid & (pair_half == index[1]);
        end
    endfunction

    // Both banks of the half being coded are read this cycle
    function read_hit;
        input integer index;
        begin
            read_hit = wrd_req & (wrd_half == index[1]);
        end
    endfunction

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_pins
            assign ws_addr[10*s +: 10] = sram_addr[s];
            assign ws_din[64*s +: 64]  = {4{{3{sram_din[s][12]}}, sram_din[s]}};
            assign ws_bm[64*s +: 64]   = {{16{sram_lane[s][3]}}, {16{sram_lane[s][2]}},
                                          {16{sram_lane[s][1]}}, {16{sram_lane[s][0]}}};
        end
    endgenerate

    // Read data: the SRAM samples one edge after the request and its output
    // register one edge later, so the word is selected in the third cycle.
    reg       read_pipe1;
    reg       read_pipe2;
    reg       read_pipe3;
    reg [2:0] read_sel1;
    reg [2:0] read_sel2;
    reg [2:0] read_sel3;

    always @(posedge clk) begin
        if (rst) begin
            read_pipe1 <= 1'b0;
            read_pipe2 <= 1'b0;
            read_pipe3 <= 1'b0;
            wrd_valid  <= 1'b0;
        end else begin
            read_pipe1 <= wrd_req;
            read_pipe2 <= read_pipe1;
            read_pipe3 <= read_pipe2;
            wrd_valid  <= read_pipe3;
        end
    end

    // Carry the half, g[0] and the split flag
    always @(posedge clk) begin
        read_sel1 <= {wrd_half, wrd_group[0], split_group(wrd_group)};
        read_sel2 <= read_sel1;
        read_sel3 <= read_sel2;
    end

    // Take lanes {g[0], 0} and {g[0], 1} of both banks of the half
    wire [63:0] bank0_word = ws_dout[128*read_sel3[2] +: 64];
    wire [63:0] bank1_word = ws_dout[128*read_sel3[2] + 64 +: 64];
    wire [31:0] bank0_pair = bank0_word[32*read_sel3[1] +: 32];
    wire [31:0] bank1_pair = bank1_word[32*read_sel3[1] +: 32];

    // Order the four places; a split group holds places 0 and 3 in bank 0
    always @(posedge clk) begin
        if (read_sel3[0])
            wrd_coef <= {bank0_pair[31:16], bank1_pair, bank0_pair[15:0]};
        else
            wrd_coef <= {bank1_pair, bank0_pair};
    end
`else
    // Place zigzag position z in SRAM z[1:0], word z[5:4], lane z[3:2].
    // Register the pair here first, because the SRAM input flops sit at the
    // macros along the whole width of the core.
    wire [5:0] zig0 = zigzag_index(dct_pos0);
    wire [5:0] zig1 = zigzag_index(dct_pos1);

    // Coefficients lie in -4095 to 4095, so thirteen bits are kept and the SRAM word is sign-extended
    reg        pair_valid;
    reg        pair_half;
    reg [6:0]  pair_block;
    reg [1:0]  pair_word0;
    reg [1:0]  pair_word1;
    reg [1:0]  pair_sram0;
    reg [1:0]  pair_sram1;
    reg [3:0]  pair_lane0;
    reg [3:0]  pair_lane1;
    reg [12:0] pair_coef0;
    reg [12:0] pair_coef1;

    wire [8:0] pair_addr0 = {pair_block, pair_word0};
    wire [8:0] pair_addr1 = {pair_block, pair_word1};

    always @(posedge clk) begin
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= dct_valid;
    end

    always @(posedge clk) begin
        pair_half  <= fill_half;
        pair_block <= {fill_slot, dct_block};
        pair_word0 <= zig0[5:4];
        pair_word1 <= zig1[5:4];
        pair_sram0 <= zig0[1:0];
        pair_sram1 <= zig1[1:0];
        pair_lane0 <= 4'd1 << zig0[3:2];
        pair_lane1 <= 4'd1 << zig1[3:2];
        pair_coef0 <= dct_coef0[12:0];
        pair_coef1 <= dct_coef1[12:0];
    end

    wire [8:0] read_addr = {wrd_mb, wrd_block, wrd_group[3:2]};

    // Data and lane flops serve the same SRAM of both halves, which always take the same values
    reg [8:0]  sram_addr [0:7];
    reg [12:0] sram_din  [0:3];
    reg [3:0]  sram_lane [0:3];

    integer i;

    always @(posedge clk) begin
        if (rst) begin
            ws_men <= 8'd0;
            ws_wen <= 8'd0;
            ws_ren <= 8'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                ws_men[i] <= ~bist_hold & (write_hit(i) | read_hit(i) | stress);
                ws_wen[i] <= ~bist_hold & write_hit(i);
                ws_ren[i] <= ~bist_hold & ~write_hit(i) & (read_hit(i) | stress);
            end
        end
    end

    // Data and byte masks matter only in a write, and the address only in an
    // access, so these flops load in every cycle
    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (pair_sram0 == i[1:0]) begin
                sram_din[i]  <= pair_coef0;
                sram_lane[i] <= pair_lane0;
            end else begin
                sram_din[i]  <= pair_coef1;
                sram_lane[i] <= pair_lane1;
            end
        end
        for (i = 0; i < 8; i = i + 1) begin
            if (!write_hit(i))
                sram_addr[i] <= read_addr;
            else if (pair_sram0 == i[1:0])
                sram_addr[i] <= pair_addr0;
            else
                sram_addr[i] <= pair_addr1;
        end
    end

    // SRAM i of the half being filled takes a coefficient this cycle
    function write_hit;
        input integer index;
        begin
            write_hit = pair_valid & (pair_half == index[2]) &
                        ((pair_sram0 == index[1:0]) | (pair_sram1 == index[1:0]));
        end
    endfunction

    // SRAM i of the half being coded is read this cycle
    function read_hit;
        input integer index;
        begin
            read_hit = wrd_req & (wrd_half == index[2]);
        end
    endfunction

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_pins
            assign ws_addr[9*s +: 9]  = sram_addr[s];
            assign ws_din[64*s +: 64] = {4{{3{sram_din[s % 4][12]}}, sram_din[s % 4]}};
            assign ws_bm[64*s +: 64]  = {{16{sram_lane[s % 4][3]}}, {16{sram_lane[s % 4][2]}},
                                         {16{sram_lane[s % 4][1]}}, {16{sram_lane[s % 4][0]}}};
        end
    endgenerate

    // Read data: the SRAM samples one edge after the request and its output
    // register one edge later, so the word is selected in the third cycle.
    reg       read_pipe1;
    reg       read_pipe2;
    reg       read_pipe3;
    reg [2:0] read_sel1;
    reg [2:0] read_sel2;
    reg [2:0] read_sel3;

    always @(posedge clk) begin
        if (rst) begin
            read_pipe1 <= 1'b0;
            read_pipe2 <= 1'b0;
            read_pipe3 <= 1'b0;
            wrd_valid  <= 1'b0;
        end else begin
            read_pipe1 <= wrd_req;
            read_pipe2 <= read_pipe1;
            read_pipe3 <= read_pipe2;
            wrd_valid  <= read_pipe3;
        end
    end

    always @(posedge clk) begin
        read_sel1 <= {wrd_half, wrd_group[1:0]};
        read_sel2 <= read_sel1;
        read_sel3 <= read_sel2;
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1)
            wrd_coef[16*i +: 16] <= ws_dout[64*(4*read_sel3[2] + i) + 16*read_sel3[1:0] +: 16];
    end
`endif

    // Clock request and idle
    wire reading = read_pipe1 | read_pipe2 | read_pipe3 | wrd_valid;

    assign clk_req = px_mb_start | px_close | dct_valid | pair_valid | record_done | win_take | win_done |
                     wrd_req | reading | (|ws_men);
    assign idle    = ~|half_busy & (push_ptr == record_ptr) & ~pair_valid & ~reading & ~|ws_wen;

    // Check only after a core reset has been seen, so that a random start stays quiet
    reg checking;

    initial checking = 1'b0;

    always @(posedge clk) begin
        if (rst === 1'b1)
            checking <= 1'b1;
    end

    // Check the protocol
    always @(posedge clk) begin
        if (checking && rst === 1'b0) begin
            if (px_mb_start | px_close)
                assert (mb_credit);
            if (px_frame_first & px_mb_start)
                assert (!fill_open);
            if (dct_valid)
`ifdef VENC_WINDOW_1024
                assert (bank_of(zig0) != bank_of(zig1));
`else
                assert (zig0[1:0] != zig1[1:0]);
`endif
            if (pair_valid & wrd_req)
                assert (pair_half != wrd_half);
            if (win_take)
                assert (win_valid);
            if (win_done)
                assert (half_taken[release_ptr]);
            if (record_done)
                assert (record_ptr != dct_ptr);
        end
    end

endmodule
