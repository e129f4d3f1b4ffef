// Rate controller

module venc_rate_ctrl #(
    parameter TRIAL_SCALES = 1
) (
    input                           clk,
    input                           rst,
    output                          clk_req,

    input                           win_valid,
    input                           win_half,
    input      [4:0]                win_nmb,
    input                           win_first,
    input                           win_last,
    input      [15:0]               win_frame_mbs,
    input      [23:0]               win_frame_words,
    input                           win_fixed,
    input      [2:0]                win_fixed_scale,
    output reg                      win_take,

    output reg                      rec_half,
    output reg [3:0]                rec_mb,
    input      [17:0]               rec_act,
    input      [21:0]               rec_act_sum,
    input      [20*TRIAL_SCALES-1:0] rec_est_sum,

    input                           coded_valid,
    input      [25:0]               coded_bits,

    output reg                      mb_scale_valid,
    output reg [2:0]                mb_scale,
    output reg [3:0]                mb_index,
    output reg                      mb_empty,
    output reg                      mb_window_last,
    output reg                      mb_frame_first,
    output reg                      mb_frame_last,
    output                          mb_half,
    output     [15:0]               mb_frame_mbs,
    output     [23:0]               mb_frame_words,
    input                           mb_scale_ready,

    output                          idle
);

    localparam K = TRIAL_SCALES;

    // Trial scale index i of the trial set
    function integer trial_index;
        input integer count;
        input integer i;
        begin
            if (count == 1)
                trial_index = 3;
            else if (count == 2)
                trial_index = (i == 0) ? 1 : 4;
            else
                trial_index = (i == 0) ? 1 : ((i == 1) ? 3 : 5);
        end
    endfunction

    // Terms of the base-scale test of scale s: A * E[IA] + C * E[IC] <= D * B
    function integer test_term;
        input integer count;
        input integer s;
        input integer field;
        integer i;
        integer a;
        integer ia;
        integer c;
        integer ic;
        integer d;
        begin
            a = 0;
            ia = 0;
            c = 0;
            ic = 0;
            d = 1;
            if (s < trial_index(count, 0)) begin
                a = 2 + trial_index(count, 0) - s;
                d = 2;
            end else if (s >= trial_index(count, count - 1)) begin
                a = 4;
                ia = count - 1;
                d = 4 + s - trial_index(count, count - 1);
            end
            for (i = 0; i < count - 1; i = i + 1) begin
                if (s >= trial_index(count, i) && s < trial_index(count, i + 1)) begin
                    a = trial_index(count, i + 1) - s;
                    ia = i;
                    c = s - trial_index(count, i);
                    ic = i + 1;
                    d = trial_index(count, i + 1) - trial_index(count, i);
                end
            end
            case (field)
                0: test_term = a;
                1: test_term = ia;
                2: test_term = c;
                3: test_term = ic;
                default: test_term = d;
            endcase
        end
    endfunction

    // Window held from take to its last scale
    reg         holding;
    reg         w_half;
    reg [4:0]   w_nmb;
    reg         w_first;
    reg         w_last;
    reg [15:0]  w_frame_mbs;
    reg [23:0]  w_frame_words;
    reg         w_fixed;
    reg [2:0]   w_fixed_scale;

    // Read the window sums from the analyzer, which keeps them until the half is filled again
    wire [21:0]    act_sum = rec_act_sum;
    wire [20*K-1:0] est_sum = rec_est_sum;

    wire take = win_valid & ~holding;
    wire empty_window = (w_nmb == 5'd0);
    wire needs_budget = ~w_fixed & ~empty_window;

    // Frame position and bits left
    reg [15:0]  mbs_left;
    reg [29:0]  left;
    reg [2:0]   coded_pending;
    reg [25:0]  coded_last;

    // Reciprocal of the macroblocks left, radix 4, two digits a cycle
    reg         div_setup;
    reg         div_busy;
    reg [2:0]   div_count;
    reg [15:0]  div_d;
    reg [17:0]  div_d3;
    reg [15:0]  div_rem;
    reg [24:0]  div_quot;
    reg         inv_ready;

    // Budget pipeline
    reg         budget_wait;
    reg         mul_wait;
    reg         mul_busy;
    reg [2:0]   mul_step;
    reg [24:0]  mul_acc;
    reg [5:0]   mul_low;
    reg         budget_stage;
    reg         test_stage;
    reg         base_valid;
    reg [2:0]   base;

    // Activity adjustment pipeline
    reg [4:0]   adj_reads;
    reg         act_valid;
    reg [21:0]  act;
    reg [3:0]   act_mb;
    reg [2:0]   act_step;
    reg         prod_valid;
    reg [21:0]  prod;
    reg [3:0]   prod_mb;
    reg [15:0]  adj_up;
    reg [15:0]  adj_down;
    reg [4:0]   adj_count;

    // Scale handout
    reg [4:0]   hand_mb;

    assign mb_half = w_half;
    assign mb_frame_mbs = w_frame_mbs;
    assign mb_frame_words = w_frame_words;

    // Divider start for the first window of a frame or the next window of this one
    wire [15:0] next_mbs_left = (mbs_left > 16'd16) ? mbs_left - 16'd16 : 16'd0;
    wire        start_first_div = take & win_first & ~win_fixed;
    wire        start_next_div;
    wire [15:0] div_source = start_first_div ? win_frame_mbs : next_mbs_left;
    wire        div_whole = div_source <= 16'd16;

    // Radix-4 division steps of 2^28 by the macroblocks left, over 16
    wire [17:0] rem4_a = {div_rem, 2'b00};
    wire        a_ge3 = rem4_a >= div_d3;
    wire        a_ge2 = rem4_a >= {1'b0, div_d, 1'b0};
    wire        a_ge1 = rem4_a >= {2'b00, div_d};
    wire [1:0]  digit_a = a_ge3 ? 2'd3 : (a_ge2 ? 2'd2 : (a_ge1 ? 2'd1 : 2'd0));
    wire [17:0] rem_a_wide = a_ge3 ? (rem4_a - div_d3) : (a_ge2 ? (rem4_a - {1'b0, div_d, 1'b0}) : (a_ge1 ? (rem4_a - {2'b00, div_d}) : rem4_a));
    wire [15:0] rem_a = rem_a_wide[15:0];

    wire [17:0] rem4_b = {rem_a, 2'b00};
    wire        b_ge3 = rem4_b >= div_d3;
    wire        b_ge2 = rem4_b >= {1'b0, div_d, 1'b0};
    wire        b_ge1 = rem4_b >= {2'b00, div_d};
    wire [1:0]  digit_b = b_ge3 ? 2'd3 : (b_ge2 ? 2'd2 : (b_ge1 ? 2'd1 : 2'd0));
    wire [17:0] rem_b_wide = b_ge3 ? (rem4_b - div_d3) : (b_ge2 ? (rem4_b - {1'b0, div_d, 1'b0}) : (b_ge1 ? (rem4_b - {2'b00, div_d}) : rem4_b));

    wire [24:0] inv = div_quot;

    // Bits left at the start of the window
    wire        coded_ready = (coded_pending == 3'd0) | ((coded_pending == 3'd1) & coded_valid);
    wire [25:0] coded_now = coded_valid ? coded_bits : coded_last;
    wire [29:0] first_left = (w_frame_words == 24'd0) ? 30'd0 : {w_frame_words - 24'd1, 6'd0};
    wire [30:0] left_diff = {1'b0, left} - {5'd0, coded_now};
    wire [29:0] later_left = left_diff[30] ? 30'd0 : left_diff[29:0];
    wire        budget_start = holding & budget_wait & (w_first | coded_ready);
    wire        mul_go = mul_wait & inv_ready;

    // Product of bits left and reciprocal, six bits of LEFT a step
    reg  [5:0]  left_digit;

    always @(*) begin
        case (mul_step)
            3'd0:    left_digit = left[5:0];
            3'd1:    left_digit = left[11:6];
            3'd2:    left_digit = left[17:12];
            3'd3:    left_digit = left[23:18];
            default: left_digit = left[29:24];
        endcase
    end

    wire [24:0] mul_base = mul_go ? 25'd0 : mul_acc;
    wire [30:0] mul_sum = {6'd0, mul_base} + left_digit * inv;
    wire [29:0] window_share = {mul_acc[23:0], mul_low};

    // Take the budget straight from the product, which holds until the next window's budget starts
    wire [29:0] budget = window_share - {4'd0, window_share[29:4]};

    // Base-scale tests
    wire [6:0] pass_now;

    genvar s;
    generate
        for (s = 0; s < 7; s = s + 1) begin : g_test
            localparam integer TA = test_term(K, s, 0);
            localparam integer TIA = test_term(K, s, 1);
            localparam integer TC = test_term(K, s, 2);
            localparam integer TIC = test_term(K, s, 3);
            localparam integer TD = test_term(K, s, 4);

            wire [19:0] est_a = est_sum[20*TIA +: 20];
            wire [19:0] est_c = est_sum[20*TIC +: 20];
            wire [34:0] lhs = est_a * TA + est_c * TC;
            wire [34:0] rhs = budget * TD;

            assign pass_now[s] = lhs <= rhs;
        end
    endgenerate

    reg [2:0] base_now;
    integer i;

    always @(*) begin
        base_now = 3'd7;
        for (i = 6; i >= 0; i = i - 1)
            if (pass_now[i])
                base_now = i[2:0];
    end

    // Scale of the next macroblock
    wire        hand_up = adj_up[hand_mb[3:0]];
    wire        hand_down = adj_down[hand_mb[3:0]];
    wire [2:0]  base_adjusted = (hand_up & (base != 3'd7)) ? base + 3'd1 : ((hand_down & (base != 3'd0)) ? base - 3'd1 : base);
    wire [2:0]  hand_scale = w_fixed ? w_fixed_scale : base_adjusted;
    wire [4:0]  hand_total = empty_window ? 5'd1 : w_nmb;
    wire        hand_ready = w_fixed | empty_window | (base_valid & (adj_count > hand_mb));
    wire        hand_load = holding & (hand_mb < hand_total) & hand_ready & (~mb_scale_valid | mb_scale_ready);
    wire        hand_last = hand_mb == hand_total - 5'd1;
    wire        window_done = mb_scale_valid & mb_scale_ready & mb_window_last;

    assign start_next_div = base_valid & ~w_last & ~div_busy & ~div_setup & ~inv_ready & holding & needs_budget;

    // Window take and handout
    always @(posedge clk) begin
        if (rst) begin
            holding <= 1'b0;
            win_take <= 1'b0;
            rec_half <= 1'b0;
            hand_mb <= 5'd0;
            mb_scale_valid <= 1'b0;
        end else begin
            win_take <= take;

            if (take) begin
                holding <= 1'b1;
                rec_half <= win_half;
                hand_mb <= 5'd0;
            end else if (window_done) begin
                holding <= 1'b0;
            end

            if (hand_load) begin
                mb_scale_valid <= 1'b1;
                hand_mb <= hand_mb + 5'd1;
            end else if (mb_scale_ready) begin
                mb_scale_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            w_half <= win_half;
            w_nmb <= win_nmb;
            w_first <= win_first;
            w_last <= win_last;
            w_frame_mbs <= win_frame_mbs;
            w_frame_words <= win_frame_words;
            w_fixed <= win_fixed;
            w_fixed_scale <= win_fixed_scale;
        end

        if (hand_load) begin
            mb_scale <= hand_scale;
            mb_index <= hand_mb[3:0];
            mb_empty <= empty_window;
            mb_window_last <= hand_last;
            mb_frame_first <= w_first & (hand_mb == 5'd0);
            mb_frame_last <= w_last & hand_last;
        end
    end

    // Frame position, bits left and reports of bits coded
    always @(posedge clk) begin
        if (rst) begin
            mbs_left <= 16'd0;
            coded_pending <= 3'd0;
        end else begin
            if (take) begin
                if (win_first)
                    mbs_left <= win_frame_mbs;
                else
                    mbs_left <= next_mbs_left;
            end

            coded_pending <= coded_pending + {2'd0, window_done} - {2'd0, coded_valid};
        end
    end

    always @(posedge clk) begin
        if (coded_valid)
            coded_last <= coded_bits;

        if (budget_start)
            left <= w_first ? first_left : later_left;
    end

    // Divider
    always @(posedge clk) begin
        if (rst) begin
            div_setup <= 1'b0;
            div_busy <= 1'b0;
            inv_ready <= 1'b0;
        end else begin
            if (start_first_div | start_next_div) begin
                div_setup <= ~div_whole;
                div_busy <= 1'b0;
                inv_ready <= div_whole;
            end else if (div_setup) begin
                div_setup <= 1'b0;
                div_busy <= 1'b1;
            end else if (div_busy & (div_count == 3'd6)) begin
                div_busy <= 1'b0;
                inv_ready <= 1'b1;
            end

            if (mul_go)
                inv_ready <= 1'b0;
        end
    end

    always @(posedge clk) begin
        // Take 2^24 where sixteen macroblocks or fewer are left. Divide 2^28 by more than sixteen starting
        // from the remainder 16, as the quotient then has no bit above 23.
        if (start_first_div | start_next_div) begin
            div_d <= div_source;
            div_quot <= {div_whole, 24'd0};
        end

        if (div_setup) begin
            div_d3 <= {2'b00, div_d} + {1'b0, div_d, 1'b0};
            div_rem <= 16'd16;
            div_count <= 3'd1;
        end else if (div_busy) begin
            div_rem <= rem_b_wide[15:0];
            div_quot <= {div_quot[20:0], digit_a, digit_b};
            div_count <= div_count + 3'd1;
        end
    end

    // Budget sequence
    always @(posedge clk) begin
        if (rst) begin
            budget_wait <= 1'b0;
            mul_wait <= 1'b0;
            mul_busy <= 1'b0;
            budget_stage <= 1'b0;
            test_stage <= 1'b0;
            base_valid <= 1'b0;
        end else begin
            if (take) begin
                budget_wait <= ~win_fixed & (win_nmb != 5'd0);
                base_valid <= 1'b0;
            end else if (budget_start) begin
                budget_wait <= 1'b0;
            end

            if (budget_start)
                mul_wait <= 1'b1;
            else if (mul_go)
                mul_wait <= 1'b0;

            if (mul_go)
                mul_busy <= 1'b1;
            else if (mul_busy & (mul_step == 3'd4))
                mul_busy <= 1'b0;

            budget_stage <= mul_busy & (mul_step == 3'd4);
            test_stage <= budget_stage;

            if (test_stage)
                base_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (budget_start)
            mul_step <= 3'd0;
        else if (mul_go | mul_busy) begin
            mul_step <= mul_step + 3'd1;
            mul_acc <= mul_sum[30:6];
            mul_low <= mul_sum[5:0];
        end

        if (test_stage)
            base <= base_now;
    end

    // Activity adjustment of each macroblock
    wire [22:0] twice_prod = {prod, 1'b0};
    wire [22:0] twice_sum = {act_sum, 1'b0};
    wire        sum_zero = (act_sum == 22'd0);
    // Multiply n by ACT one bit of n a cycle, reading the next record as the last bit is added
    wire        act_last = act_valid & (act_step == 3'd4);
    wire        act_read = ~take & (adj_reads != 5'd0) & (~act_valid | act_last);

    always @(posedge clk) begin
        if (rst) begin
            adj_reads <= 5'd0;
            act_valid <= 1'b0;
            prod_valid <= 1'b0;
            adj_count <= 5'd0;
            rec_mb <= 4'd0;
        end else begin
            if (take) begin
                adj_reads <= win_fixed ? 5'd0 : win_nmb;
                adj_count <= 5'd0;
                rec_mb <= 4'd0;
            end else if (act_read) begin
                adj_reads <= adj_reads - 5'd1;
                rec_mb <= rec_mb + 4'd1;
            end

            if (act_read)
                act_valid <= 1'b1;
            else if (act_last)
                act_valid <= 1'b0;
            prod_valid <= act_last;

            if (prod_valid)
                adj_count <= adj_count + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (act_read) begin
            act <= {4'd0, rec_act};
            act_mb <= rec_mb;
            act_step <= 3'd0;
        end else if (act_valid) begin
            act <= {act[20:0], 1'b0};
            act_step <= act_step + 3'd1;
        end

        if (act_valid) begin
            prod <= ((act_step == 3'd0) ? 22'd0 : prod) + (w_nmb[act_step] ? act : 22'd0);
            prod_mb <= act_mb;
        end

        if (prod_valid) begin
            adj_up[prod_mb] <= ~sum_zero & (prod >= twice_sum);
            adj_down[prod_mb] <= ~sum_zero & (twice_prod < {1'b0, act_sum});
        end
    end

    assign idle = ~holding & ~mb_scale_valid & ~div_setup & ~div_busy & ~win_take;
    assign clk_req = ~idle | win_valid | coded_valid;

endmodule
