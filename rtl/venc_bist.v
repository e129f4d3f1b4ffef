// Memory BIST

module venc_bist (
    input              clk,
    input              rst,
    output             clk_req,
    input              bist_mode,
    output reg         bist_hold,
    input              bist_start,
    output reg         bist_done,
    output reg         bist_fail,

`ifdef VENC_WINDOW_1024
    output reg [8:0]   mb_en,
    output     [8:0]   mb_men,
    output reg [8:0]   mb_wen,
    output reg [8:0]   mb_ren,
    output     [81:0]  mb_addr,
    output reg [17:0]  mb_pattern,
    input      [415:0] mb_dout
`else
    output reg [12:0]  mb_en,
    output     [12:0]  mb_men,
    output reg [12:0]  mb_wen,
    output reg [12:0]  mb_ren,
    output     [116:0] mb_addr,
    output reg [25:0]  mb_pattern,
    input      [671:0] mb_dout
`endif
);

    localparam IDLE  = 2'd0;
    localparam SETUP = 2'd1;
    localparam RUN   = 2'd2;
    localparam DRAIN = 2'd3;

`ifdef VENC_WINDOW_1024
    // Engine 0 runs the window SRAMs, engine 1 the 256-word SRAMs (quantizer and code tables) and engine 2 the
    // FIFO SRAMs
    localparam [8:0] TABLE_SRAMS = 9'b0_0111_0000;
    localparam [8:0] FIFO_SRAMS = 9'b1_1000_0000;
    localparam [9:0] WINDOW_TOP = 10'd1023;
    localparam [9:0] TABLE_TOP = 10'd255;
    localparam [9:0] FIFO_TOP = 10'd511;

    integer g;
    integer e;
    integer i;

    reg [1:0]  state;
    reg [1:0]  drain_count;
    reg        enable_last;
    reg        hold_last;
    reg        hold_settled;
    reg        start_last;
    reg [8:0]  mismatch;

    // March state of each engine, with a 10-bit, an 8-bit and a 9-bit address
    reg [2:0]  busy;
    reg [2:0]  background;
    reg [8:0]  element;
    reg [2:0]  second_op;
    reg [26:0] address;

    // Expected read data, one and two cycles after the request
    reg [2:0]  read_late;
    reg [2:0]  read_due;
    reg [5:0]  pattern_late;
    reg [5:0]  pattern_due;

    // Access registers of each SRAM. The FIFO SRAMs write on port A and read on port B, so they take no BIST MEN.
    reg [6:0]  sram_men;
    reg [39:0] window_addr;
    reg [23:0] table_addr;
    reg [17:0] fifo_addr;

    assign mb_men = {2'b00, sram_men};
    assign mb_addr = {fifo_addr, table_addr, window_addr};

    // Engine of each SRAM
    function integer engine_of;
        input integer index;
        begin
            engine_of = FIFO_SRAMS[index] ? 2 : TABLE_SRAMS[index] ? 1 : 0;
        end
    endfunction
`else
    // Engine 1 runs the 256-word SRAMs (quantizer and code tables), engine 0 all others
    localparam [12:0] SHORT_SRAMS = 13'b0_0111_0000_0000;
    localparam [8:0]  LONG_TOP = 9'd511;
    localparam [8:0]  SHORT_TOP = 9'd255;

    integer g;
    integer e;
    integer i;

    reg [1:0]  state;
    reg [1:0]  drain_count;
    reg        enable_last;
    reg        hold_last;
    reg        hold_settled;
    reg        start_last;
    reg [12:0] mismatch;

    // March state of each engine, with a 9-bit and an 8-bit address
    reg [1:0]  busy;
    reg [1:0]  background;
    reg [5:0]  element;
    reg [1:0]  second_op;
    reg [16:0] address;

    // Expected read data, one and two cycles after the request
    reg [1:0]  read_late;
    reg [1:0]  read_due;
    reg [3:0]  pattern_late;
    reg [3:0]  pattern_due;

    // Access registers of each SRAM. The FIFO SRAMs write on port A and read on port B, so they take no BIST MEN.
    reg [10:0] sram_men;
    reg [71:0] window_addr;
    reg [23:0] table_addr;
    reg [17:0] fifo_addr;

    assign mb_men = {2'b00, sram_men};
    assign mb_addr = {fifo_addr, 1'b0, table_addr[23:16], 1'b0, table_addr[15:8], 1'b0, table_addr[7:0], window_addr};
`endif

    wire start_sync;

    venc_sync u_start_sync (
        .clk (clk),
        .d   (bist_start),
        .q   (start_sync)
    );

    wire start = start_sync & ~start_last & bist_mode & hold_settled;

`ifdef VENC_WINDOW_1024
    // Decode the operation of each engine
    reg [2:0]  op_write;
    reg [2:0]  op_pair;
    reg [2:0]  op_last;
    reg [2:0]  op_final;
    reg [5:0]  op_pattern;
    reg [29:0] op_address;
    reg [29:0] advance_address;
    reg [2:0]  step;
    reg [9:0]  here;
    reg [9:0]  top_address;
    reg        down;
    reg        value;

    always @(*) begin
        for (g = 0; g < 3; g = g + 1) begin
            step = element[3*g +: 3];
            if (g == 0) begin
                here = address[9:0];
                top_address = WINDOW_TOP;
            end else if (g == 1) begin
                here = {2'b00, address[17:10]};
                top_address = TABLE_TOP;
            end else begin
                here = {1'b0, address[26:18]};
                top_address = FIFO_TOP;
            end
            down = step >= 3'd3;
            op_address[10*g +: 10] = here;
            op_pair[g] = (step != 3'd0) && (step != 3'd5);
            op_write[g] = (step == 3'd0) || second_op[g];
            op_last[g] = down ? (here == 10'd0) : (here == top_address);
            op_final[g] = op_last[g] && (step == 3'd5) && background[g];

            // Read the old value first, then write the new one
            if (second_op[g])
                value = (step == 3'd1) || (step == 3'd3);
            else
                value = (step == 3'd2) || (step == 3'd4);

            // Flip the even data bits on odd addresses and the odd bits on even ones for the checkerboard
            op_pattern[2*g] = value ^ (background[g] & here[0]);
            op_pattern[2*g+1] = value ^ (background[g] & ~here[0]);

            // Step the address, or start the next element or background
            if (!op_last[g])
                advance_address[10*g +: 10] = down ? here - 10'd1 : here + 10'd1;
            else if (step >= 3'd2 && step != 3'd5)
                advance_address[10*g +: 10] = top_address;
            else
                advance_address[10*g +: 10] = 10'd0;
        end
    end
`else
    // Decode the operation of each engine
    reg [1:0]  op_write;
    reg [1:0]  op_pair;
    reg [1:0]  op_last;
    reg [1:0]  op_final;
    reg [3:0]  op_pattern;
    reg [17:0] op_address;
    reg [17:0] advance_address;
    reg [2:0]  step;
    reg [8:0]  here;
    reg [8:0]  top_address;
    reg        down;
    reg        value;

    always @(*) begin
        for (g = 0; g < 2; g = g + 1) begin
            step = element[3*g +: 3];
            here = (g == 0) ? address[8:0] : {1'b0, address[16:9]};
            top_address = (g == 0) ? LONG_TOP : SHORT_TOP;
            down = step >= 3'd3;
            op_address[9*g +: 9] = here;
            op_pair[g] = (step != 3'd0) && (step != 3'd5);
            op_write[g] = (step == 3'd0) || second_op[g];
            op_last[g] = down ? (here == 9'd0) : (here == top_address);
            op_final[g] = op_last[g] && (step == 3'd5) && background[g];

            // Read the old value first, then write the new one
            if (second_op[g])
                value = (step == 3'd1) || (step == 3'd3);
            else
                value = (step == 3'd2) || (step == 3'd4);

            // Flip the even data bits on odd addresses and the odd bits on even ones for the checkerboard
            op_pattern[2*g] = value ^ (background[g] & here[0]);
            op_pattern[2*g+1] = value ^ (background[g] & ~here[0]);

            // Step the address, or start the next element or background
            if (!op_last[g])
                advance_address[9*g +: 9] = down ? here - 9'd1 : here + 9'd1;
            else if (step >= 3'd2 && step != 3'd5)
                advance_address[9*g +: 9] = top_address;
            else
                advance_address[9*g +: 9] = 9'd0;
        end
    end
`endif

    // Compare a read word with its background. Each parity of data bits holds one value, so an AND and an OR
    // of each parity find a mismatch without a comparator for every bit.
    function mismatch_of;
        input [63:0] word;
        input        wide;
        input [1:0]  pattern;
        integer      j;
        reg          even_and;
        reg          even_or;
        reg          odd_and;
        reg          odd_or;
        begin
            even_and = 1'b1;
            even_or = 1'b0;
            odd_and = 1'b1;
            odd_or = 1'b0;
            for (j = 0; j < 64; j = j + 2) begin
                if (wide || j < 32) begin
                    even_and = even_and & word[j];
                    even_or = even_or | word[j];
                    odd_and = odd_and & word[j+1];
                    odd_or = odd_or | word[j+1];
                end
            end
            mismatch_of = (pattern[0] ? ~even_and : even_or) | (pattern[1] ? ~odd_and : odd_or);
        end
    endfunction

`ifdef VENC_WINDOW_1024
    // Sequencer, march engines and comparison
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            busy <= 3'b000;
            sram_men <= 7'd0;
            mb_wen <= 9'd0;
            mb_ren <= 9'd0;
            read_late <= 3'b000;
            read_due <= 3'b000;
            mismatch <= 9'd0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;

            // Keep BIST_EN one cycle longer where a BIST access was still being made
            mb_en <= mb_en & {9{|(mb_wen | mb_ren)}};
        end else begin
            // Start on a rising edge of bist_start once the functional enables are held low
            if (state == IDLE && start) begin
                state <= SETUP;
                mb_en <= {9{1'b1}};
                bist_done <= 1'b0;
                bist_fail <= 1'b0;
            end

            // Wait one cycle with BIST_EN high before the first access
            if (state == SETUP) begin
                state <= RUN;
                busy <= 3'b111;
                background <= 3'b000;
                element <= 9'd0;
                second_op <= 3'b000;
                address <= 27'd0;
            end

            // Step each engine through the march elements and both backgrounds
            if (state == RUN) begin
                for (e = 0; e < 3; e = e + 1) begin
                    if (busy[e] && op_pair[e] && !second_op[e]) begin
                        second_op[e] <= 1'b1;
                    end else if (busy[e]) begin
                        second_op[e] <= 1'b0;
                        if (e == 0)
                            address[9:0] <= advance_address[9:0];
                        else if (e == 1)
                            address[17:10] <= advance_address[17:10];
                        else
                            address[26:18] <= advance_address[28:20];
                        if (op_last[e] && element[3*e +: 3] != 3'd5) begin
                            element[3*e +: 3] <= element[3*e +: 3] + 3'd1;
                        end else if (op_last[e]) begin
                            element[3*e +: 3] <= 3'd0;
                            background[e] <= 1'b1;
                        end
                        if (op_final[e])
                            busy[e] <= 1'b0;
                    end
                end
                if (busy == 3'b000)
                    state <= DRAIN;
            end

            // Leave BIST_EN high for a cycle after the last access, then wait for the last comparison
            if (state == DRAIN) begin
                drain_count <= drain_count + 2'd1;
                if (drain_count == 2'd0)
                    mb_en <= 9'd0;
                if (drain_count == 2'd2) begin
                    state <= IDLE;
                    bist_done <= bist_mode;
                end
            end else begin
                drain_count <= 2'd0;
            end

            // Stop at once when bist_mode falls
            if (!bist_mode && (state == SETUP || state == RUN)) begin
                busy <= 3'b000;
                state <= DRAIN;
            end

            // Register the accesses at every SRAM
            for (i = 0; i < 9; i = i + 1) begin
                e = engine_of(i);
                mb_wen[i] <= busy[e] & bist_mode & op_write[e];
                mb_ren[i] <= busy[e] & bist_mode & ~op_write[e];
                mb_pattern[2*i +: 2] <= op_pattern[2*e +: 2];
            end
            for (i = 0; i < 7; i = i + 1) begin
                e = engine_of(i);
                sram_men[i] <= busy[e] & bist_mode;
            end
            for (i = 0; i < 4; i = i + 1)
                window_addr[10*i +: 10] <= op_address[9:0];
            for (i = 0; i < 3; i = i + 1)
                table_addr[8*i +: 8] <= op_address[17:10];
            for (i = 0; i < 2; i = i + 1)
                fifo_addr[9*i +: 9] <= op_address[28:20];

            // Follow each read to the wrapper's data register
            read_late <= {mb_ren[7], mb_ren[4], mb_ren[0]};
            pattern_late <= {mb_pattern[15:14], mb_pattern[9:8], mb_pattern[1:0]};
            read_due <= read_late;
            pattern_due <= pattern_late;

            // Compare every SRAM with its expected background
            for (i = 0; i < 4; i = i + 1)
                mismatch[i] <= read_due[0] & mismatch_of(mb_dout[64*i +: 64], 1'b1, pattern_due[1:0]);
            for (i = 4; i < 9; i = i + 1) begin
                e = engine_of(i);
                mismatch[i] <= read_due[e] & mismatch_of({32'd0, mb_dout[256+32*(i-4) +: 32]}, 1'b0, pattern_due[2*e +: 2]);
            end
            if (|mismatch)
                bist_fail <= 1'b1;
        end
    end
`else
    // Sequencer, march engines and comparison
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            busy <= 2'b00;
            sram_men <= 11'd0;
            mb_wen <= 13'd0;
            mb_ren <= 13'd0;
            read_late <= 2'b00;
            read_due <= 2'b00;
            mismatch <= 13'd0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;

            // Keep BIST_EN one cycle longer where a BIST access was still being made
            mb_en <= mb_en & {13{|(mb_wen | mb_ren)}};
        end else begin
            // Start on a rising edge of bist_start once the functional enables are held low
            if (state == IDLE && start) begin
                state <= SETUP;
                mb_en <= {13{1'b1}};
                bist_done <= 1'b0;
                bist_fail <= 1'b0;
            end

            // Wait one cycle with BIST_EN high before the first access
            if (state == SETUP) begin
                state <= RUN;
                busy <= 2'b11;
                background <= 2'b00;
                element <= 6'd0;
                second_op <= 2'b00;
                address <= 17'd0;
            end

            // Step each engine through the march elements and both backgrounds
            if (state == RUN) begin
                for (e = 0; e < 2; e = e + 1) begin
                    if (busy[e] && op_pair[e] && !second_op[e]) begin
                        second_op[e] <= 1'b1;
                    end else if (busy[e]) begin
                        second_op[e] <= 1'b0;
                        if (e == 0)
                            address[8:0] <= advance_address[8:0];
                        else
                            address[16:9] <= advance_address[16:9];
                        if (op_last[e] && element[3*e +: 3] != 3'd5) begin
                            element[3*e +: 3] <= element[3*e +: 3] + 3'd1;
                        end else if (op_last[e]) begin
                            element[3*e +: 3] <= 3'd0;
                            background[e] <= 1'b1;
                        end
                        if (op_final[e])
                            busy[e] <= 1'b0;
                    end
                end
                if (busy == 2'b00)
                    state <= DRAIN;
            end

            // Leave BIST_EN high for a cycle after the last access, then wait for the last comparison
            if (state == DRAIN) begin
                drain_count <= drain_count + 2'd1;
                if (drain_count == 2'd0)
                    mb_en <= 13'd0;
                if (drain_count == 2'd2) begin
                    state <= IDLE;
                    bist_done <= bist_mode;
                end
            end else begin
                drain_count <= 2'd0;
            end

            // Stop at once when bist_mode falls
            if (!bist_mode && (state == SETUP || state == RUN)) begin
                busy <= 2'b00;
                state <= DRAIN;
            end

            // Register the accesses at every SRAM
            for (i = 0; i < 13; i = i + 1) begin
                e = SHORT_SRAMS[i] ? 1 : 0;
                mb_wen[i] <= busy[e] & bist_mode & op_write[e];
                mb_ren[i] <= busy[e] & bist_mode & ~op_write[e];
                mb_pattern[2*i +: 2] <= op_pattern[2*e +: 2];
            end
            for (i = 0; i < 11; i = i + 1) begin
                e = SHORT_SRAMS[i] ? 1 : 0;
                sram_men[i] <= busy[e] & bist_mode;
            end
            for (i = 0; i < 8; i = i + 1)
                window_addr[9*i +: 9] <= op_address[8:0];
            for (i = 0; i < 3; i = i + 1)
                table_addr[8*i +: 8] <= op_address[16:9];
            for (i = 0; i < 2; i = i + 1)
                fifo_addr[9*i +: 9] <= op_address[8:0];

            // Follow each read to the wrapper's data register
            read_late <= {mb_ren[8], mb_ren[0]};
            pattern_late <= {mb_pattern[17:16], mb_pattern[1:0]};
            read_due <= read_late;
            pattern_due <= pattern_late;

            // Compare every SRAM with its expected background
            for (i = 0; i < 8; i = i + 1)
                mismatch[i] <= read_due[0] & mismatch_of(mb_dout[64*i +: 64], 1'b1, pattern_due[1:0]);
            for (i = 8; i < 13; i = i + 1) begin
                e = SHORT_SRAMS[i] ? 1 : 0;
                mismatch[i] <= read_due[e] & mismatch_of({32'd0, mb_dout[512+32*(i-8) +: 32]}, 1'b0, pattern_due[2*e +: 2]);
            end
            if (|mismatch)
                bist_fail <= 1'b1;
        end
    end
`endif

    // Hold the functional enables low from bist_mode until BIST_EN has been low for a cycle
    always @(posedge clk) begin
        enable_last <= mb_en[0];
        bist_hold <= bist_mode | mb_en[0] | enable_last;
        hold_last <= bist_hold;
        hold_settled <= bist_hold & hold_last;
        start_last <= start_sync;
    end

    assign clk_req = bist_mode | bist_hold | hold_last | hold_settled;

endmodule
