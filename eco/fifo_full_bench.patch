--- a/tb/venc_tb.sv	2026-12-25 19:23:56.870808793 +0000
+++ b/tb/venc_tb.sv	2026-12-25 19:56:06.893515833 +0000
@@ -40,6 +40,7 @@
     localparam logic [31:0] STATUS_OVERRUN = 32'h2;
     localparam logic [31:0] STATUS_FRAMING = 32'h4;
     localparam logic [31:0] STATUS_SHORTENED = 32'h8;
+    localparam logic [31:0] STATUS_FIFO_FULL = 32'h10;
     localparam logic [31:0] STICKY_BITS    = STATUS_OVERRUN | STATUS_FRAMING | STATUS_SHORTENED;
 
     localparam logic [31:0] HEADER_MARK = 32'h5643_3031;
@@ -2057,6 +2058,438 @@
     endtask
 
     // ------------------------------------------------------------------
+    // FIFO_FULL status bit
+    // ------------------------------------------------------------------
+
+    localparam int MARK_FRAMES = 16;
+    localparam int STALL_LIMIT = 30000;
+
+    // Hold bs_tready low from now until the input is held behind the full output FIFO
+    task automatic stall_output(input string what);
+        int     episodes;
+        longint start_cycle;
+        episodes = full_episodes;
+        start_cycle = clk_cycle;
+        bs_hold_cycles = 1000000;
+        while (full_episodes == episodes && clk_cycle - start_cycle < STALL_LIMIT)
+            @(posedge clk);
+        if (full_episodes == episodes) begin
+            fail($sformatf("%s: the input was not held behind bs_tready low within %0d cycles", what, STALL_LIMIT));
+            finish_run();
+        end
+        $display("%s: output stalled by %s from cycle %0d, input held at beat %0d after %0d words, cycle %0d",
+                 test_name, what, start_cycle, pix_taken, words_taken, clk_cycle);
+    endtask
+
+    task automatic release_output();
+        bs_hold_cycles = 0;
+        bs_ready_percent = 100;
+    endtask
+
+    // Poll STATUS until the channel is idle
+    task automatic wait_idle(output logic [31:0] status_value);
+        int tries;
+        tries = 0;
+        do begin
+            read_value(ADDR_STATUS, status_value);
+            tries = tries + 1;
+        end while (status_value[0] !== 1'b1 && tries < 200);
+        if (status_value[0] !== 1'b1)
+            fail($sformatf("STATUS %h: the channel does not become idle", status_value));
+    endtask
+
+    task automatic expect_fifo_full(input bit expected, input string what);
+        logic [31:0] value;
+        read_value(ADDR_STATUS, value);
+        if (value[4] !== expected)
+            fail($sformatf("%s: STATUS %h, FIFO_FULL expected %b", what, value, expected));
+        else
+            $display("%s: %s, STATUS %h", test_name, what, value);
+    endtask
+
+    // Read every register back with FIFO_FULL as it stands, and with bit 4 of each other register set and then
+    // clear, so that a read leg into bit 4 of the wrong register shows
+    task automatic check_registers(input logic [31:0] status, input int frames, input string what);
+        logic [31:0] ctrl_values  [0:1];
+        logic [31:0] mbs_values   [0:1];
+        logic [31:0] words_values [0:1];
+        logic [31:0] table_values [0:1];
+        logic [11:0] qt_addr;
+        logic [11:0] ct_addr;
+
+        qt_addr = ADDR_QTABLE + 12'h0FC;
+        ct_addr = ADDR_CTABLE + 12'h0FC;
+        ctrl_values[0]  = CTRL_FIXED | 32'h50;
+        ctrl_values[1]  = CTRL_FIXED | 32'h20;
+        mbs_values[0]   = 32'h0000_A5B7;
+        mbs_values[1]   = 32'h0000_5A48;
+        words_values[0] = 32'h003C_5AF0;
+        words_values[1] = 32'h00C3_A50F;
+        table_values[0] = 32'h9E3C_71D5;
+        table_values[1] = 32'h61C3_8E2A;
+
+        for (int i = 0; i < 2; i++) begin
+            write_ok(ADDR_CTRL, ctrl_values[i]);
+            write_ok(ADDR_FRAME_MBS, mbs_values[i]);
+            write_ok(ADDR_FRAME_WORDS, words_values[i]);
+            write_ok(qt_addr, table_values[i]);
+            write_ok(ct_addr, ~table_values[i]);
+            read_expect(ADDR_CTRL, ctrl_values[i], {what, " CTRL"});
+            read_expect(ADDR_FRAME_MBS, mbs_values[i], {what, " FRAME_MBS"});
+            read_expect(ADDR_FRAME_WORDS, words_values[i], {what, " FRAME_WORDS"});
+            read_expect(ADDR_STATUS, status, {what, " STATUS"});
+            read_expect(ADDR_FRAME_COUNT, 32'(frames % 65536), {what, " FRAME_COUNT"});
+            read_expect(ADDR_ID, ID_VALUE, {what, " ID"});
+            read_expect(ADDR_PARAMS, PARAMS_VALUE, {what, " PARAMS"});
+            read_expect(qt_addr, table_values[i], {what, " QTABLE[63]"});
+            read_expect(ct_addr, ~table_values[i], {what, " CTABLE[63]"});
+        end
+
+        // Restore the table words
+        write_ok(qt_addr, setup_value(qt_addr, 32'h0));
+        write_ok(ct_addr, setup_value(ct_addr, 32'h0));
+        $display("%s: every register read with %s, STATUS %h, FRAME_COUNT %0d", test_name, what, status, frames);
+    endtask
+
+    // ------------------------------------------------------------------
+    // FIFO_FULL event in the clearing cycle
+    // ------------------------------------------------------------------
+
+    localparam int OP_NONE  = 0;
+    localparam int OP_READ  = 1;
+    localparam int OP_CLEAR = 2;
+
+    localparam int TRIAL_FRAMES    = 10;
+    localparam int TRIAL_HOLD_MAX  = 4096;
+    localparam int ANCHOR_WAIT_MAX = 20000;
+
+    longint hclk_origin_ps   = -1;
+    longint hclk_period_ps   = 0;
+    longint anchor_offset_ps = -1;
+
+    function automatic longint now_ps();
+        return longint'($realtime * 1000.0);
+    endfunction
+
+    initial begin
+        longint first;
+        @(posedge hclk);
+        first = now_ps();
+        @(posedge hclk);
+        hclk_period_ps = now_ps() - first;
+        hclk_origin_ps = first;
+    end
+
+    // Code two-word frames from a core reset with bs_tready low for the first hold cycles, and access STATUS at
+    // hclk edge access_edge + 1 after the anchor. The result is FIFO_FULL as the access reads it, or as a read
+    // after the stall does. The core runs the same cycles from every anchor, and matched trials anchor at the
+    // same distance from the next hclk edge, so an access at a given edge reaches the core in the same cycle.
+    task automatic mark_trial(input int hold, input int shift, input bit matched, input int access_edge,
+                              input int operation, output bit result);
+        int index;
+        int waited;
+        longint offset;
+        longint anchor_cycle;
+        logic [31:0] value;
+
+        // Restart the core with frames of one macroblock in two words
+        pix_run = 1'b0;
+        word_check = 1'b0;
+        reset_pulse(1'b1, 1'b0);
+        word_end = word_next;
+        release_output();
+        wait_ready("rst_n before a trial");
+        op_fill = 0;
+        void'(op_add(1'b1, ADDR_FRAME_MBS, 32'd1));
+        void'(op_add(1'b1, ADDR_FRAME_WORDS, 32'd2));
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
+        end while (matched && anchor_offset_ps >= 0 && offset != anchor_offset_ps && waited < ANCHOR_WAIT_MAX);
+        if (waited >= ANCHOR_WAIT_MAX) begin
+            fail($sformatf("no clk edge %0d ps before an hclk edge in %0d cycles", anchor_offset_ps, waited));
+            finish_run();
+        end
+        if (matched && anchor_offset_ps < 0)
+            anchor_offset_ps = offset;
+        anchor_cycle = clk_cycle;
+
+        // Stream from shift cycles after the anchor, and access STATUS counted in hclk edges from the anchor
+        fork
+            begin
+                repeat (shift) @(posedge clk);
+                bs_hold_cycles = hold;
+                stream_start(SCRATCH_BEAT, SCRATCH_BEAT + 256 * TRIAL_FRAMES, 0, 0, 0);
+            end
+            begin
+                if (operation != OP_NONE) begin
+                    repeat (access_edge) @(posedge hclk);
+                    #(DRIVE_DELAY_NS);
+                    op_fill = 0;
+                    index = op_add(operation == OP_CLEAR, ADDR_STATUS, STATUS_FIFO_FULL);
+                    ahb_run(1'b1);
+                    if (op_status[index] != OP_OKAY)
+                        fail($sformatf("trial STATUS access: %s", status_name(op_status[index])));
+                    value = op_rdata[index];
+                end
+            end
+        join
+
+        // Read after the stall unless the access was the read
+        if (operation != OP_READ) begin
+            while (clk_cycle < anchor_cycle + shift + hold + 300)
+                @(posedge clk);
+            read_value(ADDR_STATUS, value);
+        end
+        result = value[4];
+        pix_run = 1'b0;
+    endtask
+
+    task automatic test_clear_cycle();
+        bit result;
+        int low;
+        int high;
+        int middle;
+        int hold;
+        int first_edge;
+        int last_edge;
+        int read_edge [0:1];
+
+        // Find the shortest stall that sets the bit, which holds the packer for one cycle
+        mark_trial(TRIAL_HOLD_MAX, 0, 1'b0, 0, OP_NONE, result);
+        if (result !== 1'b1) begin
+            fail($sformatf("bs_tready low for %0d cycles of two-word frames did not set FIFO_FULL", TRIAL_HOLD_MAX));
+            return;
+        end
+        low = 0;
+        high = TRIAL_HOLD_MAX;
+        while (high - low > 1) begin
+            middle = (low + high) / 2;
+            mark_trial(middle, 0, 1'b0, 0, OP_NONE, result);
+            if (result === 1'b1)
+                high = middle;
+            else
+                low = middle;
+        end
+        hold = high;
+        $display("%s: bs_tready low for %0d cycles sets FIFO_FULL, for %0d cycles not, cycle %0d", test_name, hold,
+                 hold - 1, clk_cycle);
+
+        // Find the first hclk edge at which a read sees that event. A stream started one cycle later moves the
+        // event by one cycle, so one of the two shifts puts a clear at the edge before exactly in the event's cycle.
+        for (int shift = 0; shift < 2; shift++) begin
+            if (shift == 0) begin
+                first_edge = int'(real'(hold) * period_ns / HCLK_PERIOD_NS) - 24;
+                last_edge = first_edge + 40;
+            end else begin
+                first_edge = read_edge[0] - 1;
+                last_edge = read_edge[0] + 1;
+            end
+            mark_trial(hold, shift, 1'b1, first_edge, OP_READ, result);
+            if (result !== 1'b0)
+                fail($sformatf("shift %0d: a read at hclk edge %0d already sees the event", shift, first_edge));
+            mark_trial(hold, shift, 1'b1, last_edge, OP_READ, result);
+            if (result !== 1'b1)
+                fail($sformatf("shift %0d: a read at hclk edge %0d does not see the event", shift, last_edge));
+            if (failures > 0)
+                return;
+            low = first_edge;
+            high = last_edge;
+            while (high - low > 1) begin
+                middle = (low + high) / 2;
+                mark_trial(hold, shift, 1'b1, middle, OP_READ, result);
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
+            mark_trial(hold, shift, 1'b1, high - 1, OP_CLEAR, result);
+            if (result !== 1'b1)
+                fail($sformatf("shift %0d: a clear at hclk edge %0d, no later than the event, removed FIFO_FULL",
+                               shift, high - 1));
+            mark_trial(hold, shift, 1'b1, high, OP_CLEAR, result);
+            if (result !== 1'b0)
+                fail($sformatf("shift %0d: a clear at hclk edge %0d, after the event, left FIFO_FULL set", shift,
+                               high));
+            $display("%s: shift %0d, a clear at hclk edge %0d keeps FIFO_FULL and one at edge %0d clears it, cycle %0d",
+                     test_name, shift, high - 1, high, clk_cycle);
+        end
+    endtask
+
+    task automatic test_fifo_full();
+        logic [31:0] value;
+        longint wait_start;
+        int stream_beats;
+        int stream_words;
+        int frames_sent;
+        run_limit = 400000;
+
+        // Code the power-virus content without STRESS, which would keep the register bank's clock gate open
+        load_case("virus");
+        for (int i = 0; i < setup_count; i++)
+            if ({setup_mem[1 + 2 * i][11:2], 2'b00} == ADDR_CTRL)
+                setup_mem[2 + 2 * i] = setup_mem[2 + 2 * i] & ~CTRL_STRESS;
+        run_writes(1'b0, 1'b0, 1'b0, "setup");
+        check_settings("after setup");
+        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after setup");
+        stream_beats = frame_start_beat(2);
+        stream_words = frame_end_word(1);
+
+        // Fill the FIFO with words of two long frames, enough to hold the input. Nothing else wakes the register
+        // bank here, so the first read sees the bit only if the event opened the bank's clock gate.
+        stream_start(0, stream_beats, 0, stream_words, 0);
+        stall_output("FIFO words");
+        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS in a stall on FIFO words");
+
+        // Clear while the event lasts, which must leave the bit set
+        write_ok(ADDR_STATUS, STATUS_FIFO_FULL);
+        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS after a clear in a stall on FIFO words");
+
+        // Drain and check every word, after which the bit must still be set
+        release_output();
+        stream_finish("long frames");
+        check_frames(2, info_words0);
+        frames_sent = 2;
+        wait_idle(value);
+        if (value !== (STATUS_IDLE | STATUS_FIFO_FULL))
+            fail($sformatf("STATUS %h after the stall on FIFO words, expected %h", value,
+                           STATUS_IDLE | STATUS_FIFO_FULL));
+
+        // Clear with every other bit written 1, then with bit 4 alone
+        write_ok(ADDR_STATUS, ~STATUS_FIFO_FULL);
+        read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_FIFO_FULL, "STATUS after writing 1 to every bit but 4");
+        check_registers(STATUS_IDLE | STATUS_FIFO_FULL, frames_sent, "FIFO_FULL set");
+        write_ok(ADDR_STATUS, STATUS_FIFO_FULL);
+        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing FIFO_FULL");
+        check_registers(STATUS_IDLE, frames_sent, "FIFO_FULL clear");
+
+        // Build frames of one macroblock each, which code into two words, so the frame marks fill while the
+        // FIFO holds a few words
+        for (int f = 0; f < MARK_FRAMES; f++)
+            for (int b = 0; b < 256; b++) begin
+                pixel_mem[SCRATCH_BEAT + 1 + 256 * f + b] = pixel_mem[1 + b];
+                pixel_mem[SCRATCH_BEAT + 1 + 256 * f + b][33] = (b == 0);
+                pixel_mem[SCRATCH_BEAT + 1 + 256 * f + b][32] = (b == 255);
+            end
+        write_ok(ADDR_FRAME_MBS, 32'd1);
+        write_ok(ADDR_FRAME_WORDS, 32'd2);
+        write_ok(ADDR_CTRL, CTRL_ENABLE | CTRL_FIXED);
+        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS before the two-word frames");
+
+        // Stall on frame marks, and clear while the event lasts
+        word_check = 1'b0;
+        stream_start(SCRATCH_BEAT, SCRATCH_BEAT + 256 * MARK_FRAMES, 0, 0, 0);
+        stall_output("frame marks");
+        expect_fifo_full(1'b1, "in a stall on frame marks");
+        write_ok(ADDR_STATUS, STATUS_FIFO_FULL);
+        expect_fifo_full(1'b1, "after a clear in a stall on frame marks");
+
+        // Drain the frames, two words each
+        release_output();
+        wait_start = clk_cycle;
+        while (frames_taken < MARK_FRAMES && clk_cycle - wait_start < STALL_LIMIT)
+            @(posedge clk);
+        stream_finish("two-word frames");
+        word_check = 1'b1;
+        check_frames(MARK_FRAMES, 2);
+        if (words_taken != 2 * MARK_FRAMES)
+            fail($sformatf("%0d words in %0d two-word frames", words_taken, frames_taken));
+        frames_sent = frames_sent + MARK_FRAMES;
+        wait_idle(value);
+        if (value[4] !== 1'b1)
+            fail($sformatf("STATUS %h after the stall on frame marks, FIFO_FULL expected", value));
+
+        // Read every register with the bit set and clear, now with bit 4 of FRAME_COUNT set
+        write_ok(ADDR_STATUS, ~STATUS_FIFO_FULL);
+        read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_FIFO_FULL, "STATUS after the two-word frames");
+        check_registers(STATUS_IDLE | STATUS_FIFO_FULL, frames_sent, "FIFO_FULL set after frame marks");
+        write_ok(ADDR_STATUS, STATUS_FIFO_FULL);
+        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing FIFO_FULL");
+        check_registers(STATUS_IDLE, frames_sent, "FIFO_FULL clear after frame marks");
+
+        // Keep the bit over a fabric reset in a stall, then clear it with a core reset in the same stall
+        run_writes(1'b0, 1'b1, 1'b0, "register setup");
+        stream_start(0, stream_beats, 0, stream_words, frames_sent);
+        stall_output("FIFO words");
+        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS in a stall before hresetn");
+        reset_pulse(1'b0, 1'b1);
+        wait_ready("hresetn");
+        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS after hresetn in a stall");
+        check_settings("after hresetn in a stall");
+        pix_run = 1'b0;
+        reset_pulse(1'b1, 1'b0);
+        word_end = word_next;
+        release_output();
+        wait_ready("rst_n");
+        check_reset_values("after rst_n in a stall");
+        $display("%s: FIFO_FULL kept over hresetn and cleared by rst_n in a stall, cycle %0d", test_name, clk_cycle);
+
+        // Enter BIST mode from traffic with bs_tready high, which holds the packer but must not set the bit
+        run_writes(1'b0, 1'b1, 1'b0, "register setup");
+        stream_start(0, stream_beats, 0, stream_words, 0);
+        while (words_taken < 200)
+            @(posedge clk);
+        #(DRIVE_DELAY_NS);
+        bist_mode = 1'b1;
+        word_check = 1'b0;
+        $display("%s: bist_mode raised at beat %0d, word %0d, cycle %0d", test_name, pix_taken, words_taken, clk_cycle);
+        repeat (300) @(posedge clk);
+        pix_run = 1'b0;
+        expect_fifo_full(1'b0, "in BIST mode entered with bs_tready high");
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
+        // Enter BIST mode in a stall, where the hold ends the event, so a clear must then hold
+        run_writes(1'b0, 1'b1, 1'b0, "register setup");
+        stream_start(0, stream_beats, 0, stream_words, 0);
+        stall_output("FIFO words");
+        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS in a stall before BIST mode");
+        @(posedge clk);
+        #(DRIVE_DELAY_NS);
+        bist_mode = 1'b1;
+        word_check = 1'b0;
+        repeat (300) @(posedge clk);
+        write_ok(ADDR_STATUS, STATUS_FIFO_FULL);
+        expect_fifo_full(1'b0, "after a clear in BIST mode entered in a stall");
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
+        check_reset_values("after BIST mode in a stall");
+
+        test_clear_cycle();
+    endtask
+
+    // ------------------------------------------------------------------
     // Quiet periods
     // ------------------------------------------------------------------
 
@@ -2136,6 +2569,7 @@
             "bist":         test_bist();
             "corners":      test_corners();
             "testmode":     test_testmode();
+            "fifo_full":    test_fifo_full();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
