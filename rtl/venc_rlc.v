// Run-level coder

module venc_rlc (
    input             clk,
    input             rst,
    output            clk_req,

    input             q_valid,
    input      [1:0]  q_kind,
    input      [51:0] q_level,
    input      [3:0]  q_group,
    input      [2:0]  q_block,
    input             q_mb_first,
    input      [2:0]  q_mb_scale,
    input             q_window_last,
    input             q_frame_last,
    output            q_ready,

    output reg        ev_valid,
    output reg [1:0]  ev_ctrl,
    output reg [1:0]  ev_count,
    output reg [63:0] ev_data,
    output reg        ev_window_last,
    input             ev_ready,

    output            idle
);

    // Kinds of item from the quantizer
    localparam KIND_LEVELS = 2'd0;
    localparam KIND_FRAME  = 2'd1;

    // Transfers to the variable-length coder
    localparam CTRL_EVENTS = 2'd0;
    localparam CTRL_FRAME  = 2'd1;
    localparam CTRL_END    = 2'd2;

    // Event kinds
    localparam EV_AC    = 2'd0;
    localparam EV_DC    = 2'd1;
    localparam EV_EOB   = 2'd2;
    localparam EV_SCALE = 2'd3;

    // Event queue: kind, end of block, payload, last event of a window
    localparam QUEUE = 8;

    wire [22:0] queue [0:QUEUE-1];
    reg [2:0]   queue_wp;
    reg [2:0]   queue_rp;
    reg [3:0]   occupancy;
    reg         end_pending;
    reg [13:0]  neg_pred [0:2];
    reg [5:0]   run;

    wire        out_free = ~ev_valid | ev_ready;
    wire        is_levels = q_kind == KIND_LEVELS;
    wire        is_frame = q_kind == KIND_FRAME;

    // Take a group while five events fit, a frame start or an empty window once drained
    assign q_ready = ~end_pending & (is_levels ? (occupancy <= 4'd3) : ((occupancy == 4'd0) & out_free));

    wire        take = q_valid & q_ready;
    wire        take_levels = take & is_levels;

    // Levels of the group
    wire [3:0]  sign;
    wire [11:0] mag [0:3];
    wire [3:0]  nonzero;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_lane
            assign sign[i] = q_level[13*i+12];
            assign mag[i] = q_level[13*i+11:13*i];
            assign nonzero[i] = mag[i] != 12'd0;
        end
    endgenerate

    wire        dc_group = q_group == 4'd0;
    wire        eob_group = q_group == 4'd15;

    // DC difference against the negated predictor of the component
    wire [1:0]  component = q_block[2] ? (q_block[1] ? 2'd2 : 2'd1) : 2'd0;
    wire [13:0] pred_term = q_mb_first ? 14'd0 : neg_pred[component];
    wire [13:0] dc_mag = {2'b00, mag[0]};
    wire [13:0] dc_diff = (sign[0] ? ~dc_mag : dc_mag) + pred_term + {13'd0, sign[0]};
    wire [13:0] dc_neg_next = sign[0] ? dc_mag : (~dc_mag + 14'd1);

    // Runs of the four positions
    reg  [5:0]  run_at [0:3];
    reg  [5:0]  run_next;
    integer p;

    always @(*) begin
        run_next = dc_group ? 6'd0 : run;
        for (p = 0; p < 4; p = p + 1) begin
            run_at[p] = run_next;
            if (!(dc_group && p == 0)) begin
                if (nonzero[p])
                    run_next = 6'd0;
                else
                    run_next = run_next + 6'd1;
            end
        end
    end

    // Candidate events in order: scale, DC, AC 0 to 3, end of block. An AC event at position 63 is
    // marked, since it ends its block in place of an end of block.
    reg  [21:0] cand [0:6];
    reg  [6:0]  present;
    integer c;

    always @(*) begin
        cand[0] = {EV_SCALE, 17'd0, q_mb_scale};
        cand[1] = {EV_DC, 6'd0, dc_diff};
        for (c = 0; c < 4; c = c + 1)
            cand[2 + c] = {EV_AC, eob_group & (c == 3), run_at[c], sign[c], mag[c]};
        cand[6] = {EV_EOB, 20'd0};

        present[0] = q_mb_first;
        present[1] = dc_group;
        present[2] = ~dc_group & nonzero[0];
        present[3] = nonzero[1];
        present[4] = nonzero[2];
        present[5] = nonzero[3];
        present[6] = eob_group & ~nonzero[3];
    end

    // Pack the present events into consecutive lanes
    reg  [21:0] lane [0:7];
    reg  [2:0]  count;

    always @(*) begin
        for (c = 0; c < 8; c = c + 1)
            lane[c] = cand[6];
        count = 3'd0;
        for (c = 0; c < 7; c = c + 1) begin
            if (present[c]) begin
                lane[count] = cand[c];
                count = count + 3'd1;
            end
        end
    end

    // Events to the output, never two of different windows together
    wire [2:0]  next_rp = queue_rp + 3'd1;
    wire [22:0] head0 = queue[queue_rp];
    wire [22:0] head1 = queue[next_rp];
    wire        pop_two = (occupancy >= 4'd2) & ~head0[0];
    wire        pop_events = out_free & (occupancy != 4'd0);
    wire [1:0]  pops = pop_events ? (pop_two ? 2'd2 : 2'd1) : 2'd0;
    wire        send_end = out_free & end_pending & (occupancy == 4'd0);

    always @(posedge clk) begin
        if (rst) begin
            queue_wp <= 3'd0;
            queue_rp <= 3'd0;
            occupancy <= 4'd0;
            end_pending <= 1'b0;
            ev_valid <= 1'b0;
        end else begin
            if (take_levels)
                queue_wp <= queue_wp + count;
            queue_rp <= queue_rp + {1'b0, pops};
            occupancy <= occupancy + (take_levels ? {1'b0, count} : 4'd0) - {2'd0, pops};

            if (take_levels & q_frame_last)
                end_pending <= 1'b1;
            else if (send_end)
                end_pending <= 1'b0;

            if (out_free)
                ev_valid <= pop_events | send_end | (take & ~is_levels);
        end
    end

    // Queue writes, lane k of the group into entry wp + k
    genvar e;
    generate
        for (e = 0; e < QUEUE; e = e + 1) begin : g_entry
            wire [2:0] offset = e - queue_wp;
            reg  [22:0] entry;

            always @(posedge clk)
                if (take_levels && offset < count)
                    entry <= {lane[offset], q_window_last & (offset == count - 3'd1)};

            assign queue[e] = entry;
        end
    endgenerate

    // Predictors and run
    always @(posedge clk) begin
        if (take_levels) begin
            if (q_mb_first) begin
                neg_pred[1] <= 14'd0;
                neg_pred[2] <= 14'd0;
            end
            if (dc_group)
                neg_pred[component] <= dc_neg_next;
            run <= run_next;
        end
    end

    // Output register
    wire [31:0] lane0 = {head0[22:21], 10'd0, head0[20:1]};
    wire [31:0] lane1 = pop_two ? {head1[22:21], 10'd0, head1[20:1]} : 32'd0;

    always @(posedge clk) begin
        if (out_free) begin
            if (pop_events) begin
                ev_ctrl <= CTRL_EVENTS;
                ev_count <= pops;
                ev_data <= {lane1, lane0};
                ev_window_last <= pop_two ? head1[0] : head0[0];
            end else if (send_end) begin
                ev_ctrl <= CTRL_END;
                ev_count <= 2'd0;
                ev_window_last <= 1'b0;
            end else if (take & is_frame) begin
                ev_ctrl <= CTRL_FRAME;
                ev_count <= 2'd0;
                ev_data <= {24'd0, q_level[39:0]};
                ev_window_last <= 1'b0;
            end else if (take) begin
                ev_ctrl <= q_frame_last ? CTRL_END : CTRL_EVENTS;
                ev_count <= 2'd0;
                ev_window_last <= q_window_last;
            end
        end
    end

    assign idle = (occupancy == 4'd0) & ~ev_valid & ~end_pending;
    assign clk_req = ~idle | q_valid;

endmodule
