// Output FIFO and bitstream master

module venc_out_fifo (
    input             clk,
    input             rst,
    output            clk_req,
    input             stress,
    input             bist_hold,

    input             pk_valid,
    input      [63:0] pk_word,
    input             pk_last,
    output            pk_ready,

    output reg        fs_wmen,
    output reg        fs_wen,
    output reg [8:0]  fs_waddr,
    output reg [63:0] fs_din,
    output reg        fs_rmen,
    output reg        fs_ren,
    output reg [8:0]  fs_raddr,
    input      [63:0] fs_dout,

    output reg [63:0] bs_tdata,
    output reg        bs_tvalid,
    input             bs_tready,
    output reg        bs_tlast,

    output reg        st_frame_sent,
    output reg        st_fifo_full,
    output            idle
);

    // Words read but not yet sent: three in the read pipeline, the skid entries and the output
    localparam CREDITS = 5;
    localparam SKID = 4;
    localparam MARKS = 4;

    reg [9:0]   write_ptr;
    reg [9:0]   read_ptr;

    // Slot of each frame's last word, in order
    reg [8:0]   mark_slot [0:MARKS-1];
    reg [1:0]   mark_wp;
    reg [1:0]   mark_rp;
    reg [2:0]   mark_count;

    wire        full = (write_ptr[9] != read_ptr[9]) & (write_ptr[8:0] == read_ptr[8:0]);
    wire        empty = write_ptr == read_ptr;
    wire        marks_full = mark_count == MARKS;

    // Pointers are compared as registered, so a slot read in one cycle is written one edge later at the earliest
    assign pk_ready = ~full & ~(pk_last & marks_full) & ~bist_hold;

    wire        write = pk_valid & pk_ready;

    // Packer held back by a full FIFO or full frame marks, not by a BIST hold
    wire        held_full = pk_valid & ~bist_hold & (full | (pk_last & marks_full));

    reg [2:0]   outstanding;

    wire        read = ~empty & (outstanding < CREDITS) & ~bist_hold;
    wire        read_last = (mark_count != 3'd0) & (mark_slot[mark_rp] == read_ptr[8:0]);
    wire        send = bs_tvalid & bs_tready;

    // SRAM ports
    always @(posedge clk) begin
        if (rst) begin
            fs_wmen <= 1'b0;
            fs_wen <= 1'b0;
            fs_rmen <= 1'b0;
            fs_ren <= 1'b0;
        end else begin
            fs_wmen <= write;
            fs_wen <= write;
            fs_rmen <= (read | stress) & ~bist_hold;
            fs_ren <= (read | stress) & ~bist_hold;
        end
    end

    // Read an idle cycle half the FIFO away from the write pointer under STRESS
    always @(posedge clk) begin
        if (write) begin
            fs_waddr <= write_ptr[8:0];
            fs_din <= pk_word;
        end

        if (read)
            fs_raddr <= read_ptr[8:0];
        else
            fs_raddr <= write_ptr[8:0] ^ 9'h100;
    end

    // Pointers and marks
    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 10'd0;
            read_ptr <= 10'd0;
            mark_wp <= 2'd0;
            mark_rp <= 2'd0;
            mark_count <= 3'd0;
        end else begin
            if (write)
                write_ptr <= write_ptr + 10'd1;
            if (read)
                read_ptr <= read_ptr + 10'd1;
            if (write & pk_last)
                mark_wp <= mark_wp + 2'd1;
            if (read & read_last)
                mark_rp <= mark_rp + 2'd1;
            mark_count <= mark_count + {2'd0, write & pk_last} - {2'd0, read & read_last};
        end
    end

    always @(posedge clk) begin
        if (write & pk_last)
            mark_slot[mark_wp] <= write_ptr[8:0];
    end

    // Read pipeline to the SRAM data register
    reg [2:0]   read_valid;
    reg [2:0]   read_tlast;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 3'b000;
        end else begin
            read_valid <= {read_valid[1:0], read};
        end
        read_tlast <= {read_tlast[1:0], read_last};
    end

    wire        arrive = read_valid[2];

    // Skid entries behind the output register
    reg [63:0]  skid_data [0:SKID-1];
    reg         skid_last [0:SKID-1];
    reg [1:0]   skid_wp;
    reg [1:0]   skid_rp;
    reg [2:0]   skid_count;

    wire        out_free = ~bs_tvalid | bs_tready;
    wire        from_skid = out_free & (skid_count != 3'd0);
    wire        bypass = out_free & (skid_count == 3'd0) & arrive;
    wire        to_skid = arrive & ~bypass;

    always @(posedge clk) begin
        if (rst) begin
            skid_wp <= 2'd0;
            skid_rp <= 2'd0;
            skid_count <= 3'd0;
            bs_tvalid <= 1'b0;
            outstanding <= 3'd0;
            st_frame_sent <= 1'b0;
            st_fifo_full <= 1'b0;
        end else begin
            if (to_skid)
                skid_wp <= skid_wp + 2'd1;
            if (from_skid)
                skid_rp <= skid_rp + 2'd1;
            skid_count <= skid_count + {2'd0, to_skid} - {2'd0, from_skid};

            if (out_free)
                bs_tvalid <= from_skid | bypass;

            outstanding <= outstanding + {2'd0, read} - {2'd0, send};
            st_frame_sent <= send & bs_tlast;
            st_fifo_full <= held_full;
        end
    end

    always @(posedge clk) begin
        if (to_skid) begin
            skid_data[skid_wp] <= fs_dout;
            skid_last[skid_wp] <= read_tlast[2];
        end

        if (from_skid)
            bs_tdata <= skid_data[skid_rp];
        else if (bypass)
            bs_tdata <= fs_dout;

        // Reset the frame mark so that no control output is unknown after reset
        if (rst)
            bs_tlast <= 1'b0;
        else if (from_skid)
            bs_tlast <= skid_last[skid_rp];
        else if (bypass)
            bs_tlast <= read_tlast[2];
    end

    assign idle = empty & (outstanding == 3'd0) & ~st_frame_sent;
    assign clk_req = ~idle | pk_valid | fs_wmen | fs_rmen;

endmodule
