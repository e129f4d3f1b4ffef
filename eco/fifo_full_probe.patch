--- a/tests/gating_probe.sv	2026-12-25 20:09:16.468395624 +0000
+++ b/tests/gating_probe.sv	2026-12-25 20:09:16.470831794 +0000
@@ -132,7 +132,7 @@
     .gated    ({clk_bist, clk_regs, clk_fifo, clk_packer, clk_vlc, clk_rlc, clk_quant, clk_rate, clk_window,
                 clk_analyzer, clk_dct, clk_pixel}),
     .idle     ({~bist_mode_sync,
-                ~(hx_req_sync | hx_ack) & ~u_regs.table_busy & ~(st_framing | st_overrun | st_shortened | st_frame_sent),
+                ~(hx_req_sync | hx_ack) & ~u_regs.table_busy & ~(st_framing | st_overrun | st_shortened | st_frame_sent | st_fifo_full),
                 fifo_idle & ~pk_valid,
                 packer_idle & ~cw_valid,
                 vlc_idle & ~ev_valid & ~ct_req,
