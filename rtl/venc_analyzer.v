// First-pass macroblock analyzer

module venc_analyzer #(
    parameter TRIAL_SCALES = 1
) (
    input                            clk,
    input                            rst,
    output                           clk_req,

    input                            dct_valid,
    input      [15:0]                dct_coef0,
    input      [15:0]                dct_coef1,
    input      [5:0]                 dct_pos0,
    input      [5:0]                 dct_pos1,
    input      [2:0]                 dct_block,
    input                            dct_mb_end,

    input                            fill_half,
    input      [3:0]                 fill_slot,
    output reg                       record_done,

    input                            qt_write_seen,
    input      [7:0]                 qt_addr,
    input      [31:0]                qt_wdata,

    input                            rec_half,
    input      [3:0]                 rec_mb,
    output     [17:0]                rec_act,
    output     [21:0]                rec_act_sum,
    output     [TRIAL_SCALES*20-1:0] rec_est_sum
);

    localparam TRIALS = TRIAL_SCALES;

    // Trial scale index of trial t
    function [2:0] trial_index;
        input integer t;
        begin
            if (TRIALS == 1)
                trial_index = 3'd3;
            else if (TRIALS == 2)
                trial_index = (t == 0) ? 3'd1 : 3'd4;
            else
                trial_index = (t == 0) ? 3'd1 : (t == 1) ? 3'd3 : 3'd5;
        end
    endfunction

    // Zigzag group of a raster position
    function [3:0] zigzag_group;
        input [5:0] pos;
        begin
            case (pos)
                6'd0: zigzag_group = 4'd0;
                6'd1: zigzag_group = 4'd0;
                6'd2: zigzag_group = 4'd1;
                6'd3: zigzag_group = 4'd1;
                6'd4: zigzag_group = 4'd3;
                6'd5: zigzag_group = 4'd3;
                6'd6: zigzag_group = 4'd6;
                6'd7: zigzag_group = 4'd7;
                6'd8: zigzag_group = 4'd0;
                6'd9: zigzag_group = 4'd1;
                6'd10: zigzag_group = 4'd1;
                6'd11: zigzag_group = 4'd3;
                6'd12: zigzag_group = 4'd4;
                6'd13: zigzag_group = 4'd6;
                6'd14: zigzag_group = 4'd7;
                6'd15: zigzag_group = 4'd10;
                6'd16: zigzag_group = 4'd0;
                6'd17: zigzag_group = 4'd2;
                6'd18: zigzag_group = 4'd3;
                6'd19: zigzag_group = 4'd4;
                6'd20: zigzag_group = 4'd6;
                6'd21: zigzag_group = 4'd7;
                6'd22: zigzag_group = 4'd10;
                6'd23: zigzag_group = 4'd10;
                6'd24: zigzag_group = 4'd2;
                6'd25: zigzag_group = 4'd2;
                6'd26: zigzag_group = 4'd4;
                6'd27: zigzag_group = 4'd6;
                6'd28: zigzag_group = 4'd7;
                6'd29: zigzag_group = 4'd10;
                6'd30: zigzag_group = 4'd11;
                6'd31: zigzag_group = 4'd13;
                6'd32: zigzag_group = 4'd2;
                6'd33: zigzag_group = 4'd4;
                6'd34: zigzag_group = 4'd5;
                6'd35: zigzag_group = 4'd8;
                6'd36: zigzag_group = 4'd9;
                6'd37: zigzag_group = 4'd11;
                6'd38: zigzag_group = 4'd13;
                6'd39: zigzag_group = 4'd13;
                6'd40: zigzag_group = 4'd5;
                6'd41: zigzag_group = 4'd5;
                6'd42: zigzag_group = 4'd8;
                6'd43: zigzag_group = 4'd9;
                6'd44: zigzag_group = 4'd11;
                6'd45: zigzag_group = 4'd12;
                6'd46: zigzag_group = 4'd13;
                6'd47: zigzag_group = 4'd15;
                6'd48: zigzag_group = 4'd5;
                6'd49: zigzag_group = 4'd8;
                6'd50: zigzag_group = 4'd9;
                6'd51: zigzag_group = 4'd11;
                6'd52: zigzag_group = 4'd12;
                6'd53: zigzag_group = 4'd14;
                6'd54: zigzag_group = 4'd14;
                6'd55: zigzag_group = 4'd15;
                6'd56: zigzag_group = 4'd8;
                6'd57: zigzag_group = 4'd9;
                6'd58: zigzag_group = 4'd12;
                6'd59: zigzag_group = 4'd12;
                6'd60: zigzag_group = 4'd14;
                6'd61: zigzag_group = 4'd14;
                6'd62: zigzag_group = 4'd15;
                default: zigzag_group = 4'd15;
            endcase
        end
    endfunction

    // Code length of a trial level
    function [4:0] level_length;
        input [11:0] level;
        begin
            if (level > 12'd12)
                level_length = 5'd24;
            else if (level[3])
                level_length = 5'd9;
            else if (level[2])
                level_length = 5'd7;
            else if (level[1])
                level_length = 5'd5;
            else if (level[0])
                level_length = 5'd3;
            else
                level_length = 5'd0;
        end
    endfunction

    // Lane 0 carries rows 0 to 3 of a block and lane 1 rows 4 to 7, so each
    // lane reaches ten of the sixteen groups of a class.
    wire [4:0] entry0 = {dct_block[2], zigzag_group({1'b0, dct_pos0[4:0]})};
    wire [4:0] entry1 = {dct_block[2], zigzag_group({1'b1, dct_pos1[4:0]})};

    wire [7:0] factor0 [0:TRIALS-1];
    wire [7:0] factor1 [0:TRIALS-1];

    // Copy byte 0 of the quantizer-table words of the trial scales, and read
    // the factors of both lanes. The copy is not reset, so it survives a core
    // reset as the table does. Every bit holds through one kit multiplexer,
    // which synthesis would otherwise build from two cells.
    genvar g;
    genvar entry;
    genvar b;
    generate
        for (g = 0; g < TRIALS; g = g + 1) begin : g_copy
            wire [7:0] copy [0:31];

            for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
                wire       write = qt_write_seen & (qt_addr == 32 * trial_index(g) + entry);
                reg  [7:0] factor;
                wire [7:0] next;

                for (b = 0; b < 8; b = b + 1) begin : g_bit
                    sg13g2_mux2_1 u_hold (
                        .A0 (factor[b]),
                        .A1 (qt_wdata[b]),
                        .S  (write),
                        .X  (next[b])
                    );
                end

                always @(posedge clk)
                    factor <= next;

                assign copy[entry] = factor;
            end

            assign factor0[g] = copy[entry0];
            assign factor1[g] = copy[entry1];
        end
    endgenerate

    integer t;

    // Stage 1: magnitudes and factors.
    // Coefficients lie in -4095 to 4095, so a magnitude fits 12 bits.
    wire [15:0] neg_coef0 = -dct_coef0;
    wire [15:0] neg_coef1 = -dct_coef1;

    reg        s1_valid;
    reg        s1_end;
    reg        s1_first;
    reg [11:0] s1_mag0;
    reg [11:0] s1_mag1;
    reg        s1_ac0;
    reg [7:0]  s1_factor0 [0:TRIALS-1];
    reg [7:0]  s1_factor1 [0:TRIALS-1];

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s1_end   <= 1'b0;
        end else begin
            s1_valid <= dct_valid;
            s1_end   <= dct_valid & dct_mb_end;
        end
    end

    always @(posedge clk) begin
        s1_first <= (dct_block == 3'd0) & (dct_pos0 == 6'd0);
        s1_mag0  <= dct_coef0[15] ? neg_coef0[11:0] : dct_coef0[11:0];
        s1_mag1  <= dct_coef1[15] ? neg_coef1[11:0] : dct_coef1[11:0];
        s1_ac0   <= (dct_pos0 != 6'd0);
        for (t = 0; t < TRIALS; t = t + 1) begin
            s1_factor0[t] <= factor0[t];
            s1_factor1[t] <= factor1[t];
        end
    end

    // Keep the window slot of the macroblock for its record
    reg       end_half;
    reg [3:0] end_slot;

    always @(posedge clk) begin
        if (dct_valid & dct_mb_end) begin
            end_half <= fill_half;
            end_slot <= fill_slot;
        end
    end

    // Stage 2: activity of the pair and code lengths of its trial levels
    reg             s2_valid;
    reg             s2_end;
    reg             s2_first;
    reg [12:0]      s2_act;
    reg [5:0]       s2_length [0:TRIALS-1];

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_end   <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_end   <= s1_end;
        end
    end

    always @(posedge clk) begin
        s2_first <= s1_first;
        s2_act   <= {1'b0, s1_ac0 ? s1_mag0 : 12'd0} + {1'b0, s1_mag1};
    end

    generate
        for (g = 0; g < TRIALS; g = g + 1) begin : g_length
            wire [19:0] product0 = s1_mag0 * s1_factor0[g] + 20'd128;
            wire [19:0] product1 = s1_mag1 * s1_factor1[g] + 20'd128;

            always @(posedge clk)
                s2_length[g] <= {1'b0, level_length(product0[19:8])} + {1'b0, level_length(product1[19:8])};
        end
    endgenerate

    // Stage 3: accumulate the macroblock.
    // An estimate is at most 35 + 512 x 24 = 12,323, so it fits 14 bits. The activity is at most 260,406,
    // so it fits 18 bits and the sum never wraps.
    reg [17:0] act_acc;
    reg [13:0] est_acc [0:TRIALS-1];
    reg        s3_end;

    always @(posedge clk) begin
        if (rst)
            s3_end <= 1'b0;
        else
            s3_end <= s2_end;
    end

    always @(posedge clk) begin
        if (s2_valid) begin
            act_acc <= (s2_first ? 18'd0 : act_acc) + {5'd0, s2_act};
            for (t = 0; t < TRIALS; t = t + 1)
                est_acc[t] <= (s2_first ? 14'd35 : est_acc[t]) + {8'd0, s2_length[t]};
        end
    end

    // Stage 4: write the activity record and the window sums.
    // Sixteen estimates fit 18 bits and sixteen activities 22 bits.
    reg [21:0] act_sum [0:1];
    reg [17:0] est_sum [0:TRIALS*2-1];

    always @(posedge clk) begin
        if (rst)
            record_done <= 1'b0;
        else
            record_done <= s3_end;
    end

    always @(posedge clk) begin
        if (s3_end) begin
            act_sum[end_half] <= (end_slot == 4'd0) ? {4'd0, act_acc} : act_sum[end_half] + {4'd0, act_acc};
            for (t = 0; t < TRIALS; t = t + 1)
                est_sum[t*2 + end_half] <= (end_slot == 4'd0) ? {4'd0, est_acc[t]} :
                                           est_sum[t*2 + end_half] + {4'd0, est_acc[t]};
        end
    end

    // Keep the activity records, one kit multiplexer holding each bit. One bank serves both halves, because the
    // rate controller reads a window's records within 80 cycles after it takes the window, and the next
    // window's first record comes at least a macroblock later, since that window fills the half that the
    // second pass frees only after the take.
    wire [17:0] act_record [0:15];

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_record
            wire        write = s3_end & (end_slot == entry);
            reg  [17:0] activity;
            wire [17:0] next;

            for (b = 0; b < 18; b = b + 1) begin : g_bit
                sg13g2_mux2_1 u_hold (
                    .A0 (activity[b]),
                    .A1 (act_acc[b]),
                    .S  (write),
                    .X  (next[b])
                );
            end

            always @(posedge clk)
                activity <= next;

            assign act_record[entry] = activity;
        end
    endgenerate

    // Read port for the rate controller
    assign rec_act     = act_record[rec_mb];
    assign rec_act_sum = act_sum[rec_half];

    generate
        for (g = 0; g < TRIALS; g = g + 1) begin : g_read
            assign rec_est_sum[20*g +: 20] = {2'd0, est_sum[g*2 + rec_half]};
        end
    endgenerate

    // Clock request
    assign clk_req = dct_valid | s1_valid | s2_valid | s3_end | record_done | qt_write_seen;

    // Check only after a core reset has been seen, so that a random start stays quiet
    reg checking;

    initial checking = 1'b0;

    always @(posedge clk) begin
        if (rst === 1'b1)
            checking <= 1'b1;
    end

    // Check the lanes of the DCT
    always @(posedge clk) begin
        if (checking && rst === 1'b0 && dct_valid === 1'b1)
            assert (dct_pos0[5] == 1'b0 && dct_pos1[5] == 1'b1)
                else $error("%m: lane 0 must carry rows 0 to 3 and lane 1 rows 4 to 7");
    end

endmodule
