// Idle channel with both clocks running

`timescale 1ns/1ps

module power_idle_tb;

    localparam real HCLK_PERIOD_NS    = 13.333;
    localparam real HCLK_PHASE_NS     = 2.917;
    localparam int  RESET_HCLK_CYCLES = 8;

    real period_ns = 8.695;

    logic clk  = 1'b0;
    logic hclk = 1'b0;

    // Clocks with the edges of the main testbench
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.695;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #(HCLK_PHASE_NS);
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD_NS / 2.0);
            hclk = 1'b0;
            #(HCLK_PERIOD_NS / 2.0);
        end
    end

    // Device under test, every input but the clocks and resets held low
    logic        rst_n   = 1'b0;
    logic        hresetn = 1'b0;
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
        .bs_tready    (1'b1),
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

    int failures = 0;

    // Window over clk cycles, counted from the first rising edge
    power_window u_power_window (.clk(clk), .take(1'b1), .failures(failures));

    // Both resets at their minimum length from the start, as in the main testbench
    initial begin
        #(RESET_HCLK_CYCLES * HCLK_PERIOD_NS);
        rst_n = 1'b1;
        hresetn = 1'b1;
        $display("idle: resets released at %0.3f ns, no traffic from here on", $realtime);
    end

    // Check at every falling edge after the reset that the channel stays idle with known outputs
    initial begin
        logic [14:0] controls;
        wait (rst_n === 1'b1);
        repeat (16) @(posedge clk);
        forever begin
            @(negedge clk);
            controls = {pix_tready, bs_tvalid, bs_tlast, ahb_readyout, ahb_resp, bist_done, bist_fail, scan_out};
            if ($isunknown(controls) || bs_tvalid !== 1'b0 || ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("[%0t] idle: FAIL pix_tready %b bs_tvalid %b ahb_readyout %b ahb_resp %b", $time,
                             pix_tready, bs_tvalid, ahb_readyout, ahb_resp);
            end
        end
    end

endmodule
