// AHB-Lite slave

module venc_ahb (
    input             hclk,
    input             rst,

    input             ahb_sel,
    input      [11:0] ahb_addr,
    input      [1:0]  ahb_trans,
    input             ahb_write,
    input      [2:0]  ahb_size,
    input      [31:0] ahb_wdata,
    input             ahb_ready,
    output reg        ahb_readyout,
    output reg        ahb_resp,
    output reg [31:0] ahb_rdata,

    output reg        hx_req,
    output reg        hx_write,
    output     [11:0] hx_addr,
    output reg [31:0] hx_wdata,
    input             hx_ack,
    input             hx_error,
    input      [31:0] hx_rdata,
    input             core_in_reset
);

    localparam IDLE  = 3'd0;
    localparam FIRST = 3'd1;
    localparam HOLD  = 3'd2;
    localparam WAIT  = 3'd3;
    localparam ERROR = 3'd4;
    localparam PARK  = 3'd5;

    reg [2:0]  state;
    reg [11:2] stage_addr;
    reg [11:2] word_addr;
    reg        stage_write;
    reg        stage_size_ok;
    reg [31:0] stage_wdata;
    reg        tail_take;

    wire ack_seen;
    wire core_reset_seen;

    // Take word accesses only, so the byte address bits never cross
    assign hx_addr = {word_addr, 2'b00};

    // Synchronize the acknowledge and the core's reset state
    venc_sync u_ack_sync (
        .clk (hclk),
        .d   (hx_ack),
        .q   (ack_seen)
    );

    venc_sync u_core_reset_sync (
        .clk (hclk),
        .d   (core_in_reset),
        .q   (core_reset_seen)
    );

    // Transfer decode
    wire take = ahb_sel & ahb_trans[1] & ahb_ready & ahb_readyout;
    wire size_ok = ahb_size == 3'b010;
    wire launch = (state == WAIT) & ~core_reset_seen & ~hx_req & ~ack_seen;
    wire answer = (state == WAIT) & ~core_reset_seen & hx_req & ack_seen;

    // Stage the address phase and the first data-phase cycle. These and the payload are never reset, so that a
    // fabric reset cannot change what the core may still be taking.
    always @(posedge hclk) begin
        if (take) begin
            stage_addr <= ahb_addr[11:2];
            stage_write <= ahb_write;
            stage_size_ok <= size_ok;
        end
        if (state == FIRST || state == PARK)
            stage_wdata <= ahb_wdata;
        if (launch) begin
            word_addr <= stage_addr;
            hx_write <= stage_write;
            hx_wdata <= stage_wdata;
        end
    end

    // Mark a transfer taken while the synchronized reset still acts
    always @(posedge hclk)
        tail_take <= take & rst;

    // Transfer sequence and response. The reset acts two hclk edges after hresetn rises, while a master may
    // start at the first. A transfer taken at either edge waits in PARK until the reset ends and is then served.
    // The master keeps ahb_trans IDLE while hresetn is low, so nothing else reaches PARK.
    always @(posedge hclk) begin
        if (rst) begin
            state <= (take | tail_take) ? PARK : IDLE;
            ahb_readyout <= ~(take | tail_take);
            ahb_resp <= 1'b0;
            ahb_rdata <= 32'd0;
            hx_req <= 1'b0;
        end else begin
            ahb_rdata <= 32'd0;
            case (state)
                IDLE: begin
                    ahb_readyout <= 1'b1;
                    ahb_resp <= 1'b0;
                    if (take && (!size_ok || core_reset_seen)) begin
                        state <= ERROR;
                        ahb_readyout <= 1'b0;
                        ahb_resp <= 1'b1;
                    end else if (take) begin
                        state <= FIRST;
                        ahb_readyout <= 1'b0;
                    end
                end
                // Decide a parked transfer as a new one, with its write data taken at this edge
                PARK: begin
                    if (!stage_size_ok || core_reset_seen) begin
                        state <= ERROR;
                        ahb_resp <= 1'b1;
                    end else begin
                        state <= HOLD;
                    end
                end
                // Launch no earlier than two edges after the write data was taken. A transfer that meets a
                // falling hresetn is then cut by the synchronized reset before its request rises.
                FIRST, HOLD: begin
                    if (core_reset_seen) begin
                        state <= ERROR;
                        ahb_resp <= 1'b1;
                    end else begin
                        state <= (state == FIRST) ? HOLD : WAIT;
                    end
                end
                WAIT: begin
                    // Withdraw the request when the core enters reset
                    if (core_reset_seen) begin
                        state <= ERROR;
                        ahb_resp <= 1'b1;
                        hx_req <= 1'b0;
                    end
                    if (launch)
                        hx_req <= 1'b1;
                    if (answer) begin
                        hx_req <= 1'b0;
                        if (hx_error) begin
                            state <= ERROR;
                            ahb_resp <= 1'b1;
                        end else begin
                            state <= IDLE;
                            ahb_readyout <= 1'b1;
                            ahb_rdata <= hx_write ? 32'd0 : hx_rdata;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                    ahb_readyout <= 1'b1;
                    ahb_resp <= 1'b1;
                end
            endcase
        end
    end

endmodule
