// Pixel input and framing

module venc_pixel_in (
    input             clk,
    input             clk_free,
    input             rst,
    output            clk_req,

    input      [31:0] pix_tdata,
    input             pix_tvalid,
    output reg        pix_tready,
    input             pix_tlast,
    input             pix_tuser,

    input             cfg_enable,
    input      [15:0] cfg_frame_mbs,
    input      [23:0] cfg_frame_words,
    input             cfg_fixed,
    input      [2:0]  cfg_fixed_scale,

    input             mb_credit,
    input             bist_hold,

    output reg        px_valid,
    output reg [9:0]  px_sample0,
    output reg [9:0]  px_sample1,
    output reg        px_mb_start,
    output reg        px_mb_end,
    output reg        px_frame_first,
    output reg        px_frame_last,
    output reg        px_close,
    output reg [15:0] fr_frame_mbs,
    output reg [23:0] fr_frame_words,
    output reg        fr_fixed,
    output reg [2:0]  fr_fixed_scale,

    output reg        st_framing,
    output reg        st_input_held,
    output            idle
);

    localparam [9:0] FILL_SAMPLE = 10'd512;

    // Framing state
    reg        synced;
    reg        frame_open;
    reg [15:0] mb_index;
    reg        mb_active;
    reg [7:0]  beat;
    reg        filling;
    reg        discarding;
    reg        held;
    reg        close_pending;
    reg        close_wait;
    reg [19:0] held_samples;
    reg        held_last;

    // Next state
    reg        synced_next;
    reg        frame_open_next;
    reg [15:0] mb_index_next;
    reg        mb_active_next;
    reg [7:0]  beat_next;
    reg        filling_next;
    reg        discarding_next;
    reg        held_next;
    reg        close_pending_next;
    reg        hold_beat;
    reg        out_valid;
    reg [19:0] out_samples;
    reg        out_start;
    reg        out_end;
    reg        out_first;
    reg        out_last;
    reg        out_close;
    reg        framing;
    reg        take_settings;

    wire        take          = pix_tvalid & pix_tready;
    wire [19:0] beat_samples  = {pix_tdata[25:16], pix_tdata[9:0]};
    wire        can_start     = mb_credit & cfg_enable & ~close_wait;
    wire        next_is_last  = (mb_index == fr_frame_mbs - 16'd1);
    wire        first_is_last = (cfg_frame_mbs == 16'd1);

    always @(*) begin
        synced_next        = synced;
        frame_open_next    = frame_open;
        mb_index_next      = mb_index;
        mb_active_next     = mb_active;
        beat_next          = beat;
        filling_next       = filling;
        discarding_next    = discarding;
        held_next          = held;
        close_pending_next = close_pending;
        hold_beat          = 1'b0;
        out_valid          = 1'b0;
        out_samples        = beat_samples;
        out_start          = 1'b0;
        out_end            = 1'b0;
        out_first          = 1'b0;
        out_last           = 1'b0;
        out_close          = 1'b0;
        framing            = 1'b0;
        take_settings      = 1'b0;

        if (filling) begin
            // Fill the rest of the macroblock
            out_valid   = 1'b1;
            out_samples = {FILL_SAMPLE, FILL_SAMPLE};
            out_end     = (beat == 8'd255);
            beat_next   = beat + 8'd1;
            if (beat == 8'd255) begin
                filling_next   = 1'b0;
                mb_active_next = 1'b0;
            end
        end else if (held) begin
            // Close the old frame, then start the new one with the held beat
            if (close_pending) begin
                if (mb_credit) begin
                    out_close          = 1'b1;
                    close_pending_next = 1'b0;
                    frame_open_next    = 1'b0;
                end
            end else if (can_start) begin
                out_valid       = 1'b1;
                out_samples     = held_samples;
                out_start       = 1'b1;
                out_first       = 1'b1;
                out_last        = first_is_last;
                take_settings   = 1'b1;
                held_next       = 1'b0;
                synced_next     = 1'b1;
                frame_open_next = ~first_is_last;
                mb_index_next   = 16'd1;
                mb_active_next  = 1'b1;
                beat_next       = 8'd1;
                if (held_last)
                    filling_next = 1'b1;
            end
        end else if (take) begin
            if (mb_active) begin
                if (pix_tuser) begin
                    // New frame inside a macroblock
                    framing            = 1'b1;
                    hold_beat          = 1'b1;
                    held_next          = 1'b1;
                    filling_next       = 1'b1;
                    close_pending_next = frame_open;
                end else begin
                    out_valid = 1'b1;
                    out_end   = (beat == 8'd255);
                    beat_next = beat + 8'd1;
                    if (beat == 8'd255) begin
                        mb_active_next = 1'b0;
                        if (!pix_tlast) begin
                            // Missing pix_tlast on beat 255
                            framing         = 1'b1;
                            discarding_next = 1'b1;
                        end
                    end else if (pix_tlast) begin
                        // Early pix_tlast
                        framing      = 1'b1;
                        filling_next = 1'b1;
                    end
                end
            end else if (pix_tuser) begin
                // New frame at a macroblock boundary. A held beat reports its early pix_tlast
                // here, so that every beat pulses st_framing once at most.
                discarding_next = 1'b0;
                if (frame_open | ~can_start) begin
                    framing            = frame_open | pix_tlast;
                    hold_beat          = 1'b1;
                    held_next          = 1'b1;
                    close_pending_next = frame_open;
                end else begin
                    out_valid       = 1'b1;
                    out_start       = 1'b1;
                    out_first       = 1'b1;
                    out_last        = first_is_last;
                    take_settings   = 1'b1;
                    synced_next     = 1'b1;
                    frame_open_next = ~first_is_last;
                    mb_index_next   = 16'd1;
                    mb_active_next  = 1'b1;
                    beat_next       = 8'd1;
                    if (pix_tlast) begin
                        framing      = 1'b1;
                        filling_next = 1'b1;
                    end
                end
            end else if (discarding) begin
                // Discard up to and including the next pix_tlast
                if (pix_tlast)
                    discarding_next = 1'b0;
            end else if (synced) begin
                // Next macroblock, or a new frame without pix_tuser. Until the first frame start
                // after a reset nothing has been counted, so those beats are dropped without FRAMING.
                out_valid      = 1'b1;
                out_start      = 1'b1;
                mb_active_next = 1'b1;
                beat_next      = 8'd1;
                if (frame_open) begin
                    out_last        = next_is_last;
                    frame_open_next = ~next_is_last;
                    mb_index_next   = mb_index + 16'd1;
                end else begin
                    framing         = 1'b1;
                    out_first       = 1'b1;
                    out_last        = first_is_last;
                    take_settings   = 1'b1;
                    frame_open_next = ~first_is_last;
                    mb_index_next   = 16'd1;
                end
                if (pix_tlast) begin
                    framing      = 1'b1;
                    filling_next = 1'b1;
                end
            end
        end
    end

    // Accept beat 0 only with window credit, and a new frame only while enabled.
    // Credit cannot fall until this unit starts a macroblock or closes a frame.
    wire boundary_next = ~mb_active_next & ~discarding_next;
    wire ready_next    = ~filling_next & ~held_next &
                         (~boundary_next | (mb_credit & ~out_close & (frame_open_next | (cfg_enable & ~close_wait))));

    // Registers
    always @(posedge clk) begin
        if (rst) begin
            synced        <= 1'b0;
            frame_open    <= 1'b0;
            mb_index      <= 16'd0;
            mb_active     <= 1'b0;
            beat          <= 8'd0;
            filling       <= 1'b0;
            discarding    <= 1'b0;
            held          <= 1'b0;
            close_pending <= 1'b0;
            close_wait    <= 1'b0;
            pix_tready    <= 1'b0;
            px_valid      <= 1'b0;
            px_mb_start   <= 1'b0;
            px_mb_end     <= 1'b0;
            px_frame_first <= 1'b0;
            px_frame_last <= 1'b0;
            px_close      <= 1'b0;
            st_framing    <= 1'b0;
        end else begin
            synced        <= synced_next;
            frame_open    <= frame_open_next;
            mb_index      <= mb_index_next;
            mb_active     <= mb_active_next;
            beat          <= beat_next;
            filling       <= filling_next;
            discarding    <= discarding_next;
            held          <= held_next;
            close_pending <= close_pending_next;
            close_wait    <= out_close;
            pix_tready    <= ready_next;
            px_valid      <= out_valid;
            px_mb_start   <= out_start;
            px_mb_end     <= out_end;
            px_frame_first <= out_first;
            px_frame_last <= out_last;
            px_close      <= out_close;
            st_framing    <= framing;
        end
    end

    // Samples and the held beat; the DCT reads the samples only with px_valid
    always @(posedge clk) begin
        px_sample0 <= out_samples[9:0];
        px_sample1 <= out_samples[19:10];
        if (hold_beat) begin
            held_samples <= beat_samples;
            held_last    <= pix_tlast;
        end
    end

    // Capture the frame settings at the frame's first beat
    always @(posedge clk) begin
        if (rst) begin
            fr_frame_mbs    <= 16'd0;
            fr_frame_words  <= 24'd0;
            fr_fixed        <= 1'b0;
            fr_fixed_scale  <= 3'd0;
        end else if (take_settings) begin
            fr_frame_mbs    <= cfg_frame_mbs;
            fr_frame_words  <= cfg_frame_words;
            fr_fixed        <= cfg_fixed;
            fr_fixed_scale  <= cfg_fixed_scale;
        end
    end

    // Beat held back inside a frame, not for a new frame's first beat and not for BIST. A first beat that waits
    // untaken is known by its own pix_tuser, which stays stable while it waits.
    wire hold_inside = pix_tvalid & ~pix_tready & ~pix_tuser & frame_open & ~held & ~bist_hold;

    // Sample the hold on the ungated clock, since the gate's enable path has no slack for another request term
    always @(posedge clk_free)
        st_input_held <= hold_inside;

    // Clock request and idle
    wire busy = filling | held | close_wait | px_valid | px_close | st_framing;

    assign clk_req = take | busy | (ready_next ^ pix_tready);
    assign idle    = ~busy & ~mb_active;

    // Check only after a core reset has been seen, so that a random start stays quiet
    reg checking;

    initial checking = 1'b0;

    always @(posedge clk) begin
        if (rst === 1'b1)
            checking <= 1'b1;
    end

    // Check the window credit
    always @(posedge clk) begin
        if (checking && rst === 1'b0) begin
            if (out_start)
                assert (mb_credit);
            if (out_close)
                assert (mb_credit);
        end
    end

endmodule
