// Bitstream packer

module venc_packer (
    input             clk,
    input             rst,
    output            clk_req,

    input             cw_valid,
    input      [1:0]  cw_ctrl,
    input      [63:0] cw_bits,
    input      [11:0] cw_len,
    output            cw_ready,

    output reg        pk_valid,
    output reg [63:0] pk_word,
    output reg        pk_last,
    input             pk_ready,

    output reg        st_overrun,
    output            idle
);

    // Transfers from the variable-length coder
    localparam CTRL_EVENTS = 2'd0;
    localparam CTRL_FRAME  = 2'd1;
    localparam CTRL_END    = 2'd2;

    // Frame states
    localparam MODE_IDLE = 2'd0;
    localparam MODE_FILL = 2'd1;
    localparam MODE_DONE = 2'd2;
    localparam MODE_PAD  = 2'd3;

    localparam [31:0] HEADER_TAG = 32'h56433031;

    reg [1:0]   mode;
    reg [63:0]  partial;
    reg [5:0]   fill;
    reg [23:0]  words_left;
    reg         at_last;
    reg         dropped;
    reg [15:0]  frame_number;

    wire        can_emit = ~pk_valid | pk_ready;

    assign cw_ready = (mode != MODE_PAD) & can_emit;

    wire        take = cw_valid & cw_ready;
    wire        take_events = take & (cw_ctrl == CTRL_EVENTS);
    wire        take_frame = take & (cw_ctrl == CTRL_FRAME);
    wire        take_end = take & (cw_ctrl == CTRL_END);

    // Place both codewords behind the bits already in the word
    wire [31:0]  word0 = cw_bits[31:0];
    wire [31:0]  word1 = cw_bits[63:32];
    wire [5:0]   len0 = cw_len[5:0];
    wire [5:0]   len1 = cw_len[11:6];
    wire [6:0]   end0 = {1'b0, fill} + {1'b0, len0};
    wire [7:0]   end1 = {1'b0, end0} + {2'b00, len1};
    wire [127:0] placed0 = {word0, 96'd0} >> fill;
    wire [127:0] placed1 = {word1, 96'd0} >> end0;
    wire [127:0] with0 = {partial, 64'd0} | placed0;
    wire [127:0] with1 = with0 | placed1;

    // Drop what would pass the end of the last word
    wire         over0 = at_last & (end0 > 7'd64);
    wire         over1 = at_last & (end1 > 8'd64);
    wire         word_full = end1 >= 8'd64;

    wire         fill_events = take_events & (mode == MODE_FILL);
    wire         late_events = take_events & (mode == MODE_DONE) & ((len0 != 6'd0) | (len1 != 6'd0));
    wire         pad_word = (mode == MODE_PAD) & can_emit;

    // Frame header fields
    wire [23:0]  frame_words = cw_bits[39:16];
    wire         short_frame = frame_words <= 24'd1;

    always @(posedge clk) begin
        if (rst) begin
            mode <= MODE_IDLE;
            pk_valid <= 1'b0;
            st_overrun <= 1'b0;
            dropped <= 1'b0;
            frame_number <= 16'd0;
        end else begin
            st_overrun <= 1'b0;

            if (take_frame)
                frame_number <= frame_number + 16'd1;

            if (take_frame) begin
                mode <= short_frame ? MODE_DONE : MODE_FILL;
                dropped <= 1'b0;
            end else if (take_end) begin
                mode <= (mode == MODE_FILL) ? MODE_PAD : MODE_IDLE;
            end else if (fill_events) begin
                if (over0 | over1) begin
                    mode <= MODE_DONE;
                    st_overrun <= 1'b1;
                    dropped <= 1'b1;
                end else if (word_full & at_last) begin
                    mode <= MODE_DONE;
                end
            end else if (late_events & ~dropped) begin
                st_overrun <= 1'b1;
                dropped <= 1'b1;
            end else if (pad_word & at_last) begin
                mode <= MODE_IDLE;
            end

            if (take_frame | (fill_events & (over0 | over1 | word_full)) | pad_word)
                pk_valid <= 1'b1;
            else if (pk_ready)
                pk_valid <= 1'b0;
        end
    end

    // Word, offset and words left
    always @(posedge clk) begin
        if (take_frame) begin
            pk_word <= {HEADER_TAG, cw_bits[15:0], frame_number};
            pk_last <= short_frame;
            partial <= 64'd0;
            fill <= 6'd0;
            words_left <= frame_words - 24'd1;
            at_last <= frame_words == 24'd2;
        end else if (fill_events) begin
            if (over0) begin
                pk_word <= partial;
                pk_last <= 1'b1;
            end else if (over1) begin
                pk_word <= with0[127:64];
                pk_last <= 1'b1;
            end else if (word_full) begin
                pk_word <= with1[127:64];
                pk_last <= at_last;
                partial <= with1[63:0];
                fill <= end1[5:0];
                words_left <= words_left - 24'd1;
                at_last <= words_left == 24'd2;
            end else begin
                partial <= with1[127:64];
                fill <= end1[5:0];
            end
        end else if (pad_word) begin
            pk_word <= partial;
            pk_last <= at_last;
            partial <= 64'd0;
            fill <= 6'd0;
            words_left <= words_left - 24'd1;
            at_last <= words_left == 24'd2;
        end
    end

    assign idle = (mode == MODE_IDLE) & ~pk_valid & ~st_overrun;
    assign clk_req = ~idle | cw_valid;

endmodule
