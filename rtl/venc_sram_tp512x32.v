// Two-port SRAM, 512 x 32, written on port A and read on port B

module venc_sram_tp512x32 (
    input             clk,
    input             dout_clk,
    input             rst,

    input             wmen,
    input             wen,
    input      [8:0]  waddr,
    input      [31:0] din,
    input             rmen,
    input             ren,
    input      [8:0]  raddr,
    output reg [31:0] dout,

    input             bist_en,
    input             bist_wen,
    input             bist_ren,
    input      [8:0]  bist_addr,
    input      [31:0] bist_din,
    input      [31:0] bist_bm
);

    wire [31:0] macro_dout;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wmen),
        .A_WEN       (wen),
        .A_REN       (1'b0),
        .A_ADDR      (waddr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_wen),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm),
        .B_CLK       (clk),
        .B_MEN       (rmen),
        .B_WEN       (1'b0),
        .B_REN       (ren),
        .B_ADDR      (raddr),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        ({32{1'b0}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_ren),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b0}})
    );

    // Read data register at the macro
    always @(posedge dout_clk)
        dout <= macro_dout;

    // Check from the second cycle of core reset on, so that an unknown or random start before reset stays quiet.
    // The reset serves these checks alone.
    reg [1:0] reset_seen;
    initial reset_seen = 2'b00;

    always @(posedge clk)
        if (rst === 1'b1)
            reset_seen <= {reset_seen[0], 1'b1};

    wire checking = reset_seen[1];

    // Enables around a change of BIST_EN, as the macro samples them
    reg bist_en_last;
    reg men_last;
    reg bist_men_last;
    reg changed_last;

    wire men = wmen | rmen;
    wire bist_men = bist_wen | bist_ren;
    wire changed = (bist_en === 1'b1 && bist_en_last === 1'b0) || (bist_en === 1'b0 && bist_en_last === 1'b1);

    // Port accesses as the macro takes them
    wire write_a = (bist_en === 1'b1) ? bist_wen === 1'b1 : wmen === 1'b1 && wen === 1'b1;
    wire enable_b = (bist_en === 1'b1) ? bist_ren === 1'b1 : rmen === 1'b1;
    wire same_address = (bist_en === 1'b1) || waddr === raddr;

    always @(posedge clk) begin
        if (checking && changed)
            assert (men_last !== 1'b1 && bist_men_last !== 1'b1)
                else $error("%m: MEN or BIST_MEN high in the cycle before BIST_EN changes");
        if (checking && (changed || changed_last))
            assert (men !== 1'b1 && bist_men !== 1'b1)
                else $error("%m: MEN or BIST_MEN high in the cycle of or after a BIST_EN change");
        if (checking)
            assert (!(write_a && enable_b && same_address))
                else $error("%m: both ports on address %0d in a write cycle", waddr);
        bist_en_last <= bist_en;
        men_last <= men;
        bist_men_last <= bist_men;
        changed_last <= changed;
    end

endmodule
