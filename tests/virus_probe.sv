// Power-virus activity probe

// Count the cycles of the testbench's power-virus window in which a signal is high, and require a share of them
module venc_window_count #(
    parameter string WHAT = "",
    parameter int    PERMILLE = 1000
) (
    input clk,
    input signal
);

    int cycles = 0;
    int high = 0;

    always @(posedge clk)
        if (venc_tb.virus_window) begin
            cycles <= cycles + 1;
            if (signal === 1'b1)
                high <= high + 1;
        end

    always @(negedge venc_tb.virus_window)
        if (cycles > 0) begin
            $display("virus probe: %m %s high in %0d of %0d cycles (%0.1f%%)", WHAT, high, cycles,
                     100.0 * high / cycles);
            assert (1000 * longint'(high) >= PERMILLE * longint'(cycles))
                else $error("virus probe: %m %s high in %0d of %0d cycles, %0d per mille required", WHAT, high,
                            cycles, PERMILLE);
        end

endmodule

// Access of each SRAM port as the macro samples it
module venc_sram_probe (
    input clk,
    input men,
    input bist_en
);

    venc_window_count #(.WHAT("MEN")) u_access (.clk(clk), .signal(men & ~bist_en));

endmodule

// The FIFO writes a word only when the packer fills one, at 72.1% of the window's cycles, and reads every cycle
module venc_fifo_probe (
    input clk,
    input wmen,
    input rmen,
    input bist_en
);

    venc_window_count #(.WHAT("write port MEN"), .PERMILLE(720)) u_write (.clk(clk), .signal(wmen & ~bist_en));
    venc_window_count #(.WHAT("read port MEN")) u_read (.clk(clk), .signal(rmen & ~bist_en));

endmodule

module venc_gate_probe (
    input clk,
    input enable
);

    venc_window_count #(.WHAT("clock-gate enable")) u_open (.clk(clk), .signal(enable));

endmodule

bind venc_sram_sp512x64 venc_sram_probe u_virus_probe (.clk(clk), .men(men), .bist_en(bist_en));
bind venc_sram_sp1024x64 venc_sram_probe u_virus_probe (.clk(clk), .men(men), .bist_en(bist_en));
bind venc_sram_sp256x32 venc_sram_probe u_virus_probe (.clk(clk), .men(men), .bist_en(bist_en));
bind venc_sram_tp512x32 venc_sram_probe u_virus_probe (.clk(clk), .men(wmen | rmen), .bist_en(bist_en));
bind venc_sram_tp512x32 venc_fifo_probe u_virus_ports (.clk(clk), .wmen(wmen), .rmen(rmen), .bist_en(bist_en));
bind venc_clock_gate venc_gate_probe u_virus_probe (.clk(clk), .enable(enable));

// Each unit's own clock request, against the share that the steady state gives it. The register bank serves only
// the host, and the BIST works only in bist mode, so both stand idle with their clocks running.
module venc_unit_probe (
    input clk,
    input [11:0] request
);

    localparam string NAMES [12] = '{"pixel input", "DCT", "analyzer", "window", "rate controller", "quantizer",
                                     "run-level coder", "variable-length coder", "packer", "output FIFO",
                                     "register bank", "BIST"};
    localparam int PERMILLE [12] = '{985, 995, 985, 1000, 925, 1000, 990, 1000, 990, 1000, 0, 0};

    for (genvar i = 0; i < 12; i++) begin : unit
        venc_window_count #(.WHAT({NAMES[i], " request"}), .PERMILLE(PERMILLE[i])) u_count (
            .clk    (clk),
            .signal (request[i])
        );
    end

endmodule

bind venc venc_unit_probe u_virus_units (
    .clk     (clk),
    .request ({req_bist, req_regs, req_fifo, req_packer, req_vlc, req_rlc, req_quant, req_rate, req_window,
               req_analyzer, req_dct, req_pixel})
);
