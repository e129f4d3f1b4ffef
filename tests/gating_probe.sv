// Clock-gate closing probe

// Count the edges that each gate passes after its unit went idle, or after the common opening (core reset, bist_hold,
// STRESS) ended if that came later, and require every unit idle at the end of each quiet period of the testbench
module venc_gating_probe (
    input        clk,
    input        forced,
    input [11:0] gated,
    input [11:0] idle
);

    localparam int UNITS = 12;
    localparam string NAMES [UNITS] = '{"pixel input", "DCT", "analyzer", "window", "rate controller", "quantizer",
                                        "run-level coder", "variable-length coder", "packer", "output FIFO",
                                        "register bank", "BIST"};
    localparam int IDLE_LIMIT [UNITS]    = '{0, 0, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    localparam int OPENING_LIMIT [UNITS] = '{0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 1, 1};

    longint edge_count = 0;
    longint pulse_edge [UNITS];
    int     pulses [UNITS];
    bit     idle_before [UNITS];
    bit     forced_before = 1'b1;
    bit     forced_earlier = 1'b1;
    longint idle_from [UNITS];
    int     open_after [UNITS];
    int     limit [UNITS];
    bit     after_opening [UNITS];
    int     most_after_idle [UNITS];
    int     most_after_opening [UNITS];
    int     episodes [UNITS];
    bit     reported [UNITS];
    bit     quiet_last = 1'b0;
    int     periods = 0;

    initial
        for (int i = 0; i < UNITS; i++) begin
            pulse_edge[i] = -1;
            pulses[i] = 0;
            idle_before[i] = 1'b0;
            idle_from[i] = -1;
            open_after[i] = 0;
            limit[i] = 0;
            after_opening[i] = 1'b0;
            most_after_idle[i] = 0;
            most_after_opening[i] = 0;
            episodes[i] = 0;
            reported[i] = 1'b0;
        end

    // Record each gated edge by the number of the clk edge that it passes
    for (genvar i = 0; i < UNITS; i++) begin : unit
        always @(posedge gated[i]) begin
            pulse_edge[i] = edge_count;
            pulses[i] = pulses[i] + 1;
        end
    end

    // Sample the idle signals and the forced opening in the cycle before each edge
    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        forced_before <= forced !== 1'b0;
        forced_earlier <= forced_before;
        for (int i = 0; i < UNITS; i++)
            idle_before[i] <= idle[i] === 1'b1;
        quiet_last <= venc_tb.quiet;
    end

    // Count the edges that each gate passes while its unit is idle and nothing forces it open
    always @(negedge clk) begin
        for (int i = 0; i < UNITS; i++) begin
            if (!idle_before[i] || forced_before) begin
                idle_from[i] = -1;
                open_after[i] = 0;
            end else begin
                if (idle_from[i] < 0) begin
                    idle_from[i] = edge_count - 2;
                    after_opening[i] = forced_earlier;
                    limit[i] = IDLE_LIMIT[i];
                    if (forced_earlier && OPENING_LIMIT[i] > limit[i])
                        limit[i] = OPENING_LIMIT[i];
                    episodes[i]++;
                end
                if (pulse_edge[i] == edge_count - 1) begin
                    open_after[i]++;
                    if (after_opening[i] && open_after[i] > most_after_opening[i])
                        most_after_opening[i] = open_after[i];
                    if (!after_opening[i] && open_after[i] > most_after_idle[i])
                        most_after_idle[i] = open_after[i];
                    if (open_after[i] > limit[i] && !reported[i]) begin
                        reported[i] = 1'b1;
                        $error("gating probe: the %s gate passed edge %0d, %0d edges after the unit went idle at edge %0d, %0d allowed",
                               NAMES[i], edge_count - 1, open_after[i], idle_from[i], limit[i]);
                    end
                end
            end
        end
        if (quiet_last && !venc_tb.quiet)
            judge();
    end

    // Every unit idle and its gate closed at the end of a quiet period
    task automatic judge();
        periods++;
        for (int i = 0; i < UNITS; i++) begin
            $display("gating probe: quiet period %0d, %s idle from edge %0d, %0d edges before the end, gate passed %0d edges after it (limit %0d)",
                     periods, NAMES[i], idle_from[i], edge_count - 1 - idle_from[i], open_after[i], limit[i]);
            if (pulses[i] == 0)
                $error("gating probe: the %s gate never passed an edge, so the probe sees no clock", NAMES[i]);
            if (idle_from[i] < 0)
                $error("gating probe: the %s is not idle at the end of quiet period %0d", NAMES[i], periods);
            else if (pulse_edge[i] > idle_from[i] + limit[i])
                $error("gating probe: the %s gate passed edge %0d in quiet period %0d", NAMES[i], pulse_edge[i],
                       periods);
        end
    endtask

    // Report the largest counts of the run
    final
        for (int i = 0; i < UNITS; i++)
            $display("gating probe: %s gate passed at most %0d edges after idle (limit %0d) and %0d after the opening (limit %0d), over %0d idle periods",
                     NAMES[i], most_after_idle[i], IDLE_LIMIT[i], most_after_opening[i], OPENING_LIMIT[i], episodes[i]);

endmodule

// A unit is idle when it reports idle and nothing is offered to it. The analyzer, the register bank and the BIST
// report no idle of their own: the analyzer is idle while no coefficient or table write arrives, the register bank
// while its handshake is at rest with no table access or status event, and the BIST while bist_mode is low.
// The INPUT_HELD event flop runs on the ungated clock, so a held beat is no work for the pixel input's gate.
bind venc venc_gating_probe u_gating_probe (
    .clk      (clk),
    .forced   (gate_open),
    .gated    ({clk_bist, clk_regs, clk_fifo, clk_packer, clk_vlc, clk_rlc, clk_quant, clk_rate, clk_window,
                clk_analyzer, clk_dct, clk_pixel}),
    .idle     ({~bist_mode_sync,
                ~(hx_req_sync | hx_ack) & ~u_regs.table_busy & ~(st_framing | st_overrun | st_shortened | st_frame_sent | st_fifo_full | st_input_held),
                fifo_idle & ~pk_valid,
                packer_idle & ~cw_valid,
                vlc_idle & ~ev_valid & ~ct_req,
                rlc_idle & ~q_valid,
                quant_idle & ~mb_scale_valid & ~qt_req,
                rate_idle & ~win_valid & ~coded_valid,
                window_idle & ~(px_mb_start | px_close | dct_valid | an_record_done | win_take | win_done | wrd_req),
                ~dct_valid & ~(qt_req & qt_write),
                dct_idle & ~px_valid,
                pixel_idle & ~(pix_tvalid & pix_tready) & ~(u_pixel_in.ready_next ^ pix_tready)})
);
