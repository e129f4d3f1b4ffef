// Quantizer

module venc_quant (
    input             clk,
    input             rst,
    output            clk_req,
    input             stress,
    input             bist_hold,

    input             mb_scale_valid,
    input      [2:0]  mb_scale,
    input             mb_half,
    input      [3:0]  mb_index,
    input             mb_empty,
    input             mb_window_last,
    input             mb_frame_first,
    input             mb_frame_last,
    input      [15:0] mb_frame_mbs,
    input      [23:0] mb_frame_words,
    output            mb_scale_ready,

    output reg        win_done,

    output reg        wrd_req,
    output reg        wrd_half,
    output reg [3:0]  wrd_mb,
    output reg [2:0]  wrd_block,
    output reg [3:0]  wrd_group,
    input             wrd_valid,
    input      [63:0] wrd_coef,

    input             qt_req,
    input             qt_write,
    input      [7:0]  qt_addr,
    input      [31:0] qt_wdata,
    output reg        qt_ack,
    output     [31:0] qt_rdata,

    output reg        qs_men,
    output reg        qs_wen,
    output reg        qs_ren,
    output reg [7:0]  qs_addr,
    output reg [31:0] qs_din,
    output     [31:0] qs_bm,
    input      [31:0] qs_dout,

    output            q_valid,
    output     [1:0]  q_kind,
    output     [51:0] q_level,
    output     [3:0]  q_group,
    output     [2:0]  q_block,
    output            q_mb_first,
    output     [2:0]  q_mb_scale,
    output            q_window_last,
    output            q_frame_last,
    input             q_ready,

    output            idle
);

    // Kinds of item passed to the run-level coder
    localparam KIND_LEVELS = 2'd0;
    localparam KIND_FRAME  = 2'd1;
    localparam KIND_EMPTY  = 2'd2;

    // Output queue entries, enough for a group a cycle over the read latency
    localparam DEPTH = 7;

    // Macroblock being read
    reg         cur_valid;
    reg [2:0]   cur_scale;
    reg         cur_half;
    reg [3:0]   cur_mb;
    reg         cur_empty;
    reg         cur_window_last;
    reg         cur_frame_last;
    reg         cur_frame;
    reg [39:0]  frame_info;
    reg [2:0]   block;
    reg [3:0]   group;

    // Credits
    reg [3:0]   used;
    reg [2:0]   reads_out;

    wire        last_group = (block == 3'd7) & (group == 4'd15);
    wire        credit = used < DEPTH;
    wire        issue = cur_valid & ~cur_frame & ~cur_empty & credit & ~bist_hold;
    wire        direct = cur_valid & (cur_frame | cur_empty) & credit & (reads_out == 3'd0);
    wire        direct_empty = direct & ~cur_frame;
    wire        finish = (issue & last_group) | direct_empty;
    wire        pop = q_valid & q_ready;

    assign mb_scale_ready = ~cur_valid | finish;

    wire        accept = mb_scale_valid & mb_scale_ready;

    always @(posedge clk) begin
        if (rst) begin
            cur_valid <= 1'b0;
            cur_frame <= 1'b0;
        end else if (accept) begin
            cur_valid <= 1'b1;
            cur_frame <= mb_frame_first;
        end else begin
            if (finish)
                cur_valid <= 1'b0;
            if (direct)
                cur_frame <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            cur_scale <= mb_scale;
            cur_half <= mb_half;
            cur_mb <= mb_index;
            cur_empty <= mb_empty;
            cur_window_last <= mb_window_last;
            cur_frame_last <= mb_frame_last;
            block <= 3'd0;
            group <= 4'd0;
        end else if (issue) begin
            {block, group} <= {block, group} + 7'd1;
        end

        if (accept & mb_frame_first)
            frame_info <= {mb_frame_words, mb_frame_mbs};
    end

    // Coefficient and factor requests. The table read trails the coefficient read by two cycles, so
    // that its word returns with wrd_valid: the window answers four cycles after a request and the
    // table two.
    reg         host_p1;
    reg         host_p2;
    reg         host_write;
    reg         table_p1;
    reg         table_p2;

    // Marks of each read, which also give the table address of its factor two cycles later
    localparam RETURN = 5;

    reg [12:0]  side_pipe [0:RETURN-1];

    wire [7:0]  table_addr2 = {side_pipe[1][4:2], side_pipe[1][8], side_pipe[1][12:9]};

    always @(posedge clk) begin
        if (rst) begin
            wrd_req <= 1'b0;
            table_p1 <= 1'b0;
            table_p2 <= 1'b0;
            qs_men <= 1'b0;
            qs_wen <= 1'b0;
            host_p1 <= 1'b0;
            host_p2 <= 1'b0;
            qt_ack <= 1'b0;
        end else begin
            wrd_req <= issue;
            table_p1 <= issue;
            table_p2 <= table_p1;
            qs_men <= (table_p2 | qt_req | stress) & ~bist_hold;
            qs_wen <= qt_req & qt_write & ~bist_hold;
            host_p1 <= qt_req;
            host_p2 <= host_p1;
            qt_ack <= host_p2;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            wrd_half <= cur_half;
            wrd_mb <= cur_mb;
            wrd_block <= block;
            wrd_group <= group;
        end

        qs_ren <= ~(qt_req & qt_write);

        if (qt_req)
            qs_addr <= qt_addr;
        else if (table_p2)
            qs_addr <= table_addr2;

        if (qt_req)
            qs_din <= qt_wdata;

        if (qt_req)
            host_write <= qt_write;
    end

    assign qs_bm = {32{host_write}};
    assign qt_rdata = qs_dout;

    // Marks of each read, delayed to its returned word
    reg [RETURN-1:0] read_pipe;

    wire [12:0] issue_side = {group, block, (block == 3'd0) & (group == 4'd0), cur_scale,
                              cur_window_last & last_group, cur_frame_last & last_group};

    integer d;

    always @(posedge clk) begin
        if (rst)
            read_pipe <= {RETURN{1'b0}};
        else
            read_pipe <= {read_pipe[RETURN-2:0], issue};
    end

    always @(posedge clk) begin
        side_pipe[0] <= issue_side;
        for (d = 1; d < RETURN; d = d + 1)
            side_pipe[d] <= side_pipe[d-1];
    end

    // Check only after a core reset has been seen, so that a random start stays quiet
    reg checking;

    initial checking = 1'b0;

    always @(posedge clk) begin
        if (rst === 1'b1)
            checking <= 1'b1;
    end

    always @(posedge clk) begin
        if (checking && rst === 1'b0)
            assert (wrd_valid == read_pipe[RETURN-1])
                else $error("%m: coefficient word outside the expected read latency");
    end

    // Quantize the returned group
    wire [12:0] side = side_pipe[RETURN-1];
    wire [31:0] factor = qs_dout;
    wire [51:0] levels;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_level
            wire        sign = wrd_coef[16*i+15];
            wire [11:0] folded = wrd_coef[16*i+11:16*i] ^ {12{sign}};
            wire [7:0]  recip = factor[8*i+7:8*i];
            wire [19:0] product = folded * recip + (sign ? {12'd0, recip} : 20'd0) + 20'd128;

            assign levels[13*i+12:13*i] = {sign, product[19:8]};
        end
    endgenerate

    // Output queue
    reg [1:0]   queue_kind [0:DEPTH-1];
    reg [51:0]  queue_data [0:DEPTH-1];
    reg [12:0]  queue_side [0:DEPTH-1];
    reg [2:0]   queue_wp;
    reg [2:0]   queue_rp;
    reg [3:0]   queue_count;

    wire        push = wrd_valid | direct;

    always @(posedge clk) begin
        if (rst) begin
            queue_wp <= 3'd0;
            queue_rp <= 3'd0;
            queue_count <= 4'd0;
            used <= 4'd0;
            reads_out <= 3'd0;
            win_done <= 1'b0;
        end else begin
            if (push)
                queue_wp <= (queue_wp == DEPTH - 1) ? 3'd0 : queue_wp + 3'd1;
            if (pop)
                queue_rp <= (queue_rp == DEPTH - 1) ? 3'd0 : queue_rp + 3'd1;
            queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
            used <= used + {3'd0, issue | direct} - {3'd0, pop};
            reads_out <= reads_out + {2'd0, issue} - {2'd0, wrd_valid};
            win_done <= (wrd_valid & side[1]) | direct_empty;
        end
    end

    always @(posedge clk) begin
        if (wrd_valid) begin
            queue_kind[queue_wp] <= KIND_LEVELS;
            queue_data[queue_wp] <= levels;
            queue_side[queue_wp] <= side;
        end else if (direct) begin
            queue_kind[queue_wp] <= cur_frame ? KIND_FRAME : KIND_EMPTY;
            queue_data[queue_wp] <= {12'd0, frame_info};
            queue_side[queue_wp] <= {11'd0, ~cur_frame & cur_window_last, ~cur_frame & cur_frame_last};
        end
    end

    // Read only entries that exist, as the pointer never passes DEPTH - 1
    wire [2:0]  head = (queue_rp < DEPTH) ? queue_rp : 3'd0;

    assign q_valid = queue_count != 4'd0;
    assign q_kind = queue_kind[head];
    assign q_level = queue_data[head];
    assign q_group = queue_side[head][12:9];
    assign q_block = queue_side[head][8:6];
    assign q_mb_first = queue_side[head][5];
    assign q_mb_scale = queue_side[head][4:2];
    assign q_window_last = queue_side[head][1];
    assign q_frame_last = queue_side[head][0];

    assign idle = ~cur_valid & (used == 4'd0) & ~host_p1 & ~host_p2 & ~qt_ack & ~win_done
                & ~table_p1 & ~table_p2;
    assign clk_req = ~idle | qs_men | wrd_req | mb_scale_valid | qt_req;

endmodule
