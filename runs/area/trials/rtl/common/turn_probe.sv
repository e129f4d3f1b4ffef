// Longest window turnaround of a run, from the channel's own turnaround counter

module turn_probe (
    input       clk,
    input       start,
    input       open,
    input [5:0] cycles
);

    integer longest = 0;
    integer count = 0;

    always @(posedge clk) begin
        if (start && open) begin
            count <= count + 1;
            if (cycles + 1 > longest)
                longest <= cycles + 1;
        end
    end

    // Report beside the trace, since the bench's last line must stay its verdict
    final begin
        string path;
        integer fd;
        if (!$value$plusargs("trace=%s", path))
            path = "port_trace.txt";
        fd = $fopen({path, ".turn"}, "w");
        $fdisplay(fd, "turnaround: %0d windows, longest %0d cycles", count, longest);
        $fclose(fd);
    end

endmodule

bind venc_tb turn_probe u_turn_probe (
    .clk    (dut.clk),
    .start  (dut.turn_start),
    .open   (dut.turn_open),
    .cycles (dut.turn_cycles)
);
