// Single-port SRAM, 1024 x 64

module venc_sram_sp1024x64 (
    input             clk,
    input             dout_clk,
    input             rst,

    input             men,
    input             wen,
    input             ren,
    input      [9:0]  addr,
    input      [63:0] din,
    input      [63:0] bm,
    output reg [63:0] dout,

    input             bist_en,
    input             bist_men,
    input             bist_wen,
    input             bist_ren,
    input      [9:0]  bist_addr,
    input      [63:0] bist_din,
    input      [63:0] bist_bm
);

    wire [63:0] macro_dout;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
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

    wire changed = (bist_en === 1'b1 && bist_en_last === 1'b0) || (bist_en === 1'b0 && bist_en_last === 1'b1);

    always @(posedge clk) begin
        if (checking && changed)
            assert (men_last !== 1'b1 && bist_men_last !== 1'b1)
                else $error("%m: MEN or BIST_MEN high in the cycle before BIST_EN changes");
        if (checking && (changed || changed_last))
            assert (men !== 1'b1 && bist_men !== 1'b1)
                else $error("%m: MEN or BIST_MEN high in the cycle of or after a BIST_EN change");
        bist_en_last <= bist_en;
        men_last <= men;
        bist_men_last <= bist_men;
        changed_last <= changed;
    end

endmodule
