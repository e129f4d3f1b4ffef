diff -ru a/rtl/venc.v b/rtl/venc.v
--- a/rtl/venc.v	2026-12-26 00:52:27.962854519 +0000
+++ b/rtl/venc.v	2026-12-26 00:52:33.897758891 +0000
@@ -126,6 +126,7 @@
     wire st_shortened;
     wire st_frame_sent;
     wire st_fifo_full;
+    wire st_input_held;
 
     // Table access from the register bank
     wire        qt_req;
@@ -265,6 +266,7 @@
         .cfg_fixed       (cfg_fixed),
         .cfg_fixed_scale (cfg_fixed_scale),
         .mb_credit       (mb_credit),
+        .bist_hold       (bist_hold),
         .px_valid        (px_valid),
         .px_sample0      (px_sample0),
         .px_sample1      (px_sample1),
@@ -278,6 +280,7 @@
         .fr_fixed        (fr_fixed),
         .fr_fixed_scale  (fr_fixed_scale),
         .st_framing      (st_framing),
+        .st_input_held   (st_input_held),
         .idle            (pixel_idle)
     );
 
@@ -748,6 +751,7 @@
         .st_shortened    (st_shortened),
         .st_frame_sent   (st_frame_sent),
         .st_fifo_full    (st_fifo_full),
+        .st_input_held   (st_input_held),
         .qt_req          (qt_req),
         .qt_write        (qt_write),
         .qt_addr         (qt_addr),
diff -ru a/rtl/venc_pixel_in.v b/rtl/venc_pixel_in.v
--- a/rtl/venc_pixel_in.v	2026-12-26 00:52:27.962435795 +0000
+++ b/rtl/venc_pixel_in.v	2026-12-26 00:52:33.897371405 +0000
@@ -18,6 +18,7 @@
     input      [2:0]  cfg_fixed_scale,
 
     input             mb_credit,
+    input             bist_hold,
 
     output reg        px_valid,
     output reg [9:0]  px_sample0,
@@ -33,6 +34,7 @@
     output reg [2:0]  fr_fixed_scale,
 
     output reg        st_framing,
+    output reg        st_input_held,
     output            idle
 );
 
@@ -290,10 +292,17 @@
         end
     end
 
-    // Clock request and idle
+    // Beat held back inside a frame, not for a new frame's held beat and not for BIST
+    wire hold_inside = pix_tvalid & ~pix_tready & frame_open & ~held & ~bist_hold;
+
+    always @(posedge clk)
+        st_input_held <= hold_inside;
+
+    // Clock request and idle. The request holds the gate open through a hold, so that the event flop sets, and
+    // for one edge after it, so that the flop clears.
     wire busy = filling | held | close_wait | px_valid | px_close | st_framing;
 
-    assign clk_req = take | busy | (ready_next ^ pix_tready);
+    assign clk_req = take | busy | (ready_next ^ pix_tready) | hold_inside | st_input_held;
     assign idle    = ~busy & ~mb_active;
 
     // Check only after a core reset has been seen, so that a random start stays quiet
diff -ru a/rtl/venc_regs.v b/rtl/venc_regs.v
--- a/rtl/venc_regs.v	2026-12-26 00:52:27.962357389 +0000
+++ b/rtl/venc_regs.v	2026-12-26 00:52:33.897994802 +0000
@@ -29,6 +29,7 @@
     input             st_shortened,
     input             st_frame_sent,
     input             st_fifo_full,
+    input             st_input_held,
 
     output reg        qt_req,
     output            qt_write,
@@ -62,6 +63,7 @@
     reg        framing;
     reg        shortened;
     reg        fifo_full;
+    reg        input_held;
     reg [15:0] frame_count;
     reg        table_busy;
     reg        table_code;
@@ -89,7 +91,7 @@
             REG_CTRL:        read_data = {25'd0, cfg_fixed_scale, 1'b0, cfg_fixed, cfg_stress, cfg_enable};
             REG_FRAME_MBS:   read_data = {16'd0, cfg_frame_mbs};
             REG_FRAME_WORDS: read_data = {8'd0, cfg_frame_words};
-            REG_STATUS:      read_data = {27'd0, fifo_full, shortened, framing, overrun, core_idle};
+            REG_STATUS:      read_data = {26'd0, input_held, fifo_full, shortened, framing, overrun, core_idle};
             REG_FRAME_COUNT: read_data = {16'd0, frame_count};
             REG_ID:          read_data = ID_VALUE;
             REG_PARAMS:      read_data = TRIAL_SCALES;
@@ -114,6 +116,7 @@
             framing <= 1'b0;
             shortened <= 1'b0;
             fifo_full <= 1'b0;
+            input_held <= 1'b0;
             frame_count <= 16'd0;
             table_busy <= 1'b0;
             qt_req <= 1'b0;
@@ -160,6 +163,10 @@
                 fifo_full <= 1'b1;
             else if (write_status && hx_wdata[4])
                 fifo_full <= 1'b0;
+            if (st_input_held)
+                input_held <= 1'b1;
+            else if (write_status && hx_wdata[5])
+                input_held <= 1'b0;
 
             // Count frames sent
             if (st_frame_sent)
@@ -204,6 +211,6 @@
     assign ct_wdata = table_wdata;
 
     // Clock while a request, a table access, an event or the end of reset is pending
-    assign clk_req = (hx_req_sync ^ hx_ack) | table_busy | st_framing | st_overrun | st_shortened | st_frame_sent | st_fifo_full | core_in_reset;
+    assign clk_req = (hx_req_sync ^ hx_ack) | table_busy | st_framing | st_overrun | st_shortened | st_frame_sent | st_fifo_full | st_input_held | core_in_reset;
 
 endmodule
