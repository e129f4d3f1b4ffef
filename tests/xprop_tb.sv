// Four-state reset test of the netlist

`timescale 1ns/1ps

module xprop_tb;

    localparam real CLK_PERIOD_NS  = 8.695;
    localparam real HCLK_PERIOD_NS = 13.333;
    localparam real HCLK_PHASE_NS  = 2.917;
    localparam real DRIVE_DELAY_NS = 1.0;
    localparam int  CHECK_CYCLES   = 64;

    logic clk  = 1'b0;
    logic hclk = 1'b0;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #(HCLK_PHASE_NS);
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD_NS / 2.0);
            hclk = 1'b0;
            #(HCLK_PERIOD_NS / 2.0);
        end
    end

    // Device under test, every other input held low
    logic        rst_n   = 1'b1;
    logic        hresetn = 1'b1;
    wire         pix_tready;
    wire  [63:0] bs_tdata;
    wire         bs_tvalid;
    wire         bs_tlast;
    wire         ahb_readyout;
    wire         ahb_resp;
    wire  [31:0] ahb_rdata;
    wire  [7:0]  scan_out;
    wire         bist_done;
    wire         bist_fail;

    venc dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .hclk         (hclk),
        .hresetn      (hresetn),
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
        .ahb_ready    (ahb_readyout),
        .ahb_readyout (ahb_readyout),
        .ahb_resp     (ahb_resp),
        .ahb_rdata    (ahb_rdata),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'h0),
        .scan_out     (scan_out),
        .bist_mode    (1'b0),
        .bist_start   (1'b0),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail)
    );

    // Force and release the enable of every clock-gate cell, listed from the netlist
    `include "xprop_gates.svh"

    int failures = 0;

    task automatic check_outputs(input string when);
        logic [14:0] controls;
        controls = {pix_tready, bs_tvalid, bs_tlast, ahb_readyout, ahb_resp, bist_done, bist_fail, scan_out};
        if ($isunknown(controls)) begin
            failures = failures + 1;
            if (failures <= 10)
                $display("[%0t] %s: pix_tready %b bs_tvalid %b bs_tlast %b ahb_readyout %b ahb_resp %b bist_done %b bist_fail %b scan_out %b",
                         $time, when, pix_tready, bs_tvalid, bs_tlast, ahb_readyout, ahb_resp, bist_done, bist_fail,
                         scan_out);
        end
    endtask

    initial begin
        int reset_cycles;
        bit skip_reset;

        if (!$value$plusargs("reset_hclk_cycles=%d", reset_cycles))
            reset_cycles = 8;
        skip_reset = $test$plusargs("skip_reset");

        // Start with every gate latched closed while clk is low, and let go once clk has risen
        close_gates();
        $display("xprop: %0d clock gates closed, every flop unknown", GATE_CELLS);
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        release_gates();

        // Hold both resets low together for the given number of hclk cycles
        if (skip_reset) begin
            $display("xprop: no reset applied");
        end else begin
            @(posedge hclk);
            #(DRIVE_DELAY_NS);
            rst_n = 1'b0;
            hresetn = 1'b0;
            repeat (reset_cycles) @(posedge hclk);
            #(DRIVE_DELAY_NS);
            rst_n = 1'b1;
            hresetn = 1'b1;
            $display("xprop: both resets low for %0d hclk cycles, released at %0t", reset_cycles, $time);
        end

        // Watch the control outputs on both clocks after the reset
        fork
            repeat (CHECK_CYCLES) begin
                @(negedge clk);
                check_outputs("clk");
            end
            repeat (CHECK_CYCLES) begin
                @(negedge hclk);
                check_outputs("hclk");
            end
        join
        $display("xprop: outputs checked for %0d cycles of each clock, %0d with an unknown control output",
                 CHECK_CYCLES, failures);

        if (failures == 0) begin
            $display("XPROP PASS");
            $finish;
        end else begin
            $display("XPROP FAIL");
            $fatal(1, "control outputs unknown after reset");
        end
    end

endmodule
