// Reset synchronizer

module venc_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst
);

    reg first;
    reg second;
    wire chosen_n;

    always @(posedge clk) begin
        first <= rst_n_in;
        second <= first;
    end

    // Let the reset pin act directly in test, so that shifting the synchronizer never resets the core
    // Select with one kit mux, so that test_mode held low cuts every path from the pin past the synchronizer.
    sg13g2_mux2_1 u_test_mux (
        .A0 (second),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (chosen_n)
    );

    assign rst = ~chosen_n;

endmodule
