// Variable-length coder

module venc_vlc (
    input             clk,
    input             rst,
    output            clk_req,
    input             stress,
    input             bist_hold,

    input             ev_valid,
    input      [1:0]  ev_ctrl,
    input      [1:0]  ev_count,
    input      [63:0] ev_data,
    input             ev_window_last,
    output            ev_ready,

    input             ct_req,
    input             ct_write,
    input      [7:0]  ct_addr,
    input      [31:0] ct_wdata,
    output reg        ct_ack,
    output     [31:0] ct_rdata,

    output reg [1:0]  cs_men,
    output reg [1:0]  cs_wen,
    output reg [1:0]  cs_ren,
    output reg [15:0] cs_addr,
    output     [63:0] cs_din,
    output     [63:0] cs_bm,
    input      [63:0] cs_dout,

    output            cw_valid,
    output     [1:0]  cw_ctrl,
    output     [63:0] cw_bits,
    output     [11:0] cw_len,
    input             cw_ready,

    output reg        coded_valid,
    output reg [25:0] coded_bits,
    output reg        st_shortened,

    output            idle
);

    // Transfers from the run-level coder
    localparam CTRL_EVENTS = 2'd0;
    localparam CTRL_FRAME  = 2'd1;

    // Event kinds
    localparam EV_AC    = 2'd0;
    localparam EV_DC    = 2'd1;
    localparam EV_EOB   = 2'd2;
    localparam EV_SCALE = 2'd3;

    // Table entries
    localparam ENTRY_DC     = 8'd192;
    localparam ENTRY_EOB    = 8'd207;
    localparam ENTRY_ESCAPE = 8'd208;

    // Output queue, deep enough for every transfer in the lookup pipeline
    localparam DEPTH = 5;

    reg [2:0]   pending;

    wire        frame_hold_now;

    assign ev_ready = (pending < DEPTH) & ~frame_hold_now;

    wire        accept = ev_valid & ev_ready;
    wire        events = ev_ctrl == CTRL_EVENTS;

    // Table address and suffix of each lane
    wire [1:0]  lookup;
    wire [1:0]  lane_ac;
    wire [1:0]  lane_dc;
    wire [1:0]  lane_eob_event;
    wire [1:0]  lane_end;
    wire [15:0] lookup_addr;
    wire [19:0] suffix [0:1];
    wire [4:0]  suffix_len [0:1];

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_lane
            wire [31:0] lane = ev_data[32*i+31:32*i];
            wire [1:0]  kind = lane[31:30];
            wire        present = events & (ev_count > i);

            // Run and level
            wire [5:0]  run = lane[18:13];
            wire        sign = lane[12];
            wire [11:0] mag = lane[11:0];
            wire        escape = (run > 6'd15) | (mag > 12'd12);
            wire [7:0]  joint = {run[3:0], 3'b000} + {1'b0, run[3:0], 2'b00} + {4'd0, mag[3:0]} - 8'd1;

            // DC difference, its size and extra bits
            wire [13:0] diff = lane[13:0];
            wire [13:0] diff_abs = diff[13] ? (~diff + 14'd1) : diff;
            reg  [3:0]  size;
            integer b;

            always @(*) begin
                size = 4'd0;
                for (b = 0; b < 13; b = b + 1)
                    if (diff_abs[b])
                        size = b[3:0] + 4'd1;
            end

            wire [12:0] extra = diff[13] ? ~diff_abs[12:0] : diff_abs[12:0];
            wire [12:0] extra_left = extra << (4'd13 - size);

            reg  [7:0]  addr;
            reg  [19:0] tail;
            reg  [4:0]  tail_len;

            always @(*) begin
                case (kind)
                    EV_AC: begin
                        addr = escape ? ENTRY_ESCAPE : joint;
                        tail = escape ? {run, sign, 1'b0, mag} : {sign, 19'd0};
                        tail_len = escape ? 5'd20 : 5'd1;
                    end
                    EV_DC: begin
                        addr = ENTRY_DC + {4'd0, size};
                        tail = {extra_left, 7'd0};
                        tail_len = {1'b0, size};
                    end
                    EV_EOB: begin
                        addr = ENTRY_EOB;
                        tail = 20'd0;
                        tail_len = 5'd0;
                    end
                    default: begin
                        addr = ENTRY_EOB;
                        tail = {lane[2:0], 17'd0};
                        tail_len = 5'd3;
                    end
                endcase
            end

            assign lookup[i] = present & (kind != EV_SCALE);
            assign lane_ac[i] = present & (kind == EV_AC);
            assign lane_dc[i] = present & (kind == EV_DC);
            assign lane_eob_event[i] = present & (kind == EV_EOB);
            assign lane_end[i] = lane[19];
            assign lookup_addr[8*i+7:8*i] = addr;
            assign suffix[i] = present ? tail : ((ev_ctrl == CTRL_FRAME) ? ev_data[20*i+19:20*i] : 20'd0);
            assign suffix_len[i] = present ? tail_len : 5'd0;
        end
    endgenerate

    // Table requests, both copies from the host, one lane each from the coder
    reg         host_p1;
    reg         host_p2;
    reg         host_write;
    reg [31:0]  host_data;

    always @(posedge clk) begin
        if (rst) begin
            cs_men <= 2'b00;
            cs_wen <= 2'b00;
            host_p1 <= 1'b0;
            host_p2 <= 1'b0;
            ct_ack <= 1'b0;
        end else begin
            cs_men <= ({2{ct_req | stress}} | (accept ? lookup : 2'b00)) & {2{~bist_hold}};
            cs_wen <= {2{ct_req & ct_write & ~bist_hold}};
            host_p1 <= ct_req;
            host_p2 <= host_p1;
            ct_ack <= host_p2;
        end
    end

    always @(posedge clk) begin
        cs_ren <= {2{~(ct_req & ct_write)}};

        if (ct_req)
            cs_addr <= {ct_addr, ct_addr};
        else if (accept) begin
            if (lookup[0])
                cs_addr[7:0] <= lookup_addr[7:0];
            if (lookup[1])
                cs_addr[15:8] <= lookup_addr[15:8];
        end

        if (ct_req) begin
            host_write <= ct_write;
            host_data <= ct_wdata;
        end
    end

    // Copy of the end-of-block codeword, left-aligned, from which every end of block is sent. Like the
    // table, it is not reset. It skips a write that meets the reset, as the table does, so the two agree.
    reg [4:0]   eob_len;
    reg [31:0]  eob_word;

    wire [63:0] eob_wide = {32'd0, ct_wdata} << (6'd32 - {1'b0, ct_wdata[31:27]});

    always @(posedge clk)
        if (ct_req & ct_write & (ct_addr == ENTRY_EOB) & ~bist_hold & ~rst) begin
            eob_len <= ct_wdata[31:27];
            eob_word <= eob_wide[31:0];
        end

    assign cs_din = {host_data, host_data};
    assign cs_bm = {64{host_write}};
    assign ct_rdata = cs_dout[31:0];

    // Lane data through the table read
    reg [2:0]   stage_valid;
    reg [1:0]   stage_ctrl [0:2];
    reg [2:0]   stage_window_last;
    reg [1:0]   stage_lookup [0:2];
    reg [1:0]   stage_ac [0:2];
    reg [1:0]   stage_dc [0:2];
    reg [1:0]   stage_eob [0:2];
    reg [1:0]   stage_end [0:2];
    reg [7:0]   stage_adjust0;
    reg [7:0]   stage_adjust1;
    reg [19:0]  stage_suffix0 [0:2];
    reg [19:0]  stage_suffix1 [0:2];
    reg [4:0]   stage_len0 [0:2];
    reg [4:0]   stage_len1 [0:2];

    integer k;

    always @(posedge clk) begin
        if (rst)
            stage_valid <= 3'b000;
        else
            stage_valid <= {stage_valid[1:0], accept};
    end

    always @(posedge clk) begin
        stage_ctrl[0] <= ev_ctrl;
        stage_window_last[0] <= ev_window_last;
        stage_lookup[0] <= lookup;
        stage_ac[0] <= lane_ac;
        stage_dc[0] <= lane_dc;
        stage_eob[0] <= lane_eob_event;
        stage_end[0] <= lane_end;
        stage_suffix0[0] <= suffix[0];
        stage_suffix1[0] <= suffix[1];
        stage_len0[0] <= suffix_len[0];
        stage_len1[0] <= suffix_len[1];

        // Credit of each lane less its suffix, so that only the table's code length is left for stage 2
        stage_adjust0 <= (stage_dc[1][0] ? 8'd32 : ((stage_ac[1][0] & stage_end[1][0]) ? {3'd0, eob_len} : 8'd0))
                       - {3'd0, stage_len0[1]};
        stage_adjust1 <= (stage_dc[1][1] ? 8'd32 : ((stage_ac[1][1] & stage_end[1][1]) ? {3'd0, eob_len} : 8'd0))
                       - {3'd0, stage_len1[1]};

        for (k = 1; k < 3; k = k + 1) begin
            stage_ctrl[k] <= stage_ctrl[k-1];
            stage_window_last[k] <= stage_window_last[k-1];
            stage_lookup[k] <= stage_lookup[k-1];
            stage_ac[k] <= stage_ac[k-1];
            stage_dc[k] <= stage_dc[k-1];
            stage_eob[k] <= stage_eob[k-1];
            stage_end[k] <= stage_end[k-1];
            stage_suffix0[k] <= stage_suffix0[k-1];
            stage_suffix1[k] <= stage_suffix1[k-1];
            stage_len0[k] <= stage_len0[k-1];
            stage_len1[k] <= stage_len1[k-1];
        end
    end

    // Codewords, left-aligned, from the table entries
    wire [31:0] word [0:1];
    wire [5:0]  word_len [0:1];

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_word
            wire [31:0] entry = cs_dout[32*i+31:32*i];
            wire [4:0]  code_len = stage_lookup[2][i] ? entry[31:27] : 5'd0;
            wire [63:0] code_wide = {32'd0, entry} << (6'd32 - {1'b0, code_len});
            wire [19:0] tail = (i == 0) ? stage_suffix0[2] : stage_suffix1[2];
            wire [4:0]  tail_len = (i == 0) ? stage_len0[2] : stage_len1[2];
            wire [31:0] tail_placed = {tail, 12'd0} >> code_len;

            assign word[i] = code_wide[31:0] | tail_placed;
            assign word_len[i] = {1'b0, code_len} + {1'b0, tail_len};
        end
    endgenerate

    // Frame-size guarantee. The exact spare bits are SPARE_FULL + SPARE_STEP, the last step being added one
    // cycle late. The lane decisions run on SPARE_NEAR, the spare bits clamped to -128 to 255, which gives
    // the same answers because a lane moves the spare bits by less than 64. That keeps the full-width sum
    // out of the decision loop.
    reg  [32:0] spare_full;
    reg  [7:0]  spare_step;
    reg  [10:0] spare_near;
    reg         block_ended;

    // Reserve of the frame, FRAME_MBS times 259 + 8 E, subtracted one partial product a cycle. The
    // transfers behind a frame start wait for it.
    reg         frame_hold;
    reg [8:0]   reserve_factor;

    assign frame_hold_now = frame_hold;
    reg [24:0]  reserve_mbs;

    wire        frame_accept = accept & (ev_ctrl == CTRL_FRAME);
    wire        frame_push = push & (stage_ctrl[2] == CTRL_FRAME);
    wire        events_push = push & (stage_ctrl[2] == CTRL_EVENTS);
    wire [23:0] frame_words_in = {stage_suffix1[2], stage_suffix0[2][19:16]};
    wire [32:0] frame_bits = {3'd0, frame_words_in, 6'd0} - 33'd64;
    wire [8:0]  mb_reserve = 9'd259 + {1'b0, eob_len, 3'b000};
    wire [24:0] partial = reserve_factor[0] ? reserve_mbs : 25'd0;

    always @(posedge clk) begin
        if (rst) begin
            frame_hold <= 1'b0;
            reserve_factor <= 9'd0;
        end else begin
            if (frame_accept)
                frame_hold <= 1'b1;
            else if (reserve_factor == 9'd1)
                frame_hold <= 1'b0;

            if (frame_push)
                reserve_factor <= mb_reserve;
            else
                reserve_factor <= {1'b0, reserve_factor[8:1]};
        end
    end

    always @(posedge clk) begin
        if (frame_push)
            reserve_mbs <= {9'd0, stage_suffix0[2][15:0]};
        else
            reserve_mbs <= {reserve_mbs[23:0], 1'b0};
    end

    // Decide both lanes in bitstream order
    wire [10:0] near_in [0:2];
    wire [2:0]  ended_in;
    wire [1:0]  lane_sent;
    wire [1:0]  lane_eob;
    wire [1:0]  lane_cut;
    wire [31:0] sent_word [0:1];
    wire [5:0]  sent_len [0:1];

    assign near_in[0] = spare_near;
    assign ended_in[0] = block_ended;

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_guard
            wire        ac = stage_ac[2][i];
            wire        dc = stage_dc[2][i];
            wire        block_end = stage_end[2][i];
            wire [7:0]  adjust = (i == 0) ? stage_adjust0 : stage_adjust1;
            wire [4:0]  code_len = stage_lookup[2][i] ? cs_dout[32*i+31:32*i+27] : 5'd0;
            wire [10:0] left = near_in[i] + {{3{adjust[7]}}, adjust} - {6'd0, code_len};
            wire        fits = ~ended_in[i] & ~left[10];

            assign lane_sent[i] = ~ac | fits;
            assign lane_eob[i] = (ac & ~fits & block_end) | stage_eob[2][i];
            assign near_in[i + 1] = (dc | (ac & fits)) ? left : near_in[i];
            assign ended_in[i + 1] = dc ? 1'b0 : (ended_in[i] | (ac & ~fits));
            assign lane_cut[i] = ac & ~fits;
            assign sent_word[i] = lane_eob[i] ? eob_word : (lane_sent[i] ? word[i] : 32'd0);
            assign sent_len[i] = lane_eob[i] ? {1'b0, eob_len} : (lane_sent[i] ? word_len[i] : 6'd0);
        end
    endgenerate

    // Next spare bits, exact from the registers and clamped after this transfer's step. Two steps move
    // the spare bits by at most 252, so outside -256 to 506 the clamp is known without them. The reserve's
    // partial products come only while no step is pending.
    wire [10:0] step = near_in[2] - spare_near;
    wire [32:0] spare_change = (reserve_factor != 9'd0) ? ~{8'd0, partial} + 33'd1 : {{25{spare_step[7]}}, spare_step};
    wire [32:0] spare_next = frame_push ? frame_bits : spare_full + spare_change;
    wire        far_high = ~spare_full[32] & ((|spare_full[31:9]) | (spare_full[8:0] >= 9'd507));
    wire        far_low = spare_full[32] & ~(&spare_full[31:8]);
    wire [10:0] offset = spare_full[10:0] + {{3{spare_step[7]}}, spare_step} - spare_near;
    wire [10:0] stepped = near_in[2] + offset;
    wire        next_high = ~spare_next[32] & (|spare_next[31:8]);
    wire        next_low = spare_next[32] & ~(&spare_next[31:7]);

    always @(posedge clk) begin
        spare_full <= spare_next;
        spare_step <= events_push ? step[7:0] : 8'd0;

        if (events_push) begin
            if (far_high)
                spare_near <= 11'd255;
            else if (far_low)
                spare_near <= 11'h780;
            else if (~stepped[10] & (stepped[9:8] != 2'b00))
                spare_near <= 11'd255;
            else if (stepped[10] & (stepped[9:7] != 3'b111))
                spare_near <= 11'h780;
            else
                spare_near <= stepped;
        end else begin
            if (next_high)
                spare_near <= 11'd255;
            else if (next_low)
                spare_near <= 11'h780;
            else
                spare_near <= spare_next[10:0];
        end

        if (frame_push)
            block_ended <= 1'b0;
        else if (events_push)
            block_ended <= ended_in[2];
    end

    // Report a left-out codeword to the sticky status
    always @(posedge clk) begin
        if (rst)
            st_shortened <= 1'b0;
        else
            st_shortened <= events_push & (lane_cut != 2'b00);
    end

    // Output queue
    reg [1:0]   queue_ctrl [0:DEPTH-1];
    reg [63:0]  queue_bits [0:DEPTH-1];
    reg [11:0]  queue_len [0:DEPTH-1];
    reg [2:0]   queue_wp;
    reg [2:0]   queue_rp;

    wire        push = stage_valid[2];
    wire        pop = cw_valid & cw_ready;

    always @(posedge clk) begin
        if (rst) begin
            queue_wp <= 3'd0;
            queue_rp <= 3'd0;
            pending <= 3'd0;
        end else begin
            if (push)
                queue_wp <= (queue_wp == DEPTH - 1) ? 3'd0 : queue_wp + 3'd1;
            if (pop)
                queue_rp <= (queue_rp == DEPTH - 1) ? 3'd0 : queue_rp + 3'd1;
            pending <= pending + {2'd0, accept} - {2'd0, pop};
        end
    end

    always @(posedge clk) begin
        if (push) begin
            queue_ctrl[queue_wp] <= stage_ctrl[2];
            queue_bits[queue_wp] <= (stage_ctrl[2] == CTRL_FRAME) ? {24'd0, stage_suffix1[2], stage_suffix0[2]} : {sent_word[1], sent_word[0]};
            queue_len[queue_wp] <= {sent_len[1], sent_len[0]};
        end
    end

    reg [2:0]   queue_count;

    always @(posedge clk) begin
        if (rst)
            queue_count <= 3'd0;
        else
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end

    // Read only entries that exist, as the pointer never passes DEPTH - 1
    wire [2:0]  head = (queue_rp < DEPTH) ? queue_rp : 3'd0;

    assign cw_valid = queue_count != 3'd0;
    assign cw_ctrl = queue_ctrl[head];
    assign cw_bits = queue_bits[head];
    assign cw_len = queue_len[head];

    // Bits coded in each window
    reg         count_valid;
    reg         count_window_last;
    reg [5:0]   count_len0;
    reg [5:0]   count_len1;
    reg [25:0]  coded_sum;

    wire [25:0] coded_next = coded_sum + {20'd0, count_len0} + {20'd0, count_len1};

    always @(posedge clk) begin
        if (rst) begin
            count_valid <= 1'b0;
            coded_valid <= 1'b0;
            coded_sum <= 26'd0;
        end else begin
            count_valid <= push;
            coded_valid <= count_valid & count_window_last;
            if (count_valid)
                coded_sum <= count_window_last ? 26'd0 : coded_next;
        end
    end

    always @(posedge clk) begin
        count_window_last <= stage_window_last[2];
        count_len0 <= sent_len[0];
        count_len1 <= sent_len[1];

        if (count_valid & count_window_last)
            coded_bits <= coded_next;
    end

    assign idle = (pending == 3'd0) & (stage_valid == 3'b000) & ~count_valid & ~coded_valid & ~frame_hold
                & ~host_p1 & ~host_p2 & ~ct_ack;
    assign clk_req = ~idle | (cs_men != 2'b00) | ev_valid | ct_req;

endmodule
