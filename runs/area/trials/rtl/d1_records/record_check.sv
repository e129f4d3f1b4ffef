// Check that every activity record the rate controller reads is the one its window wrote

module record_check (
    input        clk,
    input        rst,
    input        write,
    input        write_half,
    input [3:0]  write_slot,
    input [17:0] write_value,
    input        read,
    input        read_half,
    input [3:0]  read_mb,
    input [17:0] read_value
);

    reg [17:0] shadow [0:31];
    integer    reads = 0;

    // Keep both halves of the records as the released analyzer does
    always @(posedge clk) begin
        if (write)
            shadow[{write_half, write_slot}] <= write_value;
    end

    // Compare each read with the record of its own window
    always @(posedge clk) begin
        if (!rst && read) begin
            reads <= reads + 1;
            assert (read_value === shadow[{read_half, read_mb}])
                else $error("record_check: half %0d slot %0d read %0d, written %0d", read_half, read_mb,
                            read_value, shadow[{read_half, read_mb}]);
        end
    end

    // Report the count beside the trace, since the bench's last line must stay its verdict
    final begin
        string path;
        integer fd;
        if (!$value$plusargs("trace=%s", path))
            path = "port_trace.txt";
        fd = $fopen({path, ".records"}, "w");
        $fdisplay(fd, "record_check: %0d record reads compared", reads);
        $fclose(fd);
    end

endmodule

bind venc_tb record_check u_record_check (
    .clk         (dut.clk),
    .rst         (dut.core_rst),
    .write       (dut.u_analyzer.s3_end),
    .write_half  (dut.u_analyzer.end_half),
    .write_slot  (dut.u_analyzer.end_slot),
    .write_value (dut.u_analyzer.act_acc),
    .read        (dut.u_rate_ctrl.act_read),
    .read_half   (dut.u_rate_ctrl.rec_half),
    .read_mb     (dut.u_rate_ctrl.rec_mb),
    .read_value  (dut.rec_act)
);
