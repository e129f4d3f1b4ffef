// Two-lane 8x8 DCT

module venc_dct (
    input             clk,
    input             rst,
    output            clk_req,

    input             px_valid,
    input      [9:0]  px_sample0,
    input      [9:0]  px_sample1,
    input             px_mb_start,
    input             px_mb_end,

    output            dct_valid,
    output     [15:0] dct_coef0,
    output     [15:0] dct_coef1,
    output     [5:0]  dct_pos0,
    output     [5:0]  dct_pos1,
    output     [2:0]  dct_block,
    output            dct_mb_end,
    output            idle
);

    localparam [20:0] SEL_IDENTITY = {3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

    // Product index {negate, index} for output k at butterfly step j.
    // Products 0 to 2 are 1448, 1892 and 784 times the sum, 3 to 6 are
    // 2009, 1703, 1138 and 400 times the difference.
    function [3:0] term_code;
        input [2:0] k;
        input [1:0] j;
        begin
            case ({k, j})
                5'b000_00: term_code = 4'b0_000;
                5'b000_01: term_code = 4'b0_000;
                5'b000_10: term_code = 4'b0_000;
                5'b000_11: term_code = 4'b0_000;
                5'b001_00: term_code = 4'b0_011;
                5'b001_01: term_code = 4'b0_100;
                5'b001_10: term_code = 4'b0_101;
                5'b001_11: term_code = 4'b0_110;
                5'b010_00: term_code = 4'b0_001;
                5'b010_01: term_code = 4'b0_010;
                5'b010_10: term_code = 4'b1_010;
                5'b010_11: term_code = 4'b1_001;
                5'b011_00: term_code = 4'b0_100;
                5'b011_01: term_code = 4'b1_110;
                5'b011_10: term_code = 4'b1_011;
                5'b011_11: term_code = 4'b1_101;
                5'b100_00: term_code = 4'b0_000;
                5'b100_01: term_code = 4'b1_000;
                5'b100_10: term_code = 4'b1_000;
                5'b100_11: term_code = 4'b0_000;
                5'b101_00: term_code = 4'b0_101;
                5'b101_01: term_code = 4'b1_011;
                5'b101_10: term_code = 4'b0_110;
                5'b101_11: term_code = 4'b0_100;
                5'b110_00: term_code = 4'b0_010;
                5'b110_01: term_code = 4'b1_001;
                5'b110_10: term_code = 4'b0_001;
                5'b110_11: term_code = 4'b1_010;
                5'b111_00: term_code = 4'b0_110;
                5'b111_01: term_code = 4'b1_101;
                5'b111_10: term_code = 4'b0_100;
                default:   term_code = 4'b1_011;
            endcase
        end
    endfunction

    // Map a strip index to a buffer address, bit i taken from index bit sel[i]
    function [6:0] permute;
        input [20:0] sel;
        input [6:0]  index;
        integer i;
        reg [7:0] padded;
        begin
            padded = {1'b0, index};
            for (i = 0; i < 7; i = i + 1)
                permute[i] = padded[sel[3*i +: 3]];
        end
    endfunction

    // Advance the address map by one strip.
    // Each strip takes the slots in the order the previous strip is read,
    // which rotates the index bits for luma and swaps row and column for chroma.
    function [20:0] next_map;
        input [20:0] sel;
        input        chroma;
        integer i;
        reg [2:0] field;
        begin
            for (i = 0; i < 7; i = i + 1) begin
                field = sel[3*i +: 3];
                if (chroma)
                    next_map[3*i +: 3] = (field == 3'd6) ? 3'd6 : (field < 3'd3) ? field + 3'd3 : field - 3'd3;
                else
                    next_map[3*i +: 3] = (field < 3'd4) ? field + 3'd3 : field - 3'd4;
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Row stage
    // ------------------------------------------------------------------

    // Count beats within a row of four
    reg  [1:0] phase_count;
    wire [1:0] phase = px_mb_start ? 2'd0 : phase_count;

    always @(posedge clk) begin
        if (rst)
            phase_count <= 2'd0;
        else if (px_valid)
            phase_count <= phase + 2'd1;
    end

    // Level shift by inverting the top bit
    wire signed [9:0] x_first  = {~px_sample0[9], px_sample0[8:0]};
    wire signed [9:0] x_second = {~px_sample1[9], px_sample1[8:0]};

    // Collect the first six samples of a row
    reg signed [9:0] row_x [0:5];

    always @(posedge clk) begin
        if (px_valid) begin
            case (phase)
                2'd0: begin
                    row_x[0] <= x_first;
                    row_x[1] <= x_second;
                end
                2'd1: begin
                    row_x[2] <= x_first;
                    row_x[3] <= x_second;
                end
                2'd2: begin
                    row_x[4] <= x_first;
                    row_x[5] <= x_second;
                end
                default: ;
            endcase
        end
    end

    // Form the row butterfly on its last beat, then shift one pair a cycle
    // into the multipliers. Registers that only carry data to a stage that
    // knows its own valid bit load in every cycle.
    wire row_load = px_valid & (phase == 2'd3);

    reg signed [10:0] row_sum  [0:3];
    reg signed [10:0] row_diff [0:3];

    always @(posedge clk) begin
        if (row_load) begin
            row_sum[0]  <= row_x[0] + x_second;
            row_sum[1]  <= row_x[1] + x_first;
            row_sum[2]  <= row_x[2] + row_x[5];
            row_diff[0] <= row_x[0] - x_second;
            row_diff[1] <= row_x[1] - x_first;
            row_diff[2] <= row_x[2] - row_x[5];
        end else begin
            row_sum[0]  <= row_sum[1];
            row_sum[1]  <= row_sum[2];
            row_sum[2]  <= row_sum[3];
            row_diff[0] <= row_diff[1];
            row_diff[1] <= row_diff[2];
            row_diff[2] <= row_diff[3];
        end
        row_sum[3]  <= row_x[3] + row_x[4];
        row_diff[3] <= row_x[3] - row_x[4];
    end

    // Step through the four butterfly pairs
    reg       mul_active;
    reg [1:0] mul_step;

    always @(posedge clk) begin
        if (rst) begin
            mul_active <= 1'b0;
            mul_step   <= 2'd0;
        end else if (row_load) begin
            mul_active <= 1'b1;
            mul_step   <= 2'd0;
        end else if (mul_active) begin
            mul_step <= mul_step + 2'd1;
            if (mul_step == 2'd3)
                mul_active <= 1'b0;
        end
    end

    // Multiply by the matrix constants through shared multiples, in five
    // additions for the sum and seven for the difference.
    // Sums are kept modulo 2^24, which holds every row result exactly.
    wire signed [23:0] row_s1  = {{13{row_sum[0][10]}}, row_sum[0]};
    wire signed [23:0] row_d1  = {{13{row_diff[0][10]}}, row_diff[0]};
    wire signed [23:0] row_s3    = row_s1 + (row_s1 <<< 1);
    wire signed [23:0] row_s49   = row_s1 + (row_s3 <<< 4);
    wire signed [23:0] row_s53   = row_s49 + (row_s1 <<< 2);
    wire signed [23:0] row_s181  = row_s53 + (row_s1 <<< 7);
    wire signed [23:0] row_s473  = row_s49 + (row_s53 <<< 3);
    wire signed [23:0] row_d3    = row_d1 + (row_d1 <<< 1);
    wire signed [23:0] row_d17   = row_d1 + (row_d1 <<< 4);
    wire signed [23:0] row_d25   = row_d1 + (row_d3 <<< 3);
    wire signed [23:0] row_d167  = (row_d3 <<< 6) - row_d25;
    wire signed [23:0] row_d569  = row_d25 + (row_d17 <<< 5);
    wire signed [23:0] row_d1703 = row_d167 + (row_d3 <<< 9);
    wire signed [23:0] row_d2009 = (row_d17 <<< 7) - row_d167;

    wire signed [23:0] row_prod [0:6];

    // Form 1448, 1892 and 784 times the sum, 2009, 1703, 1138 and 400 times the difference
    assign row_prod[0] = row_s181 <<< 3;
    assign row_prod[1] = row_s473 <<< 2;
    assign row_prod[2] = row_s49 <<< 4;
    assign row_prod[3] = row_d2009;
    assign row_prod[4] = row_d1703;
    assign row_prod[5] = row_d569 <<< 1;
    assign row_prod[6] = row_d25 <<< 4;

    // Accumulate the eight row outputs, rounding constant first
    reg signed [23:0] row_acc [0:7];

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_row_acc
            wire        [3:0]  code   = term_code(k, mul_step);
            reg  signed [23:0] term;
            wire signed [23:0] base   = (mul_step == 2'd0) ? 24'sd512 : row_acc[k];
            wire signed [23:0] update = code[3] ? base - term : base + term;

            always @(*) begin
                case (code[2:0])
                    3'd1:    term = row_prod[1];
                    3'd2:    term = row_prod[2];
                    3'd3:    term = row_prod[3];
                    3'd4:    term = row_prod[4];
                    3'd5:    term = row_prod[5];
                    3'd6:    term = row_prod[6];
                    default: term = row_prod[0];
                endcase
            end

            always @(posedge clk)
                row_acc[k] <= update;
        end
    endgenerate

    // Hold the finished row for writing, and count rows in the macroblock
    reg       out_load;
    reg [5:0] out_row;

    always @(posedge clk) begin
        if (rst)
            out_load <= 1'b0;
        else
            out_load <= mul_active & (mul_step == 2'd3);
    end

    always @(posedge clk) begin
        if (rst)
            out_row <= 6'd0;
        else if (out_load)
            out_row <= out_row + 6'd1;
    end

    reg signed [13:0] row_out [0:7];
    reg               write_active;
    reg        [1:0]  write_step;
    reg        [3:0]  write_row;
    reg               write_chroma;

    always @(posedge clk) begin
        if (rst) begin
            write_active <= 1'b0;
            write_step   <= 2'd0;
        end else if (out_load) begin
            write_active <= 1'b1;
            write_step   <= 2'd0;
        end else if (write_active) begin
            write_step <= write_step + 2'd1;
            if (write_step == 2'd3)
                write_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (out_load) begin
            write_row    <= out_row[3:0];
            write_chroma <= out_row[5];
        end
    end

    // Shift outputs k and k + 4 towards the write port
    always @(posedge clk) begin
        if (out_load) begin
            row_out[0] <= row_acc[0][23:10];
            row_out[1] <= row_acc[1][23:10];
            row_out[2] <= row_acc[2][23:10];
            row_out[4] <= row_acc[4][23:10];
            row_out[5] <= row_acc[5][23:10];
            row_out[6] <= row_acc[6][23:10];
        end else begin
            row_out[0] <= row_out[1];
            row_out[1] <= row_out[2];
            row_out[2] <= row_out[3];
            row_out[4] <= row_out[5];
            row_out[5] <= row_out[6];
            row_out[6] <= row_out[7];
        end
        row_out[3] <= row_acc[3][23:10];
        row_out[7] <= row_acc[7][23:10];
    end

    // ------------------------------------------------------------------
    // Transpose buffer
    // ------------------------------------------------------------------

    // Write two outputs of a row, k and k + 4, in each cycle.
    // The address map only permutes index bits, so the parity of an address
    // is the parity of its index, which differs between the two outputs of a
    // cycle and between the two rows read in a cycle. The buffer is therefore
    // split by address parity into two banks with one write and one read each.
    reg  [20:0] write_map;
    wire [6:0]  write_addr0      = permute(write_map, {write_row, 1'b0, write_step});
    wire [6:0]  write_addr1      = permute(write_map, {write_row, 1'b1, write_step});
    wire        write_swap       = ^write_addr0;
    wire [5:0]  bank0_write_addr = write_swap ? write_addr1[5:0] : write_addr0[5:0];
    wire [5:0]  bank1_write_addr = write_swap ? write_addr0[5:0] : write_addr1[5:0];
    wire [13:0] bank0_write_data = write_swap ? row_out[4] : row_out[0];
    wire [13:0] bank1_write_data = write_swap ? row_out[0] : row_out[4];
    wire        strip_written    = write_active & (write_step == 2'd3) & (write_row == 4'd15);

    always @(posedge clk) begin
        if (rst)
            write_map <= SEL_IDENTITY;
        else if (strip_written)
            write_map <= next_map(write_map, write_chroma);
    end

    // Hold every bit of the buffer with one kit multiplexer. Synthesis would
    // otherwise build each hold from two cells, some 1,800 more in all.
    wire [13:0] bank0 [0:63];
    wire [13:0] bank1 [0:63];

    genvar slot;
    genvar b;
    generate
        for (slot = 0; slot < 64; slot = slot + 1) begin : g_slot
            wire        write0 = write_active & (bank0_write_addr == slot);
            wire        write1 = write_active & (bank1_write_addr == slot);
            reg  [13:0] word0;
            reg  [13:0] word1;
            wire [13:0] next0;
            wire [13:0] next1;

            for (b = 0; b < 14; b = b + 1) begin : g_bit
                sg13g2_mux2_1 u_hold0 (
                    .A0 (word0[b]),
                    .A1 (bank0_write_data[b]),
                    .S  (write0),
                    .X  (next0[b])
                );

                sg13g2_mux2_1 u_hold1 (
                    .A0 (word1[b]),
                    .A1 (bank1_write_data[b]),
                    .S  (write1),
                    .X  (next1[b])
                );
            end

            always @(posedge clk) begin
                word0 <= next0;
                word1 <= next1;
            end

            assign bank0[slot] = word0;
            assign bank1[slot] = word1;
        end
    endgenerate

    // Read a strip by columns, starting when its last row is finished.
    // The next strip then takes each slot in the order this one frees it.
    // At full rate a slot is read 1 to 7 cycles before the next strip writes
    // it, and the first luma column is read 4 cycles after its last row is
    // written, so this start may move at most 1 cycle later or 3 earlier.
    wire        strip_done = out_load & (out_row[3:0] == 4'd15);
    reg  [20:0] read_map;
    reg         read_active;
    reg  [5:0]  read_count;

    always @(posedge clk) begin
        if (rst) begin
            read_map    <= SEL_IDENTITY;
            read_active <= 1'b0;
            read_count  <= 6'd0;
        end else if (strip_done) begin
            read_map    <= next_map(read_map, out_row[5]);
            read_active <= 1'b1;
            read_count  <= 6'd0;
        end else if (read_active) begin
            read_count <= read_count + 6'd1;
            if (read_count == 6'd63)
                read_active <= 1'b0;
        end
    end

    // Address rows m and 7 - m of one column
    wire [6:0] read_addr0      = permute(read_map, {read_count[5:2], 1'b0, read_count[1:0]});
    wire [6:0] read_addr1      = permute(read_map, {read_count[5:2], 1'b1, ~read_count[1:0]});
    wire       read_swap       = ^read_addr0;
    wire [5:0] bank0_read_addr = read_swap ? read_addr1[5:0] : read_addr0[5:0];
    wire [5:0] bank1_read_addr = read_swap ? read_addr0[5:0] : read_addr1[5:0];

    // ------------------------------------------------------------------
    // Column stage
    // ------------------------------------------------------------------

    // Read the pair, row m from one bank and row 7 - m from the other.
    // Where row m sits in bank 1 the difference comes out negated, which the
    // odd coefficients undo in their accumulators.
    reg               pair_valid;
    reg signed [13:0] pair_bank0;
    reg signed [13:0] pair_bank1;
    reg               pair_swap;

    always @(posedge clk) begin
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= read_active;
    end

    always @(posedge clk) begin
        pair_bank0 <= bank0[bank0_read_addr];
        pair_bank1 <= bank1[bank1_read_addr];
        pair_swap  <= read_swap;
    end

    // Form the column butterfly
    reg               fly_valid;
    reg signed [14:0] fly_sum;
    reg signed [14:0] fly_diff;
    reg               fly_swap;

    always @(posedge clk) begin
        if (rst)
            fly_valid <= 1'b0;
        else
            fly_valid <= pair_valid;
    end

    always @(posedge clk) begin
        fly_sum  <= pair_bank0 + pair_bank1;
        fly_diff <= pair_bank0 - pair_bank1;
        fly_swap <= pair_swap;
    end

    // Step through the four pairs of a column
    reg [1:0] col_step;

    always @(posedge clk) begin
        if (rst)
            col_step <= 2'd0;
        else if (fly_valid)
            col_step <= col_step + 2'd1;
    end

    // Multiply by the matrix constants through shared multiples, in five
    // additions for the sum and seven for the difference.
    // A coefficient fits 13 bits, so sums are kept modulo 2^27.
    wire signed [26:0] col_s1  = {{12{fly_sum[14]}}, fly_sum};
    wire signed [26:0] col_d1  = {{12{fly_diff[14]}}, fly_diff};
    wire signed [26:0] col_s3    = col_s1 + (col_s1 <<< 1);
    wire signed [26:0] col_s49   = col_s1 + (col_s3 <<< 4);
    wire signed [26:0] col_s53   = col_s49 + (col_s1 <<< 2);
    wire signed [26:0] col_s181  = col_s53 + (col_s1 <<< 7);
    wire signed [26:0] col_s473  = col_s49 + (col_s53 <<< 3);
    wire signed [26:0] col_d3    = col_d1 + (col_d1 <<< 1);
    wire signed [26:0] col_d17   = col_d1 + (col_d1 <<< 4);
    wire signed [26:0] col_d25   = col_d1 + (col_d3 <<< 3);
    wire signed [26:0] col_d167  = (col_d3 <<< 6) - col_d25;
    wire signed [26:0] col_d569  = col_d25 + (col_d17 <<< 5);
    wire signed [26:0] col_d1703 = col_d167 + (col_d3 <<< 9);
    wire signed [26:0] col_d2009 = (col_d17 <<< 7) - col_d167;

    wire signed [26:0] col_prod [0:6];

    // Form 1448, 1892 and 784 times the sum, 2009, 1703, 1138 and 400 times the difference
    assign col_prod[0] = col_s181 <<< 3;
    assign col_prod[1] = col_s473 <<< 2;
    assign col_prod[2] = col_s49 <<< 4;
    assign col_prod[3] = col_d2009;
    assign col_prod[4] = col_d1703;
    assign col_prod[5] = col_d569 <<< 1;
    assign col_prod[6] = col_d25 <<< 4;

    // Accumulate the eight coefficients of the column
    reg signed [26:0] col_acc [0:7];

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_col_acc
            wire        [3:0]  code     = term_code(k, col_step);
            wire               subtract = code[3] ^ (fly_swap & ((k % 2) == 1));
            reg  signed [26:0] term;
            wire signed [26:0] base     = (col_step == 2'd0) ? 27'sd8192 : col_acc[k];
            wire signed [26:0] update   = subtract ? base - term : base + term;

            always @(*) begin
                case (code[2:0])
                    3'd1:    term = col_prod[1];
                    3'd2:    term = col_prod[2];
                    3'd3:    term = col_prod[3];
                    3'd4:    term = col_prod[4];
                    3'd5:    term = col_prod[5];
                    3'd6:    term = col_prod[6];
                    default: term = col_prod[0];
                endcase
            end

            always @(posedge clk)
                col_acc[k] <= update;
        end
    endgenerate

    // Shift out the coefficients v and v + 4 of the column, and count the
    // columns of the macroblock
    reg               coef_load;
    reg signed [12:0] col_out [0:7];
    reg               send_active;
    reg        [1:0]  send_step;
    reg        [5:0]  send_column;

    always @(posedge clk) begin
        if (rst)
            coef_load <= 1'b0;
        else
            coef_load <= fly_valid & (col_step == 2'd3);
    end

    always @(posedge clk) begin
        if (rst) begin
            send_active <= 1'b0;
            send_step   <= 2'd0;
        end else if (coef_load) begin
            send_active <= 1'b1;
            send_step   <= 2'd0;
        end else if (send_active) begin
            send_step <= send_step + 2'd1;
            if (send_step == 2'd3)
                send_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst)
            send_column <= 6'd0;
        else if (send_active & (send_step == 2'd3))
            send_column <= send_column + 6'd1;
    end

    always @(posedge clk) begin
        if (coef_load) begin
            col_out[0] <= col_acc[0][26:14];
            col_out[1] <= col_acc[1][26:14];
            col_out[2] <= col_acc[2][26:14];
            col_out[4] <= col_acc[4][26:14];
            col_out[5] <= col_acc[5][26:14];
            col_out[6] <= col_acc[6][26:14];
        end else begin
            col_out[0] <= col_out[1];
            col_out[1] <= col_out[2];
            col_out[2] <= col_out[3];
            col_out[4] <= col_out[5];
            col_out[5] <= col_out[6];
            col_out[6] <= col_out[7];
        end
        col_out[3] <= col_acc[3][26:14];
        col_out[7] <= col_acc[7][26:14];
    end

    // Outputs
    assign dct_valid  = send_active;
    assign dct_coef0  = {{3{col_out[0][12]}}, col_out[0]};
    assign dct_coef1  = {{3{col_out[4][12]}}, col_out[4]};
    assign dct_pos0   = {1'b0, send_step, send_column[2:0]};
    assign dct_pos1   = {1'b1, send_step, send_column[2:0]};
    assign dct_block  = {send_column[5:4], send_column[3]};
    assign dct_mb_end = send_active & (send_step == 2'd3) & (send_column == 6'd63);

    // Clock request and idle
    wire busy = mul_active | out_load | write_active | read_active | pair_valid | fly_valid | coef_load | send_active;

    assign clk_req = px_valid | busy;
    assign idle    = ~busy;

    // Check only after a core reset has been seen, so that a random start stays quiet
    reg checking;

    initial checking = 1'b0;

    always @(posedge clk) begin
        if (rst === 1'b1)
            checking <= 1'b1;
    end

    // Count the beats of the macroblock for the check alone
    reg [7:0] check_beat;

    always @(posedge clk) begin
        if (rst === 1'b1)
            check_beat <= 8'd0;
        else if (px_valid === 1'b1)
            check_beat <= (px_mb_start ? 8'd0 : check_beat) + 8'd1;
    end

    // Check the macroblock framing and the read schedule
    always @(posedge clk) begin
        if (checking && rst === 1'b0) begin
            if (px_valid)
                assert (px_mb_end == ((px_mb_start ? 8'd0 : check_beat) == 8'd255));
            if (strip_done)
                assert (!read_active || read_count == 6'd63);
        end
    end

endmodule
