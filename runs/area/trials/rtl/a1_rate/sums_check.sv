// Check that the analyzer never writes the sums of the half that the rate controller holds

module sums_check (
    input clk,
    input rst,
    input write,
    input write_half,
    input holding,
    input held_half
);

    integer writes = 0;

    always @(posedge clk) begin
        if (!rst && write) begin
            writes <= writes + 1;
            assert (!(holding && write_half == held_half))
                else $error("sums_check: the analyzer writes the sums of held half %0d", held_half);
        end
    end

    // Report the count beside the trace, since the bench's last line must stay its verdict
    final begin
        string path;
        integer fd;
        if (!$value$plusargs("trace=%s", path))
            path = "port_trace.txt";
        fd = $fopen({path, ".sums"}, "w");
        $fdisplay(fd, "sums_check: %0d sum writes checked", writes);
        $fclose(fd);
    end

endmodule

bind venc_tb sums_check u_sums_check (
    .clk        (dut.clk),
    .rst        (dut.core_rst),
    .write      (dut.u_analyzer.s3_end),
    .write_half (dut.u_analyzer.end_half),
    .holding    (dut.u_rate_ctrl.holding),
    .held_half  (dut.u_rate_ctrl.rec_half)
);
