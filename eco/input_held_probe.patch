--- a/tests/gating_probe.sv	2026-12-26 00:52:27.963083518 +0000
+++ b/tests/gating_probe.sv	2026-12-26 01:01:25.784455326 +0000
@@ -126,13 +126,14 @@
 // A unit is idle when it reports idle and nothing is offered to it. The analyzer, the register bank and the BIST
 // report no idle of their own: the analyzer is idle while no coefficient or table write arrives, the register bank
 // while its handshake is at rest with no table access or status event, and the BIST while bist_mode is low.
+// A beat that the pixel input holds back inside a frame is offered work, and so is its pending INPUT_HELD event.
 bind venc venc_gating_probe u_gating_probe (
     .clk      (clk),
     .forced   (gate_open),
     .gated    ({clk_bist, clk_regs, clk_fifo, clk_packer, clk_vlc, clk_rlc, clk_quant, clk_rate, clk_window,
                 clk_analyzer, clk_dct, clk_pixel}),
     .idle     ({~bist_mode_sync,
-                ~(hx_req_sync | hx_ack) & ~u_regs.table_busy & ~(st_framing | st_overrun | st_shortened | st_frame_sent | st_fifo_full),
+                ~(hx_req_sync | hx_ack) & ~u_regs.table_busy & ~(st_framing | st_overrun | st_shortened | st_frame_sent | st_fifo_full | st_input_held),
                 fifo_idle & ~pk_valid,
                 packer_idle & ~cw_valid,
                 vlc_idle & ~ev_valid & ~ct_req,
@@ -142,5 +143,6 @@
                 window_idle & ~(px_mb_start | px_close | dct_valid | an_record_done | win_take | win_done | wrd_req),
                 ~dct_valid & ~(qt_req & qt_write),
                 dct_idle & ~px_valid,
-                pixel_idle & ~(pix_tvalid & pix_tready) & ~(u_pixel_in.ready_next ^ pix_tready)})
+                pixel_idle & ~(pix_tvalid & pix_tready) & ~(u_pixel_in.ready_next ^ pix_tready) &
+                ~u_pixel_in.hold_inside & ~st_input_held})
 );
