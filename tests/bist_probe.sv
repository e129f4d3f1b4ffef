// March C- probe at the SRAMs' BIST pins

// Follow every BIST access of one SRAM against the March C- of the specification: up w0, up r0 w1, up r1 w0,
// down r0 w1, down r1 w0, down r0, first on a solid and then on a checkerboard background. A run starts again at
// each rise of BIST_EN, and the one that ends with bist_done must be whole, with no access after it.
module venc_march_probe #(
    parameter int ADDR_BITS = 9,
    parameter int WIDTH = 64
) (
    input                 clk,
    input                 checking,
    input                 bist_en,
    input                 a_men,
    input                 a_wen,
    input                 a_ren,
    input [ADDR_BITS-1:0] a_addr,
    input [WIDTH-1:0]     a_din,
    input [WIDTH-1:0]     a_bm,
    input [WIDTH-1:0]     a_dout,
    input                 b_men,
    input                 b_wen,
    input                 b_ren,
    input [ADDR_BITS-1:0] b_addr,
    input [WIDTH-1:0]     b_dout
);

    localparam int DEPTH = 1 << ADDR_BITS;
    localparam int ELEMENTS = 6;
    localparam int REPORTED_ERRORS = 5;

    // Elements: their number of operations, the first one's kind and value, and the direction. A second operation
    // writes the inverse of the first one's value.
    localparam bit [1:0] OPERATIONS [ELEMENTS] = '{2'd1, 2'd2, 2'd2, 2'd2, 2'd2, 2'd1};
    localparam bit       FIRST_WRITE [ELEMENTS] = '{1, 0, 0, 0, 0, 0};
    localparam bit       FIRST_VALUE [ELEMENTS] = '{0, 0, 1, 0, 1, 0};
    localparam bit       DOWN [ELEMENTS] = '{0, 0, 0, 1, 1, 1};

    // Position in the March
    int background;
    int element;
    int word;
    int operation;
    bit finished;
    bit lost;
    int writes;
    int reads;
    int errors = 0;
    bit en_last = 1'b0;
    bit done_last = 1'b0;
    string path;

    // Read waiting for its data at the next edge
    bit             read_waiting = 1'b0;
    bit             read_port_b;
    bit [WIDTH-1:0] read_expected;
    int             read_address;

    // Word of a value on a background: the checkerboard flips the even bits on odd words and the odd bits on even ones
    function automatic bit [WIDTH-1:0] word_of(input bit value, input int back, input int address);
        for (int j = 0; j < WIDTH; j++)
            word_of[j] = value ^ (back[0] & (address[0] ^ j[0]));
    endfunction

    function automatic string where_in_march();
        return $sformatf("background %0d, element %0d, word %0d of %0d, operation %0d", background, element, word,
                         DEPTH, operation);
    endfunction

    task automatic complain(input string text);
        errors = errors + 1;
        if (errors <= REPORTED_ERRORS)
            $error("bist probe: %s: %s", path, text);
    endtask

    task automatic restart();
        background = 0;
        element = 0;
        word = 0;
        operation = 0;
        finished = 1'b0;
        lost = 1'b0;
        writes = 0;
        reads = 0;
    endtask

    task automatic advance();
        operation = operation + 1;
        if (operation < OPERATIONS[element])
            return;
        operation = 0;
        word = word + 1;
        if (word < DEPTH)
            return;
        word = 0;
        element = element + 1;
        if (element < ELEMENTS)
            return;
        element = 0;
        background = background + 1;
        if (background == 2)
            finished = 1'b1;
    endtask

    initial begin
        path = $sformatf("%m");
        restart();
    end

    wire a_write = a_men & a_wen;
    wire a_read = a_men & a_ren & ~a_wen;
    wire b_write = b_men & b_wen;
    wire b_read = b_men & b_ren & ~b_wen;

    always @(posedge clk) begin
        bit        write;
        bit        value;
        int        address;
        int        expected_address;
        bit        expected_write;
        bit [WIDTH-1:0] expected;

        // Check the data of the read one edge before
        if (read_waiting) begin
            if ((read_port_b ? b_dout : a_dout) !== read_expected)
                complain($sformatf("read of word %0d gave %h, %h expected", read_address,
                                   read_port_b ? b_dout : a_dout, read_expected));
            read_waiting = 1'b0;
        end

        if (checking) begin
            if (bist_en === 1'b1 && en_last !== 1'b1)
                restart();

            if (bist_en !== 1'b1 && bist_en !== 1'b0)
                complain($sformatf("BIST_EN %b", bist_en));
            else if (bist_en === 1'b0) begin
                // Require the BIST enables low while the macro takes its functional pins
                if ({a_men, a_wen, a_ren, b_men, b_wen, b_ren} !== 6'd0)
                    complain($sformatf("BIST MEN, WEN, REN %b%b%b and %b%b%b with BIST_EN low", a_men, a_wen, a_ren,
                                       b_men, b_wen, b_ren));
            end else begin
                // Require MEN with every WEN or REN, and at most one access in a cycle
                if ($isunknown({a_men, a_wen, a_ren, b_men, b_wen, b_ren}))
                    complain($sformatf("BIST MEN, WEN, REN %b%b%b and %b%b%b unknown", a_men, a_wen, a_ren, b_men,
                                       b_wen, b_ren));
                else if ((a_wen | a_ren) & ~a_men)
                    complain($sformatf("BIST WEN %b, REN %b without MEN at %s", a_wen, a_ren, where_in_march()));
                else if ((b_wen | b_ren) & ~b_men)
                    complain($sformatf("port B BIST WEN %b, REN %b without MEN at %s", b_wen, b_ren, where_in_march()));
                else if (a_write + a_read + b_write + b_read > 1)
                    complain($sformatf("two accesses in one cycle at %s", where_in_march()));
                else if (a_men & a_wen & a_ren)
                    complain($sformatf("read and write at once at %s", where_in_march()));
                else if (a_write | a_read | b_write | b_read) begin
                    write = a_write | b_write;
                    address = (a_write | a_read) ? int'(a_addr) : int'(b_addr);

                    // Compare the access with the next one of the March
                    if (finished)
                        complain($sformatf("%s of word %0d after the March ended", write ? "write" : "read", address));
                    else if (!lost) begin
                        expected_address = DOWN[element] ? DEPTH - 1 - word : word;
                        expected_write = (operation == 1) || FIRST_WRITE[element];
                        value = (operation == 0) ? FIRST_VALUE[element] : ~FIRST_VALUE[element];
                        expected = word_of(value, background, expected_address);
                        if (write != expected_write || address != expected_address) begin
                            complain($sformatf("%s of word %0d where the March has a %s of word %0d, at %s",
                                               write ? "write" : "read", address, expected_write ? "write" : "read",
                                               expected_address, where_in_march()));
                            lost = 1'b1;
                        end else if (write) begin
                            if (a_din !== expected || a_bm !== {WIDTH{1'b1}})
                                complain($sformatf("write of %h, mask %h, at %s; %h expected", a_din, a_bm,
                                                   where_in_march(), expected));
                            writes = writes + 1;
                            advance();
                        end else begin
                            read_waiting = 1'b1;
                            read_port_b = b_read;
                            read_expected = expected;
                            read_address = address;
                            reads = reads + 1;
                            advance();
                        end
                    end
                end
            end
            en_last = bist_en;
        end

        // Judge the run that ends with bist_done
        if (venc_tb.bist_done === 1'b1 && !done_last) begin
            if (finished && !lost && writes == 10 * DEPTH && reads == 10 * DEPTH && errors == 0)
                $display("bist probe: %m: %0d words, %0d writes and %0d reads in %0d March elements, complete",
                         DEPTH, writes, reads, 2 * ELEMENTS);
            else
                $error("bist probe: %m: March not complete at bist_done (%s, %0d writes and %0d reads, %0d expected each, %0d errors)",
                       where_in_march(), writes, reads, 10 * DEPTH, errors);
        end
        done_last = venc_tb.bist_done === 1'b1;
    end

endmodule

// Count the clk cycles from bist_start to bist_done as the testbench counts them, from the edge before bist_start
// rose to the edge that raised bist_done, and require the run length of the specification
module venc_bist_run_probe (
    input clk,
    input bist_start,
    input bist_done,
    input bist_fail
);

    longint edge_count = 0;
    longint start_edge = -1;
    bit     start_last = 1'b0;
    bit     done_last = 1'b0;
    int     expected = 0;

    initial
        if (!$value$plusargs("bist_cycles=%d", expected))
            $error("bist probe: no +bist_cycles given");

    // Sample the ports as the testbench does, one edge after they change
    always @(posedge clk) begin
        edge_count++;
        if (bist_start === 1'b1 && !start_last)
            start_edge = edge_count - 1;
        if (bist_done === 1'b1 && !done_last) begin
            if (start_edge < 0)
                $error("bist probe: bist_done rose with no bist_start");
            else if (edge_count - 1 - start_edge != expected)
                $error("bist probe: bist_done %0d cycles after bist_start, %0d expected", edge_count - 1 - start_edge,
                       expected);
            else
                $display("bist probe: bist_done %0d cycles after bist_start, bist_fail %b", edge_count - 1 - start_edge,
                         bist_fail);
        end
        start_last = bist_start === 1'b1;
        done_last = bist_done === 1'b1;
    end

endmodule

// The FIFO SRAMs write on port A and read on port B, each port enabled by its own BIST WEN or REN
bind venc_sram_sp1024x64 venc_march_probe #(.ADDR_BITS(10), .WIDTH(64)) u_bist_probe (
    .clk (clk), .checking (checking), .bist_en (u_macro.A_BIST_EN),
    .a_men (u_macro.A_BIST_MEN), .a_wen (u_macro.A_BIST_WEN), .a_ren (u_macro.A_BIST_REN),
    .a_addr (u_macro.A_BIST_ADDR), .a_din (u_macro.A_BIST_DIN), .a_bm (u_macro.A_BIST_BM), .a_dout (u_macro.A_DOUT),
    .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (10'd0), .b_dout (64'd0)
);
bind venc_sram_sp512x64 venc_march_probe #(.ADDR_BITS(9), .WIDTH(64)) u_bist_probe (
    .clk (clk), .checking (checking), .bist_en (u_macro.A_BIST_EN),
    .a_men (u_macro.A_BIST_MEN), .a_wen (u_macro.A_BIST_WEN), .a_ren (u_macro.A_BIST_REN),
    .a_addr (u_macro.A_BIST_ADDR), .a_din (u_macro.A_BIST_DIN), .a_bm (u_macro.A_BIST_BM), .a_dout (u_macro.A_DOUT),
    .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (9'd0), .b_dout (64'd0)
);
bind venc_sram_sp256x32 venc_march_probe #(.ADDR_BITS(8), .WIDTH(32)) u_bist_probe (
    .clk (clk), .checking (checking), .bist_en (u_macro.A_BIST_EN),
    .a_men (u_macro.A_BIST_MEN), .a_wen (u_macro.A_BIST_WEN), .a_ren (u_macro.A_BIST_REN),
    .a_addr (u_macro.A_BIST_ADDR), .a_din (u_macro.A_BIST_DIN), .a_bm (u_macro.A_BIST_BM), .a_dout (u_macro.A_DOUT),
    .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (8'd0), .b_dout (32'd0)
);
bind venc_sram_tp512x32 venc_march_probe #(.ADDR_BITS(9), .WIDTH(32)) u_bist_probe (
    .clk (clk), .checking (checking), .bist_en (u_macro.A_BIST_EN),
    .a_men (u_macro.A_BIST_MEN), .a_wen (u_macro.A_BIST_WEN), .a_ren (u_macro.A_BIST_REN),
    .a_addr (u_macro.A_BIST_ADDR), .a_din (u_macro.A_BIST_DIN), .a_bm (u_macro.A_BIST_BM), .a_dout (u_macro.A_DOUT),
    .b_men (u_macro.B_BIST_MEN), .b_wen (u_macro.B_BIST_WEN), .b_ren (u_macro.B_BIST_REN),
    .b_addr (u_macro.B_BIST_ADDR), .b_dout (u_macro.B_DOUT)
);

bind venc venc_bist_run_probe u_bist_run_probe (.clk (clk), .bist_start (bist_start), .bist_done (bist_done),
                                               .bist_fail (bist_fail));
