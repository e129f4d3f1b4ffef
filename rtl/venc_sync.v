// Two-flop synchronizer

module venc_sync (
    input  clk,
    input  d,
    output q
);

    reg first;
    reg second;

    always @(posedge clk) begin
        first <= d;
        second <= first;
    end

    assign q = second;

endmodule
