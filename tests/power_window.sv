// Power measurement window

`timescale 1ns/1ps

// The window opens at the clock edge that takes strobe number power_from of the run (counted from 0) and closes
// at the edge that takes number power_to. Activity is counted from half a nanosecond after the opening edge to
// half a nanosecond after the closing edge, so the closing edge's transitions count and the opening edge's do not.
module power_window (
    input     clk,
    input     take,
    input int failures
);

    localparam real SETTLE_NS = 0.5;

    longint from_count;
    longint to_count;
    real    expect_from_ns = -1.0;
    real    expect_to_ns   = -1.0;
    bit     stop;
    bit     enabled;

    longint  count      = 0;
    longint  cycles     = 0;
    longint  from_cycle = 0;
    realtime from_time  = 0.0;
    realtime to_time    = 0.0;
    int      errors     = 0;

    // Report a fault with $display as well, so that the log shows it under every simulator
    task automatic fault(input string message);
        errors = errors + 1;
        $display("power window: FAIL %s", message);
        $error("%s", message);
    endtask

    // Compare an edge with the time of the run that set the window
    task automatic check_time(input string what, input real expected, input realtime seen);
        if (expected >= 0.0 && (seen - expected > 0.0005 || expected - seen > 0.0005))
            fault($sformatf("window %s at %0.3f ns, expected at %0.3f ns", what, seen, expected));
    endtask

    task automatic watch();
        bit taken;
        enabled = $value$plusargs("power_from=%d", from_count);
        if (!enabled)
            return;
        if (!$value$plusargs("power_to=%d", to_count) || to_count <= from_count) begin
            fault("power_to missing or not after power_from");
            return;
        end
        void'($value$plusargs("power_from_ns=%f", expect_from_ns));
        void'($value$plusargs("power_to_ns=%f", expect_to_ns));
        stop = $test$plusargs("power_stop");
        $display("power window: strobes %0d to %0d", from_count, to_count);

        // Sample the strobe at the falling edge, as the testbench does, and act at the rising edge that takes it
        forever begin
            @(negedge clk);
            taken = take === 1'b1;
            @(posedge clk);
            cycles = cycles + 1;
            if (!taken)
                continue;
            if (count == from_count) begin
                from_time = $realtime;
                from_cycle = cycles;
                $display("power window: opens at %0.3f ns", from_time);
                check_time("opens", expect_from_ns, from_time);
            end
            if (count == to_count) begin
                to_time = $realtime;
                $display("power window: closes at %0.3f ns, %0.3f ns long", to_time, to_time - from_time);
                check_time("closes", expect_to_ns, to_time);
                if (failures != 0)
                    fault($sformatf("%0d testbench failures before the window closed", failures));
                $display("FIGURE power_from_ns %0.3f", from_time);
                $display("FIGURE power_to_ns %0.3f", to_time);
                $display("FIGURE power_activity_from_ns %0.3f", from_time + SETTLE_NS);
                $display("FIGURE power_activity_to_ns %0.3f", to_time + SETTLE_NS);
                $display("FIGURE power_window_cycles %0d", cycles - from_cycle);
                $display("FIGURE power_run_cycles %0d", cycles);
                if (stop) begin
                    #(SETTLE_NS);
                    if (errors == 0)
                        $display("POWER WINDOW PASS");
                    else
                        $display("POWER WINDOW FAIL");
                    $finish;
                end
            end
            count = count + 1;
        end
    endtask

    initial
        watch();

    // A run that ends before the window closes has no window
    final
        if (enabled && to_time == 0.0)
            $display("power window: FAIL the run ended after %0d strobes, before strobe %0d", count, to_count);

endmodule
