// Register bank

module venc_regs #(
    parameter TRIAL_SCALES = 1
) (
    input             clk,
    input             rst,
    output            clk_req,

    input             hx_req_sync,
    input             hx_write,
    input      [11:0] hx_addr,
    input      [31:0] hx_wdata,
    output reg        hx_ack,
    output reg        hx_error,
    output reg [31:0] hx_rdata,
    output reg        core_in_reset,

    output reg        cfg_enable,
    output reg        cfg_stress,
    output reg        cfg_fixed,
    output reg [2:0]  cfg_fixed_scale,
    output reg [15:0] cfg_frame_mbs,
    output reg [23:0] cfg_frame_words,

    input             core_idle,
    input             st_framing,
    input             st_overrun,
    input             st_shortened,
    input             st_frame_sent,
    input             st_fifo_full,
    input             st_input_held,

    output reg        qt_req,
    output            qt_write,
    output     [7:0]  qt_addr,
    output     [31:0] qt_wdata,
    input             qt_ack,
    input      [31:0] qt_rdata,
    output reg        ct_req,
    output            ct_write,
    output     [7:0]  ct_addr,
    output     [31:0] ct_wdata,
    input             ct_ack,
    input      [31:0] ct_rdata
);

    localparam [31:0] ID_VALUE = 32'h56454E43;

    localparam [1:0] AREA_REGS   = 2'd0;
    localparam [1:0] AREA_QTABLE = 2'd1;
    localparam [1:0] AREA_CTABLE = 2'd2;

    localparam [7:0] REG_CTRL        = 8'd0;
    localparam [7:0] REG_FRAME_MBS   = 8'd1;
    localparam [7:0] REG_FRAME_WORDS = 8'd2;
    localparam [7:0] REG_STATUS      = 8'd3;
    localparam [7:0] REG_FRAME_COUNT = 8'd4;
    localparam [7:0] REG_ID          = 8'd5;
    localparam [7:0] REG_PARAMS      = 8'd6;

    reg        overrun;
    reg        framing;
    reg        shortened;
    reg        fifo_full;
    reg        input_held;
    reg [15:0] frame_count;
    reg        table_busy;
    reg        table_code;
    reg        table_write;
    reg [7:0]  table_addr;
    reg [31:0] table_wdata;

    wire [1:0] area = hx_addr[11:10];
    wire [7:0] index = hx_addr[9:2];

    // New request, seen once until the acknowledge falls
    wire start = hx_req_sync & ~hx_ack & ~table_busy;
    wire register_access = start & (area == AREA_REGS);
    wire table_access = start & ((area == AREA_QTABLE) | (area == AREA_CTABLE));
    wire table_issue = table_access & core_idle;
    wire answer_now = start & ~table_issue;
    wire table_done = table_busy & (table_code ? ct_ack : qt_ack);
    wire write_ctrl = register_access & hx_write & (index == REG_CTRL);
    wire write_status = register_access & hx_write & (index == REG_STATUS);

    // Register read
    reg [31:0] read_data;
    always @(*) begin
        case (index)
            REG_CTRL:        read_data = {25'd0, cfg_fixed_scale, 1'b0, cfg_fixed, cfg_stress, cfg_enable};
            REG_FRAME_MBS:   read_data = {16'd0, cfg_frame_mbs};
            REG_FRAME_WORDS: read_data = {8'd0, cfg_frame_words};
            REG_STATUS:      read_data = {26'd0, input_held, fifo_full, shortened, framing, overrun, core_idle};
            REG_FRAME_COUNT: read_data = {16'd0, frame_count};
            REG_ID:          read_data = ID_VALUE;
            REG_PARAMS:      read_data = TRIAL_SCALES;
            default:         read_data = 32'd0;
        endcase
    end

    wire register_error = index > REG_PARAMS;

    // Settings, status and handshake
    always @(posedge clk) begin
        if (rst) begin
            core_in_reset <= 1'b1;
            hx_ack <= 1'b0;
            cfg_enable <= 1'b0;
            cfg_stress <= 1'b0;
            cfg_fixed <= 1'b0;
            cfg_fixed_scale <= 3'd0;
            cfg_frame_mbs <= 16'd0;
            cfg_frame_words <= 24'd0;
            overrun <= 1'b0;
            framing <= 1'b0;
            shortened <= 1'b0;
            fifo_full <= 1'b0;
            input_held <= 1'b0;
            frame_count <= 16'd0;
            table_busy <= 1'b0;
            qt_req <= 1'b0;
            ct_req <= 1'b0;
        end else begin
            core_in_reset <= 1'b0;
            qt_req <= 1'b0;
            ct_req <= 1'b0;

            // Drop the acknowledge once the request has fallen
            if (hx_ack && !hx_req_sync)
                hx_ack <= 1'b0;

            // Answer a register access or an error at once
            if (answer_now)
                hx_ack <= 1'b1;

            // Write the settings
            if (write_ctrl) begin
                cfg_enable <= hx_wdata[0];
                cfg_stress <= hx_wdata[1];
                cfg_fixed <= hx_wdata[2];
                cfg_fixed_scale <= hx_wdata[6:4];
            end
            if (register_access && hx_write && index == REG_FRAME_MBS)
                cfg_frame_mbs <= hx_wdata[15:0];
            if (register_access && hx_write && index == REG_FRAME_WORDS)
                cfg_frame_words <= hx_wdata[23:0];

            // Keep sticky status, where a new event wins over a clear in the same cycle
            if (st_overrun)
                overrun <= 1'b1;
            else if (write_status && hx_wdata[1])
                overrun <= 1'b0;
            if (st_framing)
                framing <= 1'b1;
            else if (write_status && hx_wdata[2])
                framing <= 1'b0;
            if (st_shortened)
                shortened <= 1'b1;
            else if (write_status && hx_wdata[3])
                shortened <= 1'b0;
            if (st_fifo_full)
                fifo_full <= 1'b1;
            else if (write_status && hx_wdata[4])
                fifo_full <= 1'b0;
            if (st_input_held)
                input_held <= 1'b1;
            else if (write_status && hx_wdata[5])
                input_held <= 1'b0;

            // Count frames sent
            if (st_frame_sent)
                frame_count <= frame_count + 16'd1;

            // Issue a table access and wait for its answer
            if (table_issue) begin
                table_busy <= 1'b1;
                qt_req <= area == AREA_QTABLE;
                ct_req <= area == AREA_CTABLE;
            end
            if (table_done) begin
                table_busy <= 1'b0;
                hx_ack <= 1'b1;
            end
        end
    end

    // Answer payload and table request, held until the next access and never reset
    always @(posedge clk) begin
        if (answer_now) begin
            hx_error <= ~register_access | register_error;
            hx_rdata <= read_data;
        end
        if (table_issue) begin
            table_code <= area == AREA_CTABLE;
            table_write <= hx_write;
            table_addr <= index;
            table_wdata <= hx_wdata;
        end
        if (table_done) begin
            hx_error <= 1'b0;
            hx_rdata <= table_code ? ct_rdata : qt_rdata;
        end
    end

    assign qt_write = table_write;
    assign qt_addr = table_addr;
    assign qt_wdata = table_wdata;
    assign ct_write = table_write;
    assign ct_addr = table_addr;
    assign ct_wdata = table_wdata;

    // Clock while a request, a table access, an event or the end of reset is pending
    assign clk_req = (hx_req_sync ^ hx_ack) | table_busy | st_framing | st_overrun | st_shortened | st_frame_sent | st_fifo_full | st_input_held | core_in_reset;

endmodule
