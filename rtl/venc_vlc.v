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

    assign ev_ready = pending < DEPTH;

    wire        accept = ev_valid & ev_ready;
    wire        events = ev_ctrl == CTRL_EVENTS;

    // Table address and suffix of each lane
    wire [1:0]  lookup;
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

    assign cs_din = {host_data, host_data};
    assign cs_bm = {64{host_write}};
    assign ct_rdata = cs_dout[31:0];

    // Lane data through the table read
    reg [2:0]   stage_valid;
    reg [1:0]   stage_ctrl [0:2];
    reg [2:0]   stage_window_last;
    reg [1:0]   stage_lookup [0:2];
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
        stage_suffix0[0] <= suffix[0];
        stage_suffix1[0] <= suffix[1];
        stage_len0[0] <= suffix_len[0];
        stage_len1[0] <= suffix_len[1];

        for (k = 1; k < 3; k = k + 1) begin
            stage_ctrl[k] <= stage_ctrl[k-1];
            stage_window_last[k] <= stage_window_last[k-1];
            stage_lookup[k] <= stage_lookup[k-1];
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
            queue_bits[queue_wp] <= (stage_ctrl[2] == CTRL_FRAME) ? {24'd0, stage_suffix1[2], stage_suffix0[2]} : {word[1], word[0]};
            queue_len[queue_wp] <= {word_len[1], word_len[0]};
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
        count_len0 <= word_len[0];
        count_len1 <= word_len[1];

        if (count_valid & count_window_last)
            coded_bits <= coded_next;
    end

    assign idle = (pending == 3'd0) & (stage_valid == 3'b000) & ~count_valid & ~coded_valid
                & ~host_p1 & ~host_p2 & ~ct_ack;
    assign clk_req = ~idle | (cs_men != 2'b00) | ev_valid | ct_req;

endmodule
