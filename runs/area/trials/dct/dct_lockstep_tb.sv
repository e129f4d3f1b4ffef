// DCT trial against today's DCT, cycle by cycle

`timescale 1ns/1ps

module dct_lockstep_tb;

    localparam int MACROBLOCKS_DEFAULT = 400;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg        rst;
    reg        gate_open;
    reg        px_valid;
    reg  [9:0] px_sample0;
    reg  [9:0] px_sample1;
    reg        px_mb_start;
    reg        px_mb_end;

    wire        ref_req, dut_req;
    wire        ref_valid, dut_valid;
    wire [15:0] ref_coef0, dut_coef0, ref_coef1, dut_coef1;
    wire [5:0]  ref_pos0, dut_pos0, ref_pos1, dut_pos1;
    wire [2:0]  ref_block, dut_block;
    wire        ref_mb_end, dut_mb_end;
    wire        ref_idle, dut_idle;

    // Gate each unit's clock by its own request, as the channel does, and open both in reset
    reg ref_enable, dut_enable;
    always @(*) if (!clk) ref_enable = ref_req | gate_open | rst;
    always @(*) if (!clk) dut_enable = dut_req | gate_open | rst;
    wire ref_clk = clk & ref_enable;
    wire dut_clk = clk & dut_enable;

    venc_dct_ref u_ref (
        .clk(ref_clk), .rst(rst), .clk_req(ref_req),
        .px_valid(px_valid), .px_sample0(px_sample0), .px_sample1(px_sample1),
        .px_mb_start(px_mb_start), .px_mb_end(px_mb_end),
        .dct_valid(ref_valid), .dct_coef0(ref_coef0), .dct_coef1(ref_coef1),
        .dct_pos0(ref_pos0), .dct_pos1(ref_pos1), .dct_block(ref_block),
        .dct_mb_end(ref_mb_end), .idle(ref_idle)
    );

    venc_dct u_dut (
        .clk(dut_clk), .rst(rst), .clk_req(dut_req),
`ifdef TRIAL_TEST_ENABLE
        .test_enable(1'b0),
`endif
`ifdef TRIAL_BIST
        .bist_en(1'b0), .bist_write(1'b0), .bist_read(1'b0), .bist_addr(6'd0), .bist_pattern(14'd0), .bist_dout(),
`endif
        .px_valid(px_valid), .px_sample0(px_sample0), .px_sample1(px_sample1),
        .px_mb_start(px_mb_start), .px_mb_end(px_mb_end),
        .dct_valid(dut_valid), .dct_coef0(dut_coef0), .dct_coef1(dut_coef1),
        .dct_pos0(dut_pos0), .dct_pos1(dut_pos1), .dct_block(dut_block),
        .dct_mb_end(dut_mb_end), .idle(dut_idle)
    );

    // DCT matrix of the specification
    int a_matrix [8][8] = '{
        '{1448,  1448,  1448,  1448,  1448,  1448,  1448,  1448},
        '{2009,  1703,  1138,   400,  -400, -1138, -1703, -2009},
        '{1892,   784,  -784, -1892, -1892,  -784,   784,  1892},
        '{1703,  -400, -2009, -1138,  1138,  2009,   400, -1703},
        '{1448, -1448, -1448,  1448,  1448, -1448, -1448,  1448},
        '{1138, -2009,   400,  1703, -1703,  -400,  2009, -1138},
        '{ 784, -1892,  1892,  -784,  -784,  1892, -1892,   784},
        '{ 400, -1138,  1703, -2009,  2009, -1703,  1138,  -400}};

    // Samples of each macroblock sent, and its coefficients by the formula
    typedef int block_t [8][64];
    int sent [8][8][8];
    block_t expected [$];

    function automatic int shift_floor(longint value, int bits);
        return int'(value >>> bits);
    endfunction

    function automatic void close_macroblock();
        block_t coef;
        for (int b = 0; b < 8; b++) begin
            int row [8][8];
            for (int m = 0; m < 8; m++)
                for (int k = 0; k < 8; k++) begin
                    longint sum = 512;
                    for (int n = 0; n < 8; n++)
                        sum += a_matrix[k][n] * (sent[b][m][n] - 512);
                    row[m][k] = shift_floor(sum, 10);
                end
            for (int u = 0; u < 8; u++)
                for (int v = 0; v < 8; v++) begin
                    longint sum = 8192;
                    for (int m = 0; m < 8; m++)
                        sum += a_matrix[v][m] * row[m][u];
                    coef[b][8 * v + u] = shift_floor(sum, 14);
                end
        end
        expected.push_back(coef);
    endfunction

    // Place one beat's two samples in their block
    function automatic void record_beat(int beat, int s0, int s1);
        int row, column, block;
        if (beat < 128) begin
            row = beat / 8;
            column = (beat % 8) * 2;
            block = (row / 8) * 2 + column / 8;
        end else begin
            row = ((beat - 128) % 64) / 4;
            column = (beat % 4) * 2;
            block = 4 + ((beat - 128) / 64) * 2 + row / 8;
        end
        sent[block][row % 8][column % 8] = s0;
        sent[block][row % 8][column % 8 + 1] = s1;
    endfunction

    // Stimulus
    int seed;
    int macroblocks;
    int pattern;
    int rate;
    int beat;
    longint compared_cycles = 0;
    longint compared_coefs = 0;
    longint formula_coefs = 0;
    int failures = 0;
    bit compare_on = 0;
    bit strict = 0;

    function automatic int pick_sample(int b, int r, int c);
        case (pattern)
            0: return $urandom_range(0, 1023);
            1: return ($urandom_range(0, 1) ? 1023 : 0);
            2: return (a_matrix[$urandom_range(1, 7)][c] > 0) ? 1023 : 0;
            3: return ((r + c) % 2) ? 1023 : 0;
            4: return (a_matrix[1][c] * a_matrix[1][r] > 0) ? 1023 : 0;
            5: return 512 + $urandom_range(0, 8) - 4;
            6: return (a_matrix[7][c] * a_matrix[7][r] > 0) ? 0 : 1023;
            default: return $urandom_range(0, 1) ? $urandom_range(1000, 1023) : $urandom_range(0, 23);
        endcase
    endfunction

    task automatic idle_cycles(int count);
        repeat (count) begin
            @(negedge clk);
            px_valid = 0;
            px_mb_start = 0;
            px_mb_end = 0;
        end
    endtask

    task automatic send_macroblock();
        pattern = $urandom_range(0, 7);
        rate = $urandom_range(0, 3);
        for (beat = 0; beat < 256; beat++) begin
            int s0, s1, r, c;
            // Rate 0 is full rate; the others leave gaps of varying length
            if (rate != 0)
                while ($urandom_range(0, 3 * rate) > 2) idle_cycles(1);
            @(negedge clk);
            r = (beat < 128) ? beat / 8 : ((beat - 128) % 64) / 4;
            c = (beat < 128) ? (beat % 8) * 2 % 8 : (beat % 4) * 2;
            s0 = pick_sample(0, r % 8, c);
            s1 = pick_sample(0, r % 8, c + 1);
            px_valid = 1;
            px_sample0 = s0[9:0];
            px_sample1 = s1[9:0];
            px_mb_start = (beat == 0);
            px_mb_end = (beat == 255);
            record_beat(beat, s0, s1);
        end
        close_macroblock();
        @(negedge clk);
        px_valid = 0;
        px_mb_start = 0;
        px_mb_end = 0;
    endtask

    // Compare every output in every cycle once both units have been reset
    int out_block_seen [8];
    block_t got;
    always @(posedge clk) begin
        if (compare_on) begin
            compared_cycles++;
            if (ref_req !== dut_req || ref_idle !== dut_idle || ref_valid !== dut_valid ||
                ((ref_valid || strict) && (ref_coef0 !== dut_coef0 || ref_coef1 !== dut_coef1 || ref_pos0 !== dut_pos0 ||
                               ref_pos1 !== dut_pos1 || ref_block !== dut_block || ref_mb_end !== dut_mb_end))) begin
                failures++;
                if (failures <= 10)
                    $display("MISMATCH at %0t: ref req %b idle %b valid %b %h %h %h %h %0d %b, trial req %b idle %b valid %b %h %h %h %h %0d %b",
                             $time, ref_req, ref_idle, ref_valid, ref_coef0, ref_coef1, ref_pos0, ref_pos1, ref_block, ref_mb_end,
                             dut_req, dut_idle, dut_valid, dut_coef0, dut_coef1, dut_pos0, dut_pos1, dut_block, dut_mb_end);
            end
            if (ref_valid) begin
                compared_coefs += 2;
                got[ref_block][ref_pos0] = $signed(ref_coef0);
                got[ref_block][ref_pos1] = $signed(ref_coef1);
                if (ref_mb_end) begin
                    if (expected.size() == 0) begin
                        failures++;
                        $display("FORMULA: a macroblock came out that was never sent");
                    end else begin
                        block_t want = expected.pop_front();
                        for (int b = 0; b < 8; b++)
                            for (int p = 0; p < 64; p++) begin
                                formula_coefs++;
                                if (got[b][p] != want[b][p]) begin
                                    failures++;
                                    if (failures <= 10)
                                        $display("FORMULA: block %0d position %0d gave %0d, the formula %0d", b, p, got[b][p], want[b][p]);
                                end
                            end
                    end
                end
            end
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("macroblocks=%d", macroblocks)) macroblocks = MACROBLOCKS_DEFAULT;
        // Compare the coefficient outputs in every cycle, not only under dct_valid
        strict = $test$plusargs("strict");
        void'($urandom(seed));
        $display("lockstep: seed %0d, %0d macroblocks", seed, macroblocks);
        rst = 1;
        gate_open = 1;
        px_valid = 0;
        px_mb_start = 0;
        px_mb_end = 0;
        px_sample0 = 0;
        px_sample1 = 0;
        repeat (4) @(negedge clk);
        rst = 0;
        compare_on = 1;
        for (int n = 0; n < macroblocks; n++) begin
            gate_open = ($urandom_range(0, 3) == 0);
            send_macroblock();
            // Leave the units idle now and then, and reset one in twenty between macroblocks
            if ($urandom_range(0, 4) == 0)
                idle_cycles($urandom_range(1, 600));
            if ($urandom_range(0, 19) == 0) begin
                idle_cycles($urandom_range(0, 300));
                @(negedge clk);
                rst = 1;
                @(negedge clk);
                rst = 0;
                expected.delete();
            end
            if (n % 100 == 99)
                $display("lockstep: %0d macroblocks sent, %0d coefficients compared, %0d failures", n + 1, compared_coefs, failures);
        end
        idle_cycles(800);
        $display("lockstep: %0d cycles and %0d coefficients compared, %0d checked against the formula, %0d left over",
                 compared_cycles, compared_coefs, formula_coefs, expected.size());
        if (expected.size() != 0) failures++;
        if (failures == 0 && compared_coefs > 0)
            $display("LOCKSTEP PASS");
        else
            $display("LOCKSTEP FAIL (%0d failures)", failures);
        $finish;
    end

endmodule
