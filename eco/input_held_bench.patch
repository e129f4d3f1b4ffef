--- a/tb/venc_tb.sv
+++ b/tb/venc_tb.sv
@@ -41,6 +41,7 @@
     localparam logic [31:0] STATUS_FRAMING = 32'h4;
     localparam logic [31:0] STATUS_SHORTENED = 32'h8;
     localparam logic [31:0] STATUS_FIFO_FULL = 32'h10;
+    localparam logic [31:0] STATUS_INPUT_HELD = 32'h20;
     localparam logic [31:0] STICKY_BITS    = STATUS_OVERRUN | STATUS_FRAMING | STATUS_SHORTENED;
 
     localparam logic [31:0] HEADER_MARK = 32'h5643_3031;
@@ -196,6 +197,7 @@
     longint progress_cycle = 0;
     longint stall_limit    = 20000;
     longint run_limit      = 200000;
+    longint run_start      = 0;
 
     initial begin
         forever begin
@@ -206,7 +208,7 @@
                 fail($sformatf("watchdog: no progress for %0d cycles", stall_limit));
                 finish_run();
             end
-            if (clk_cycle > run_limit) begin
+            if (clk_cycle - run_start > run_limit) begin
                 fail($sformatf("watchdog: run longer than %0d cycles", run_limit));
                 finish_run();
             end
@@ -2366,10 +2368,12 @@
         stream_finish("long frames");
         check_frames(2, info_words0);
         frames_sent = 2;
+        // Expect INPUT_HELD as well, since the drain at the content's pace holds the input for 8 cycles at the
+        // second frame's second window
         wait_idle(value);
-        if (value !== (STATUS_IDLE | STATUS_FIFO_FULL))
+        if (value !== (STATUS_IDLE | STATUS_FIFO_FULL | STATUS_INPUT_HELD))
             fail($sformatf("STATUS %h after the stall on FIFO words, expected %h", value,
-                           STATUS_IDLE | STATUS_FIFO_FULL));
+                           STATUS_IDLE | STATUS_FIFO_FULL | STATUS_INPUT_HELD));
 
         // Clear with every other bit written 1, then with bit 4 alone
         write_ok(ADDR_STATUS, ~STATUS_FIFO_FULL);
@@ -2490,6 +2494,460 @@
     endtask
 
     // ------------------------------------------------------------------
+    // INPUT_HELD status bit
+    // ------------------------------------------------------------------
+
+    localparam int HELD_SETTLE   = 200;
+    localparam int HELD_WAIT_MAX = 30000;
+    localparam int WINDOW_BEATS  = 4096;
+    localparam int HELD_WORDS    = 1024;
+
+    // Scratch streams of frames of two macroblocks
+    localparam int HELD_BEAT_A     = SCRATCH_BEAT;
+    localparam int HELD_BEAT_B     = SCRATCH_BEAT + 1024;
+    localparam int HELD_BEAT_C     = SCRATCH_BEAT + 1536;
+    localparam int HELD_TRIAL_BEAT = SCRATCH_BEAT + 2560;
+
+    // Count the beats that the channel refuses, by whether the beat starts a frame
+    int held_start_cycles = 0;
+    int held_other_cycles = 0;
+
+    initial begin
+        forever begin
+            @(negedge clk);
+            if (monitor_on && rst_n === 1'b1 && pix_tvalid === 1'b1 && pix_tready === 1'b0) begin
+                if (pix_tuser === 1'b1)
+                    held_start_cycles = held_start_cycles + 1;
+                else
+                    held_other_cycles = held_other_cycles + 1;
+            end
+        end
+    end
+
+    task automatic expect_input_held(input bit expected, input string what);
+        logic [31:0] value;
+        read_value(ADDR_STATUS, value);
+        if (value[5] !== expected)
+            fail($sformatf("%s: STATUS %h, INPUT_HELD expected %b", what, value, expected));
+        else
+            $display("%s: %s, STATUS %h", test_name, what, value);
+    endtask
+
+    // Wait until the offered beat has been refused for the given cycles in a row
+    task automatic wait_refused(input int cycles, input string what);
+        longint start_cycle;
+        start_cycle = clk_cycle;
+        while (in_stall < cycles && clk_cycle - start_cycle < HELD_WAIT_MAX)
+            @(posedge clk);
+        if (in_stall < cycles) begin
+            fail($sformatf("%s: no beat refused for %0d cycles in a row within %0d cycles", what, cycles,
+                           HELD_WAIT_MAX));
+            finish_run();
+        end
+        $display("%s: %s, beat %0d refused for %0d cycles, cycle %0d", test_name, what, pix_next - pix_base,
+                 in_stall, clk_cycle);
+    endtask
+
+    // Wait until pix_tready has been low for the given cycles in a row
+    task automatic wait_tready_low(input int cycles, input string what);
+        longint start_cycle;
+        int low;
+        start_cycle = clk_cycle;
+        low = 0;
+        while (low < cycles && clk_cycle - start_cycle < HELD_WAIT_MAX) begin
+            @(negedge clk);
+            low = (pix_tready === 1'b0) ? low + 1 : 0;
+        end
+        if (low < cycles) begin
+            fail($sformatf("%s: pix_tready not low for %0d cycles in a row", what, cycles));
+            finish_run();
+        end
+        $display("%s: %s, pix_tready low for %0d cycles, nothing offered, cycle %0d", test_name, what, low, clk_cycle);
+    endtask
+
+    // Copy count beats of the case's first macroblock to a scratch slot, with pix_tuser on the first beat if it
+    // starts a frame and pix_tlast on the last if asked; return the next slot
+    function automatic int put_beats(input int slot, input int count, input bit frame_start, input bit last);
+        for (int b = 0; b < count; b++) begin
+            pixel_mem[slot + 1 + b] = pixel_mem[1 + b];
+            pixel_mem[slot + 1 + b][33] = frame_start && b == 0;
+            pixel_mem[slot + 1 + b][32] = last && b == count - 1;
+        end
+        return slot + count;
+    endfunction
+
+    // Frames of two macroblocks at the finest fixed scale, padded to HELD_WORDS words
+    task automatic held_settings();
+        write_ok(ADDR_FRAME_MBS, 32'd2);
+        write_ok(ADDR_FRAME_WORDS, HELD_WORDS);
+        write_ok(ADDR_CTRL, CTRL_ENABLE | CTRL_FIXED);
+    endtask
+
+    // Refused cycles counted before a scratch stream
+    int scratch_start_cycles;
+    int scratch_other_cycles;
+
+    // Start the scratch beats from first to last without checking the words
+    task automatic start_scratch(input int first, input int last);
+        scratch_start_cycles = held_start_cycles;
+        scratch_other_cycles = held_other_cycles;
+        word_check = 1'b0;
+        stream_start(first, last, 0, 0, 0);
+    endtask
+
+    // Wait for the scratch frames and the idle channel
+    task automatic finish_scratch(input int frames, input string what, output logic [31:0] status);
+        longint start_cycle;
+        start_cycle = clk_cycle;
+        while ((pix_next < pix_end || frames_taken < frames) && clk_cycle - start_cycle < HELD_WAIT_MAX)
+            @(posedge clk);
+        pix_run = 1'b0;
+        if (frames_taken != frames)
+            fail($sformatf("%s: %0d frames sent, %0d expected", what, frames_taken, frames));
+        wait_idle(status);
+        word_check = 1'b1;
+        $display("%s: %s, %0d frames, beats refused in %0d cycles at a frame start and %0d elsewhere, STATUS %h, cycle %0d",
+                 test_name, what, frames_taken, held_start_cycles - scratch_start_cycles,
+                 held_other_cycles - scratch_other_cycles, status, clk_cycle);
+    endtask
+
+    // ------------------------------------------------------------------
+    // INPUT_HELD event in the clearing cycle
+    // ------------------------------------------------------------------
+
+    longint held_anchor_ps = -1;
+
+    // Code one frame of two macroblocks from a core reset, the first ending early with pix_tlast on beat 254. The
+    // source offers the next macroblock at once, so the pixel input holds it back for exactly the one fill cycle.
+    // Access STATUS at hclk edge access_edge + 1 after the anchor; the result is INPUT_HELD as the access reads it,
+    // or as a read after the frame does. Matched trials anchor at the same distance from the next hclk edge, as
+    // the FIFO_FULL trials do.
+    task automatic held_trial(input int shift, input bit matched, input int access_edge, input int operation,
+                              output bit result);
+        int index;
+        int waited;
+        int refused;
+        longint offset;
+        longint anchor_cycle;
+        logic [31:0] value;
+
+        // Restart the core with frames of two macroblocks
+        pix_run = 1'b0;
+        word_check = 1'b0;
+        reset_pulse(1'b1, 1'b0);
+        word_end = word_next;
+        release_output();
+        wait_ready("rst_n before a trial");
+        op_fill = 0;
+        void'(op_add(1'b1, ADDR_FRAME_MBS, 32'd2));
+        void'(op_add(1'b1, ADDR_FRAME_WORDS, HELD_WORDS));
+        void'(op_add(1'b1, ADDR_CTRL, CTRL_ENABLE | CTRL_FIXED));
+        ahb_run();
+        for (int i = 0; i < op_fill; i++)
+            if (op_status[i] != OP_OKAY)
+                fail($sformatf("trial setting at %h: %s", op_addr[i], status_name(op_status[i])));
+        repeat (20) @(posedge clk);
+
+        // Anchor on a clk edge whose next hclk edge lies as far ahead as in the first matched trial
+        waited = 0;
+        do begin
+            @(posedge clk);
+            waited = waited + 1;
+            offset = (hclk_period_ps - (now_ps() - hclk_origin_ps) % hclk_period_ps) % hclk_period_ps;
+        end while (matched && held_anchor_ps >= 0 && offset != held_anchor_ps && waited < ANCHOR_WAIT_MAX);
+        if (waited >= ANCHOR_WAIT_MAX) begin
+            fail($sformatf("no clk edge %0d ps before an hclk edge in %0d cycles", held_anchor_ps, waited));
+            finish_run();
+        end
+        if (matched && held_anchor_ps < 0)
+            held_anchor_ps = offset;
+        anchor_cycle = clk_cycle;
+        refused = held_start_cycles + held_other_cycles;
+
+        // Stream from shift cycles after the anchor, and access STATUS counted in hclk edges from the anchor
+        fork
+            begin
+                repeat (shift) @(posedge clk);
+                stream_start(HELD_TRIAL_BEAT, HELD_TRIAL_BEAT + 511, 0, 0, 0);
+            end
+            begin
+                if (operation != OP_NONE) begin
+                    repeat (access_edge) @(posedge hclk);
+                    #(DRIVE_DELAY_NS);
+                    op_fill = 0;
+                    index = op_add(operation == OP_CLEAR, ADDR_STATUS, STATUS_INPUT_HELD);
+                    ahb_run(1'b1);
+                    if (op_status[index] != OP_OKAY)
+                        fail($sformatf("trial STATUS access: %s", status_name(op_status[index])));
+                    value = op_rdata[index];
+                end
+            end
+        join
+
+        // Read after the frame's beats unless the access was the read
+        while (clk_cycle < anchor_cycle + shift + 600)
+            @(posedge clk);
+        if (held_start_cycles + held_other_cycles - refused != 1)
+            fail($sformatf("trial stream refused in %0d cycles, 1 expected", held_start_cycles + held_other_cycles - refused));
+        if (operation != OP_READ)
+            read_value(ADDR_STATUS, value);
+        result = value[5];
+        pix_run = 1'b0;
+    endtask
+
+    task automatic test_held_clear_cycle();
+        bit result;
+        int low;
+        int high;
+        int middle;
+        int first_edge;
+        int last_edge;
+        int read_edge [0:1];
+
+        // Build the trial frame: macroblock 0 ends with pix_tlast on beat 254, macroblock 1 is whole
+        void'(put_beats(put_beats(HELD_TRIAL_BEAT, 255, 1'b1, 1'b1), 256, 1'b0, 1'b1));
+
+        // Find the first hclk edge at which a read sees the event. A stream started one cycle later moves the
+        // event by one cycle, so one of the two shifts puts a clear at the edge before exactly in the event's cycle.
+        for (int shift = 0; shift < 2; shift++) begin
+            if (shift == 0) begin
+                first_edge = int'(257.0 * period_ns / HCLK_PERIOD_NS) - 24;
+                last_edge = first_edge + 40;
+            end else begin
+                first_edge = read_edge[0] - 1;
+                last_edge = read_edge[0] + 1;
+            end
+            held_trial(shift, 1'b1, first_edge, OP_READ, result);
+            if (result !== 1'b0)
+                fail($sformatf("shift %0d: a read at hclk edge %0d already sees the event", shift, first_edge));
+            held_trial(shift, 1'b1, last_edge, OP_READ, result);
+            if (result !== 1'b1)
+                fail($sformatf("shift %0d: a read at hclk edge %0d does not see the event", shift, last_edge));
+            if (failures > 0)
+                return;
+            low = first_edge;
+            high = last_edge;
+            while (high - low > 1) begin
+                middle = (low + high) / 2;
+                held_trial(shift, 1'b1, middle, OP_READ, result);
+                if (result === 1'b1)
+                    high = middle;
+                else
+                    low = middle;
+            end
+            read_edge[shift] = high;
+            $display("%s: shift %0d, a read at hclk edge %0d sees the event, at edge %0d not", test_name, shift, high,
+                     high - 1);
+
+            // Keep the bit after a clear at the edge before, which reaches the core no later than the event, and
+            // clear it at the edge that the read sees
+            held_trial(shift, 1'b1, high - 1, OP_CLEAR, result);
+            if (result !== 1'b1)
+                fail($sformatf("shift %0d: a clear at hclk edge %0d, no later than the event, removed INPUT_HELD",
+                               shift, high - 1));
+            held_trial(shift, 1'b1, high, OP_CLEAR, result);
+            if (result !== 1'b0)
+                fail($sformatf("shift %0d: a clear at hclk edge %0d, after the event, left INPUT_HELD set", shift,
+                               high));
+            $display("%s: shift %0d, a clear at hclk edge %0d keeps INPUT_HELD and one at edge %0d clears it, cycle %0d",
+                     test_name, shift, high - 1, high, clk_cycle);
+        end
+    endtask
+
+    task automatic test_input_held();
+        logic [31:0] value;
+        int stream_beats;
+        int stream_words;
+        int pause_beat;
+        int refused;
+        int slot;
+        longint start_cycle;
+        run_limit = 500000;
+
+        // Code the power-virus content without STRESS, which would keep every clock gate open
+        load_case("virus");
+        for (int i = 0; i < setup_count; i++)
+            if ({setup_mem[1 + 2 * i][11:2], 2'b00} == ADDR_CTRL)
+                setup_mem[2 + 2 * i] = setup_mem[2 + 2 * i] & ~CTRL_STRESS;
+        run_writes(1'b0, 1'b0, 1'b0, "setup");
+        check_settings("after setup");
+        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after setup");
+        stream_beats = frame_start_beat(2);
+        stream_words = frame_end_word(1);
+        pause_beat = frame_start_beat(1) + WINDOW_BEATS;
+
+        // Offer the first frame's first beat with ENABLE low, a wait at a frame boundary
+        write_ok(ADDR_CTRL, shadow_ctrl & ~CTRL_ENABLE);
+        pix_forbidden = 1'b1;
+        pix_hold_beat = pause_beat;
+        stream_start(0, stream_beats, 0, stream_words, 0);
+        wait_refused(HELD_SETTLE, "first beat offered with ENABLE low");
+        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS while the first beat waits for ENABLE");
+        pix_forbidden = 1'b0;
+        write_ok(ADDR_CTRL, shadow_ctrl);
+        refused = held_start_cycles;
+
+        // Take the first frame and the second frame's first window at the content's pace. The second frame's
+        // first beat waits for window credit at the frame boundary, which must leave the bit clear.
+        while (pix_next < pause_beat - WINDOW_BEATS / 2)
+            @(posedge clk);
+        read_expect(ADDR_STATUS, 32'h0, "STATUS inside the second frame");
+        $display("%s: second frame's first beat refused for %0d cycles, other beats for %0d, cycle %0d", test_name,
+                 held_start_cycles - refused, held_other_cycles, clk_cycle);
+        if (held_start_cycles == refused)
+            fail("the second frame's first beat was not held at the frame boundary");
+
+        // Stall the DMA while the first frame's second window is coded, so that the second frame's second window
+        // gets no credit. The source pauses at that window's first beat, so the pixel input goes idle first.
+        bs_hold_cycles = 1000000;
+        $display("%s: bs_tready held low from beat %0d, word %0d, cycle %0d", test_name, pix_next, words_taken,
+                 clk_cycle);
+        while (pix_next < pause_beat)
+            @(posedge clk);
+        wait_tready_low(HELD_SETTLE, "source paused inside the second frame");
+        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS with the source paused inside a frame");
+
+        // Offer the beat. Nothing but the hold keeps the pixel input's clock gate open, so the first read sees
+        // the bit only if the hold opened it.
+        pix_hold_beat = -1;
+        wait_refused(HELD_SETTLE, "hold inside the second frame");
+        read_expect(ADDR_STATUS, STATUS_FIFO_FULL | STATUS_INPUT_HELD, "STATUS in a hold inside a frame");
+
+        // Clear while the hold lasts, which must leave the bit set
+        write_ok(ADDR_STATUS, STATUS_INPUT_HELD);
+        read_expect(ADDR_STATUS, STATUS_FIFO_FULL | STATUS_INPUT_HELD, "STATUS after a clear in a hold");
+
+        // Withdraw the beat, which ends the hold without a transfer, so that a clear then holds
+        pix_run = 1'b0;
+        repeat (20) @(posedge clk);
+        write_ok(ADDR_STATUS, STATUS_INPUT_HELD);
+        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS after a clear with the beat withdrawn");
+
+        // Offer it again, and keep the bit over a fabric reset in the hold
+        pix_run = 1'b1;
+        wait_refused(HELD_SETTLE, "beat offered again");
+        read_expect(ADDR_STATUS, STATUS_FIFO_FULL | STATUS_INPUT_HELD, "STATUS in a hold before hresetn");
+        reset_pulse(1'b0, 1'b1);
+        wait_ready("hresetn");
+        read_expect(ADDR_STATUS, STATUS_FIFO_FULL | STATUS_INPUT_HELD, "STATUS after hresetn in a hold");
+        check_settings("after hresetn in a hold");
+
+        // Enter BIST mode in the hold, where bist_hold ends the event, so a clear must then hold
+        @(posedge clk);
+        #(DRIVE_DELAY_NS);
+        bist_mode = 1'b1;
+        word_check = 1'b0;
+        repeat (300) @(posedge clk);
+        write_ok(ADDR_STATUS, STATUS_INPUT_HELD);
+        expect_input_held(1'b0, "after a clear in BIST mode entered in a hold");
+        pix_run = 1'b0;
+        @(posedge clk);
+        #(DRIVE_DELAY_NS);
+        bist_mode = 1'b0;
+        repeat (20) @(posedge clk);
+        reset_pulse(1'b1, 1'b0);
+        word_end = word_next;
+        word_check = 1'b1;
+        release_output();
+        wait_ready("rst_n after BIST mode");
+        check_reset_values("after BIST mode in a hold");
+
+        // Start a new frame inside the first of a frame's two macroblocks: the pixel input fills the macroblock
+        // and closes the frame while it holds the new frame's first beat, and the next beat waits behind it with
+        // the old frame still open, which must leave the bit clear
+        slot = put_beats(HELD_BEAT_A, 100, 1'b1, 1'b0);
+        slot = put_beats(slot, 256, 1'b1, 1'b1);
+        slot = put_beats(slot, 256, 1'b0, 1'b1);
+        held_settings();
+        start_scratch(HELD_BEAT_A, slot);
+        finish_scratch(2, "new frame inside a macroblock", value);
+        if (value !== (STATUS_IDLE | STATUS_FRAMING))
+            fail($sformatf("STATUS %h after a new frame inside a macroblock, expected %h", value,
+                           STATUS_IDLE | STATUS_FRAMING));
+        write_ok(ADDR_STATUS, STATUS_FRAMING);
+
+        // End a macroblock with pix_tlast on beat 9 while the source offers the next at once. Nothing else wakes
+        // the register bank in the fill, so the first read sees the bit only if the event opened its clock gate.
+        slot = put_beats(HELD_BEAT_B, 10, 1'b1, 1'b1);
+        slot = put_beats(slot, 256, 1'b0, 1'b1);
+        start_scratch(HELD_BEAT_B, slot);
+        while (pix_taken < 10)
+            @(posedge clk);
+        read_expect(ADDR_STATUS, STATUS_FRAMING | STATUS_INPUT_HELD, "STATUS in a hold while a macroblock is filled");
+        finish_scratch(1, "early pix_tlast in a frame's first macroblock", value);
+        if (value !== (STATUS_IDLE | STATUS_FRAMING | STATUS_INPUT_HELD))
+            fail($sformatf("STATUS %h after a hold in a filled macroblock, expected %h", value,
+                           STATUS_IDLE | STATUS_FRAMING | STATUS_INPUT_HELD));
+
+        // Clear with every other bit written 1, then with bit 5 alone, and read every register with the bit set
+        // and clear
+        write_ok(ADDR_STATUS, ~STATUS_INPUT_HELD);
+        read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_INPUT_HELD, "STATUS after writing 1 to every bit but 5");
+        check_registers(STATUS_IDLE | STATUS_INPUT_HELD, 3, "INPUT_HELD set");
+        write_ok(ADDR_STATUS, STATUS_INPUT_HELD);
+        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing INPUT_HELD");
+        check_registers(STATUS_IDLE, 3, "INPUT_HELD clear");
+
+        // Fill the frame's last macroblock after pix_tlast on its beat 49 while the source offers the next
+        // frame's first beat. The frame's last beat has been taken, so this is a wait at a frame boundary and
+        // the bit must stay clear. The next frame's first macroblock then ends on beat 49 too, and that fill
+        // inside the frame sets the bit.
+        slot = put_beats(HELD_BEAT_C, 256, 1'b1, 1'b1);
+        slot = put_beats(slot, 50, 1'b0, 1'b1);
+        slot = put_beats(slot, 50, 1'b1, 1'b1);
+        slot = put_beats(slot, 256, 1'b0, 1'b1);
+        held_settings();
+        start_scratch(HELD_BEAT_C, slot);
+        while (pix_taken < 306)
+            @(posedge clk);
+        wait_refused(100, "fill of a frame's last macroblock");
+        read_expect(ADDR_STATUS, STATUS_FRAMING, "STATUS in the fill of a frame's last macroblock");
+        finish_scratch(2, "early pix_tlast in the last macroblock of one frame and the first of the next", value);
+        if (value !== (STATUS_IDLE | STATUS_FRAMING | STATUS_INPUT_HELD))
+            fail($sformatf("STATUS %h after a hold in a frame's first macroblock, expected %h", value,
+                           STATUS_IDLE | STATUS_FRAMING | STATUS_INPUT_HELD));
+
+        // Keep the bit over a fabric reset, and clear it with a core reset
+        reset_pulse(1'b0, 1'b1);
+        wait_ready("hresetn");
+        read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_FRAMING | STATUS_INPUT_HELD, "STATUS after hresetn");
+        reset_pulse(1'b1, 1'b0);
+        wait_ready("rst_n");
+        check_reset_values("after rst_n with INPUT_HELD set");
+        $display("%s: INPUT_HELD kept over hresetn and cleared by rst_n, cycle %0d", test_name, clk_cycle);
+
+        // Enter BIST mode from traffic with bs_tready high. The second pass stops, so the pixel input holds the
+        // second frame's second window under bist_hold, which must not set the bit.
+        run_writes(1'b0, 1'b1, 1'b0, "register setup");
+        stream_start(0, stream_beats, 0, stream_words, 0);
+        while (pix_next < pause_beat - WINDOW_BEATS / 2)
+            @(posedge clk);
+        #(DRIVE_DELAY_NS);
+        bist_mode = 1'b1;
+        word_check = 1'b0;
+        $display("%s: bist_mode raised at beat %0d, word %0d, cycle %0d", test_name, pix_next, words_taken, clk_cycle);
+        refused = held_other_cycles;
+        start_cycle = clk_cycle;
+        while (held_other_cycles - refused < HELD_SETTLE && clk_cycle - start_cycle < HELD_WAIT_MAX)
+            @(posedge clk);
+        if (held_other_cycles - refused < HELD_SETTLE)
+            fail("the input was not held inside a frame in BIST mode");
+        expect_input_held(1'b0, $sformatf("in BIST mode entered from traffic, beat %0d held", pix_next));
+        pix_run = 1'b0;
+        @(posedge clk);
+        #(DRIVE_DELAY_NS);
+        bist_mode = 1'b0;
+        repeat (20) @(posedge clk);
+        reset_pulse(1'b1, 1'b0);
+        word_end = word_next;
+        word_check = 1'b1;
+        wait_ready("rst_n after BIST mode");
+        check_reset_values("after BIST mode from traffic");
+
+        test_held_clear_cycle();
+    endtask
+
+    // ------------------------------------------------------------------
     // Quiet periods
     // ------------------------------------------------------------------
 
@@ -2513,7 +2971,44 @@
     // Sequence
     // ------------------------------------------------------------------
 
+    // Run one test by name
+    task automatic run_test(input string name);
+        case (name)
+            "smoke":        run_case("smoke", 1'b1);
+            "sustained":    test_sustained();
+            "virus":        test_virus();
+            "backpressure": test_backpressure();
+            "ahb":          test_ahb();
+            "reset":        test_reset();
+            "rate":         test_rate();
+            "framing":      run_case("framing", 1'b0);
+            "bist":         test_bist();
+            "corners":      test_corners();
+            "testmode":     test_testmode();
+            "fifo_full":    test_fifo_full();
+            "input_held":   test_input_held();
+            default:        fail($sformatf("unknown test %s", name));
+        endcase
+    endtask
+
+    // Return the sources to their start values and reset both domains, as at power-up
+    task automatic restart_bench();
+        pix_run = 1'b0;
+        pix_hold_beat = -1;
+        pix_gap_percent = 0;
+        pix_long_gaps = 0;
+        pix_forbidden = 1'b0;
+        release_output();
+        repeat (20) @(posedge clk);
+        reset_pulse(1'b1, 1'b1);
+        word_end = word_next;
+        word_check = 1'b1;
+        wait_ready("rst_n and hresetn before the next test");
+        check_reset_values("before the next test");
+    endtask
+
     initial begin
+        string next_name;
         if (!$value$plusargs("test=%s", test_name))
             test_name = "smoke";
         $display("%s: clk period %0.3f ns, hclk period %0.3f ns", test_name, period_ns, HCLK_PERIOD_NS);
@@ -2557,21 +3052,21 @@
         wait_ready("power-up reset");
         $display("%s: out of reset, cycle %0d", test_name, clk_cycle);
 
-        case (test_name)
-            "smoke":        run_case("smoke", 1'b1);
-            "sustained":    test_sustained();
-            "virus":        test_virus();
-            "backpressure": test_backpressure();
-            "ahb":          test_ahb();
-            "reset":        test_reset();
-            "rate":         test_rate();
-            "framing":      run_case("framing", 1'b0);
-            "bist":         test_bist();
-            "corners":      test_corners();
-            "testmode":     test_testmode();
-            "fifo_full":    test_fifo_full();
-            default:        fail($sformatf("unknown test %s", test_name));
-        endcase
+        run_test(test_name);
+
+        // Run a second test with +then=NAME after a reset of both domains, so that one run covers both
+        if ($value$plusargs("then=%s", next_name)) begin
+            if (next_name == "reset" || next_name == "ahb")
+                fail($sformatf("+then=%s: that test needs its own power-up reset", next_name));
+            else begin
+                restart_bench();
+                $display("%s: done, %0d failures, starting %s at cycle %0d", test_name, failures, next_name,
+                         clk_cycle);
+                test_name = next_name;
+                run_start = clk_cycle;
+                run_test(test_name);
+            end
+        end
         finish_run();
     end
 
