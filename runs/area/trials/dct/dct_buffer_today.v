// Transpose buffer of today's DCT, cut out for attribution

module dct_buffer_today (
    input             clk,
    input             write_active,
    input      [5:0]  bank0_write_addr,
    input      [5:0]  bank1_write_addr,
    input      [13:0] bank0_write_data,
    input      [13:0] bank1_write_data,
    input      [5:0]  bank0_read_addr,
    input      [5:0]  bank1_read_addr,
    output reg [13:0] pair_bank0,
    output reg [13:0] pair_bank1
);

    wire [13:0] bank0 [0:63];
    wire [13:0] bank1 [0:63];

    genvar slot;
    genvar b;
    generate
        for (slot = 0; slot < 64; slot = slot + 1) begin : g_slot
            wire        write0 = write_active & (bank0_write_addr == slot);
            wire        write1 = write_active & (bank1_write_addr == slot);
            reg  [13:0] word0;
            reg  [13:0] word1;
            wire [13:0] next0;
            wire [13:0] next1;

            for (b = 0; b < 14; b = b + 1) begin : g_bit
                sg13g2_mux2_1 u_hold0 (.A0(word0[b]), .A1(bank0_write_data[b]), .S(write0), .X(next0[b]));
                sg13g2_mux2_1 u_hold1 (.A0(word1[b]), .A1(bank1_write_data[b]), .S(write1), .X(next1[b]));
            end

            always @(posedge clk) begin
                word0 <= next0;
                word1 <= next1;
            end

            assign bank0[slot] = word0;
            assign bank1[slot] = word1;
        end
    endgenerate

    always @(posedge clk) begin
        pair_bank0 <= bank0[bank0_read_addr];
        pair_bank1 <= bank1[bank1_read_addr];
    end

endmodule
