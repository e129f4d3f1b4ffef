// Scan-shift test of the placed netlist

`timescale 1ns/1ps

module scan_tb;

    localparam real PERIOD_NS = 40.0;
    localparam int  MARK_FIRST = 16;
    localparam int  MARK_STEP  = 12;
    localparam int  MARK_BITS  = 8;
    localparam int  TAIL       = 64;

    // Chain lengths, flops and lockup latches, listed from the chain file
    `include "scan_chains.svh"

    // One tester clock drives both clock pins, so they share every edge
    logic tester_clk = 1'b0;

    always #(PERIOD_NS / 2.0) tester_clk = ~tester_clk;

    logic [7:0] scan_in   = 8'h0;
    logic       scan_en   = 1'b1;
    wire  [7:0] scan_out;
    wire        pix_tready;
    wire  [63:0] bs_tdata;
    wire        bs_tvalid;
    wire        bs_tlast;
    wire        ahb_readyout;
    wire        ahb_resp;
    wire  [31:0] ahb_rdata;
    wire        bist_done;
    wire        bist_fail;

    venc dut (
        .clk          (tester_clk),
        .rst_n        (1'b1),
        .hclk         (tester_clk),
        .hresetn      (1'b1),
        .pix_tdata    (32'h0),
        .pix_tvalid   (1'b0),
        .pix_tready   (pix_tready),
        .pix_tlast    (1'b0),
        .pix_tuser    (1'b0),
        .bs_tdata     (bs_tdata),
        .bs_tvalid    (bs_tvalid),
        .bs_tready    (1'b0),
        .bs_tlast     (bs_tlast),
        .ahb_sel      (1'b0),
        .ahb_addr     (12'h0),
        .ahb_trans    (2'b00),
        .ahb_write    (1'b0),
        .ahb_size     (3'b010),
        .ahb_wdata    (32'h0),
        .ahb_ready    (1'b1),
        .ahb_readyout (ahb_readyout),
        .ahb_resp     (ahb_resp),
        .ahb_rdata    (ahb_rdata),
        .scan_en      (scan_en),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .bist_mode    (1'b0),
        .bist_start   (1'b0),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail)
    );

    // 0011 repeated, with a marker 11111000 at a cycle of its own for each chain
    function automatic logic pattern_bit(input int chain, input int cycle);
        int mark;
        mark = MARK_FIRST + MARK_STEP * chain;
        if (cycle >= mark && cycle < mark + MARK_BITS)
            return (cycle - mark) < 5;
        return (cycle % 4) >= 2;
    endfunction

    // Cycles from scan_in to scan_out. The chain file's length counts the flops, and a lockup latch adds
    // no cycle, since it only holds its flop's value across the low phase of the clock.
    function automatic int chain_delay(input int chain);
        return CHAIN_LENGTH[chain];
    endfunction

    int mismatches [0:CHAINS-1];
    int first_bad  [0:CHAINS-1];
    int marks_seen [0:CHAINS-1];

    initial begin
        int longest;
        int cycles;
        int delay;
        int failed;
        logic expected;

        longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (chain_delay(i) > longest)
                longest = chain_delay(i);
            mismatches[i] = 0;
            first_bad[i] = -1;
            marks_seen[i] = 0;
        end
        cycles = longest + MARK_FIRST + MARK_STEP * CHAINS + MARK_BITS + TAIL;
        $display("scan: %0d chains, the longest %0d cycles, shifting %0d cycles at %0.1f ns with test_mode and scan_en high",
                 CHAINS, longest, cycles, PERIOD_NS);

        // Drive and sample while the clock is low; the flops take scan_in at the next rising edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge tester_clk);
            for (int i = 0; i < CHAINS; i++) begin
                delay = chain_delay(i);
                if (cycle >= delay) begin
                    expected = pattern_bit(i, cycle - delay);
                    if (scan_out[i] !== expected) begin
                        mismatches[i] = mismatches[i] + 1;
                        if (first_bad[i] < 0)
                            first_bad[i] = cycle;
                    end
                    if (cycle - delay == MARK_FIRST + MARK_STEP * i && scan_out[i] === 1'b1)
                        marks_seen[i] = marks_seen[i] + 1;
                end
                scan_in[i] = pattern_bit(i, cycle);
            end
            if (cycle % 256 == 255)
                $display("scan: %0d cycles shifted", cycle + 1);
        end

        // Hold scan_out low once scan_en falls
        @(negedge tester_clk);
        scan_en = 1'b0;
        @(negedge tester_clk);
        failed = 0;
        if (scan_out !== 8'h00) begin
            $display("scan: scan_out %b with scan_en low", scan_out);
            failed = failed + 1;
        end

        for (int i = 0; i < CHAINS; i++) begin
            if (CHAIN_FLOPS[i] != CHAIN_LENGTH[i]) begin
                $display("scan: chain %0d has length %0d but lists %0d flops", i, CHAIN_LENGTH[i], CHAIN_FLOPS[i]);
                failed = failed + 1;
            end
            if (mismatches[i] == 0 && marks_seen[i] == 1) begin
                $display("scan: chain %0d, %0d flops and %0d lockup latches, pattern back after %0d cycles",
                         i, CHAIN_FLOPS[i], CHAIN_LOCKUPS[i], chain_delay(i));
            end else begin
                $display("scan: chain %0d, %0d flops and %0d lockup latches, %0d of %0d bits wrong after %0d cycles, the first at cycle %0d",
                         i, CHAIN_FLOPS[i], CHAIN_LOCKUPS[i], mismatches[i], cycles - chain_delay(i), chain_delay(i),
                         first_bad[i]);
                failed = failed + 1;
            end
        end

        if (failed == 0) begin
            $display("SCAN PASS");
            $finish;
        end else begin
            $display("SCAN FAIL");
            $fatal(1, "scan shift failed");
        end
    end

endmodule
