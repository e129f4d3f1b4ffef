diff -ru a/rtl/venc.v b/rtl/venc.v
--- a/rtl/venc.v	2026-12-25 19:13:04.065715746 +0000
+++ b/rtl/venc.v	2026-12-25 19:13:04.252738292 +0000
@@ -125,6 +125,7 @@
     wire st_overrun;
     wire st_shortened;
     wire st_frame_sent;
+    wire st_fifo_full;
 
     // Table access from the register bank
     wire        qt_req;
@@ -628,6 +629,7 @@
         .bs_tready     (bs_tready),
         .bs_tlast      (bs_tlast),
         .st_frame_sent (st_frame_sent),
+        .st_fifo_full  (st_fifo_full),
         .idle          (fifo_idle)
     );
 
@@ -745,6 +747,7 @@
         .st_overrun      (st_overrun),
         .st_shortened    (st_shortened),
         .st_frame_sent   (st_frame_sent),
+        .st_fifo_full    (st_fifo_full),
         .qt_req          (qt_req),
         .qt_write        (qt_write),
         .qt_addr         (qt_addr),
diff -ru a/rtl/venc_out_fifo.v b/rtl/venc_out_fifo.v
--- a/rtl/venc_out_fifo.v	2026-12-25 19:13:04.066189252 +0000
+++ b/rtl/venc_out_fifo.v	2026-12-25 19:13:04.251996644 +0000
@@ -27,6 +27,7 @@
     output reg        bs_tlast,
 
     output reg        st_frame_sent,
+    output reg        st_fifo_full,
     output            idle
 );
 
@@ -53,6 +54,9 @@
 
     wire        write = pk_valid & pk_ready;
 
+    // Packer held back by a full FIFO or full frame marks, not by a BIST hold
+    wire        held_full = pk_valid & ~bist_hold & (full | (pk_last & marks_full));
+
     reg [2:0]   outstanding;
 
     wire        read = ~empty & (outstanding < CREDITS) & ~bist_hold;
@@ -148,6 +152,7 @@
             bs_tvalid <= 1'b0;
             outstanding <= 3'd0;
             st_frame_sent <= 1'b0;
+            st_fifo_full <= 1'b0;
         end else begin
             if (to_skid)
                 skid_wp <= skid_wp + 2'd1;
@@ -160,6 +165,7 @@
 
             outstanding <= outstanding + {2'd0, read} - {2'd0, send};
             st_frame_sent <= send & bs_tlast;
+            st_fifo_full <= held_full;
         end
     end
 
diff -ru a/rtl/venc_regs.v b/rtl/venc_regs.v
--- a/rtl/venc_regs.v	2026-12-25 19:13:04.066515753 +0000
+++ b/rtl/venc_regs.v	2026-12-25 19:13:04.252367348 +0000
@@ -28,6 +28,7 @@
     input             st_overrun,
     input             st_shortened,
     input             st_frame_sent,
+    input             st_fifo_full,
 
     output reg        qt_req,
     output            qt_write,
@@ -60,6 +61,7 @@
     reg        overrun;
     reg        framing;
     reg        shortened;
+    reg        fifo_full;
     reg [15:0] frame_count;
     reg        table_busy;
     reg        table_code;
@@ -87,7 +89,7 @@
             REG_CTRL:        read_data = {25'd0, cfg_fixed_scale, 1'b0, cfg_fixed, cfg_stress, cfg_enable};
             REG_FRAME_MBS:   read_data = {16'd0, cfg_frame_mbs};
             REG_FRAME_WORDS: read_data = {8'd0, cfg_frame_words};
-            REG_STATUS:      read_data = {28'd0, shortened, framing, overrun, core_idle};
+            REG_STATUS:      read_data = {27'd0, fifo_full, shortened, framing, overrun, core_idle};
             REG_FRAME_COUNT: read_data = {16'd0, frame_count};
             REG_ID:          read_data = ID_VALUE;
             REG_PARAMS:      read_data = TRIAL_SCALES;
@@ -111,6 +113,7 @@
             overrun <= 1'b0;
             framing <= 1'b0;
             shortened <= 1'b0;
+            fifo_full <= 1'b0;
             frame_count <= 16'd0;
             table_busy <= 1'b0;
             qt_req <= 1'b0;
@@ -153,6 +156,10 @@
                 shortened <= 1'b1;
             else if (write_status && hx_wdata[3])
                 shortened <= 1'b0;
+            if (st_fifo_full)
+                fifo_full <= 1'b1;
+            else if (write_status && hx_wdata[4])
+                fifo_full <= 1'b0;
 
             // Count frames sent
             if (st_frame_sent)
@@ -197,6 +204,6 @@
     assign ct_wdata = table_wdata;
 
     // Clock while a request, a table access, an event or the end of reset is pending
-    assign clk_req = (hx_req_sync ^ hx_ack) | table_busy | st_framing | st_overrun | st_shortened | st_frame_sent | core_in_reset;
+    assign clk_req = (hx_req_sync ^ hx_ack) | table_busy | st_framing | st_overrun | st_shortened | st_frame_sent | st_fifo_full | core_in_reset;
 
 endmodule
