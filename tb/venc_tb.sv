// VENC channel testbench

`timescale 1ns/1ps

module venc_tb;

    // Case storage
    localparam int BEAT_SLOTS  = 65536;
    localparam int WORD_SLOTS  = 524288;
    localparam int WRITE_SLOTS = 4096;
    localparam int OP_SLOTS    = 4096;
    localparam int MB_SLOTS    = 256;
    localparam int FRAME_SLOTS = 64;

    // Scratch beats built by the bench, above any case's stream
    localparam int SCRATCH_BEAT = 60000;

    // Register map
    localparam logic [11:0] ADDR_CTRL        = 12'h000;
    localparam logic [11:0] ADDR_FRAME_MBS   = 12'h004;
    localparam logic [11:0] ADDR_FRAME_WORDS = 12'h008;
    localparam logic [11:0] ADDR_STATUS      = 12'h00C;
    localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
    localparam logic [11:0] ADDR_ID          = 12'h014;
    localparam logic [11:0] ADDR_PARAMS      = 12'h018;
    localparam logic [11:0] ADDR_QTABLE      = 12'h400;
    localparam logic [11:0] ADDR_CTABLE      = 12'h800;

    localparam logic [31:0] MASK_CTRL        = 32'h0000_0077;
    localparam logic [31:0] MASK_FRAME_MBS   = 32'h0000_FFFF;
    localparam logic [31:0] MASK_FRAME_WORDS = 32'h00FF_FFFF;
    localparam logic [31:0] ID_VALUE         = 32'h5645_4E43;
    localparam logic [31:0] PARAMS_VALUE     = 32'h0000_0001;

    localparam logic [31:0] CTRL_ENABLE = 32'h1;
    localparam logic [31:0] CTRL_STRESS = 32'h2;
    localparam logic [31:0] CTRL_FIXED  = 32'h4;

    localparam logic [31:0] STATUS_IDLE    = 32'h1;
    localparam logic [31:0] STATUS_OVERRUN = 32'h2;
    localparam logic [31:0] STATUS_FRAMING = 32'h4;
    localparam logic [31:0] STATUS_SHORTENED = 32'h8;
    localparam logic [31:0] STATUS_FIFO_FULL = 32'h10;
    localparam logic [31:0] STATUS_INPUT_HELD = 32'h20;
    localparam logic [31:0] STICKY_BITS    = STATUS_OVERRUN | STATUS_FRAMING | STATUS_SHORTENED;

    localparam logic [31:0] HEADER_MARK = 32'h5643_3031;

    // Response codes of one AHB transfer
    localparam int OP_PENDING = 0;
    localparam int OP_OKAY    = 1;
    localparam int OP_ERROR   = 2;
    localparam int OP_ABORTED = 3;

    localparam int AHB_WAIT_LIMIT = 64;

    // Clocks
    localparam real HCLK_PERIOD_NS = 13.333;
    localparam real HCLK_PHASE_NS  = 2.917;
    localparam real DRIVE_DELAY_NS = 1.0;

    real period_ns = 8.695;

    logic clk  = 1'b0;
    logic hclk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.695;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #(HCLK_PHASE_NS);
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD_NS / 2.0);
            hclk = 1'b0;
            #(HCLK_PERIOD_NS / 2.0);
        end
    end

    longint clk_cycle  = 0;
    longint hclk_cycle = 0;

    always @(posedge clk)
        clk_cycle <= clk_cycle + 1;

    always @(posedge hclk)
        hclk_cycle <= hclk_cycle + 1;

    // Device under test
    logic        rst_n;
    logic        hresetn;
    logic [31:0] pix_tdata  = 32'h0;
    logic        pix_tvalid = 1'b0;
    logic        pix_tlast  = 1'b0;
    logic        pix_tuser  = 1'b0;
    wire         pix_tready;
    wire  [63:0] bs_tdata;
    wire         bs_tvalid;
    logic        bs_tready  = 1'b0;
    wire         bs_tlast;
    logic        ahb_sel    = 1'b0;
    logic [11:0] ahb_addr   = 12'h0;
    logic [1:0]  ahb_trans  = 2'b00;
    logic        ahb_write  = 1'b0;
    logic [2:0]  ahb_size   = 3'b010;
    logic [31:0] ahb_wdata  = 32'h0;
    wire         ahb_ready;
    wire         ahb_readyout;
    wire         ahb_resp;
    wire  [31:0] ahb_rdata;
    logic        scan_en    = 1'b0;
    logic        test_mode  = 1'b0;
    logic [7:0]  scan_in    = 8'h0;
    wire  [7:0]  scan_out;
    logic        bist_mode  = 1'b0;
    logic        bist_start = 1'b0;
    wire         bist_done;
    wire         bist_fail;

    // Drive HREADY from the only slave on the bus
    assign ahb_ready = ahb_readyout;

    venc dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .pix_tdata    (pix_tdata),
        .pix_tvalid   (pix_tvalid),
        .pix_tready   (pix_tready),
        .pix_tlast    (pix_tlast),
        .pix_tuser    (pix_tuser),
        .bs_tdata     (bs_tdata),
        .bs_tvalid    (bs_tvalid),
        .bs_tready    (bs_tready),
        .bs_tlast     (bs_tlast),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_wdata    (ahb_wdata),
        .ahb_ready    (ahb_ready),
        .ahb_readyout (ahb_readyout),
        .ahb_resp     (ahb_resp),
        .ahb_rdata    (ahb_rdata),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .bist_mode    (bist_mode),
        .bist_start   (bist_start),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail)
    );

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------

    string test_name = "smoke";
    int    failures  = 0;

    bit finished = 1'b0;

    // End the run once; the caller stops here, since $finish takes effect only after the time step
    task automatic finish_run();
        if (!finished) begin
            finished = 1'b1;
            $display("%s: %0d clk cycles, %0d failures", test_name, clk_cycle, failures);
            $display("FIGURE cycles %0d", clk_cycle);
            if (failures == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL");
            $finish;
        end
        wait (1'b0);
    endtask

    // Report with $display under Verilator, whose first $error ends the run before the verdict line.
    task automatic fail(input string message);
        failures = failures + 1;
        $display("[%0t] %s: FAIL %s", $time, test_name, message);
`ifndef VERILATOR
        $error("%s", message);
`endif
    endtask

    // Watchdog
    longint progress_cycle = 0;
    longint stall_limit    = 20000;
    longint run_limit      = 200000;
    longint run_start      = 0;

    initial begin
        forever begin
            @(posedge clk);
            if (failures >= 20)
                finish_run();
            if (clk_cycle - progress_cycle > stall_limit) begin
                fail($sformatf("watchdog: no progress for %0d cycles", stall_limit));
                finish_run();
            end
            if (clk_cycle - run_start > run_limit) begin
                fail($sformatf("watchdog: run longer than %0d cycles", run_limit));
                finish_run();
            end
        end
    end

    // ------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------

    logic [31:0] setup_mem  [0:WRITE_SLOTS-1];
    logic [31:0] mid_mem    [0:WRITE_SLOTS-1];
    logic [31:0] hold_mem   [0:WRITE_SLOTS-1];
    logic [35:0] pixel_mem  [0:BEAT_SLOTS-1];
    logic [67:0] expect_mem [0:WORD_SLOTS-1];
    logic [31:0] info_mem   [0:7];

    int    setup_count  = 0;
    int    mid_count    = 0;
    int    hold_count   = 0;
    int    beat_count   = 0;
    int    word_count   = 0;
    int    info_frames  = 0;
    int    info_mbs     = 0;
    int    info_windows = 0;
    int    info_words0  = 0;
    logic [31:0] info_status = 32'h0;

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic need_file(input string path);
        if (!file_exists(path)) begin
            fail($sformatf("cannot read %s", path));
            finish_run();
        end
    endtask

    task automatic load_case(input string name);
        string directory;
        directory = {"tests/cases/", name, "/"};
        need_file({directory, "setup.hex"});
        need_file({directory, "pixels.hex"});
        need_file({directory, "expect.hex"});
        need_file({directory, "info.hex"});

        $readmemh({directory, "setup.hex"}, setup_mem);
        setup_count = int'(setup_mem[0]);
        mid_count = 0;
        if (file_exists({directory, "mid.hex"})) begin
            $readmemh({directory, "mid.hex"}, mid_mem);
            mid_count = int'(mid_mem[0]);
        end
        hold_count = 0;
        if (file_exists({directory, "hold.hex"})) begin
            $readmemh({directory, "hold.hex"}, hold_mem);
            hold_count = int'(hold_mem[0]);
        end
        $readmemh({directory, "pixels.hex"}, pixel_mem);
        beat_count = int'(pixel_mem[0]);
        $readmemh({directory, "expect.hex"}, expect_mem);
        word_count = int'(expect_mem[0]);
        $readmemh({directory, "info.hex"}, info_mem);
        info_frames  = int'(info_mem[0]);
        info_mbs     = int'(info_mem[1]);
        info_windows = int'(info_mem[2]);
        info_words0  = int'(info_mem[3]);
        info_status  = info_mem[4];

        if (2 * setup_count + 1 > WRITE_SLOTS || 2 * mid_count + 1 > WRITE_SLOTS || 2 * hold_count + 1 > WRITE_SLOTS)
            fail($sformatf("case %s: too many writes", name));
        if (beat_count + 1 > SCRATCH_BEAT)
            fail($sformatf("case %s: %0d beats do not fit", name, beat_count));
        if (word_count + 1 > WORD_SLOTS)
            fail($sformatf("case %s: %0d words do not fit", name, word_count));
        if (failures > 0)
            finish_run();
        $display("%s: case %s, %0d setup writes, %0d mid writes, %0d holds, %0d beats, %0d words, %0d frames, %0d macroblocks, %0d windows",
                 test_name, name, setup_count, mid_count, hold_count, beat_count, word_count, info_frames, info_mbs,
                 info_windows);
    endtask

    // ------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------

    logic        op_sel    [0:OP_SLOTS-1];
    logic [1:0]  op_trans  [0:OP_SLOTS-1];
    logic        op_write  [0:OP_SLOTS-1];
    logic [11:0] op_addr   [0:OP_SLOTS-1];
    logic [2:0]  op_size   [0:OP_SLOTS-1];
    logic [31:0] op_wdata  [0:OP_SLOTS-1];
    logic [31:0] op_rdata  [0:OP_SLOTS-1];
    int          op_status [0:OP_SLOTS-1];
    int          op_waits  [0:OP_SLOTS-1];
    int          op_fill   = 0;
    bit          ahb_busy  = 1'b0;

    // With wdata_wait_flip set, a write's data is inverted in its wait states, since the slave takes it in the
    // first cycle of the data phase
    bit          wdata_wait_flip = 1'b0;

    function automatic int op_add(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10,
                                  input bit sel = 1'b1);
        int index;
        index = op_fill;
        op_sel[index]    = sel;
        op_trans[index]  = trans;
        op_write[index]  = write;
        op_addr[index]   = addr;
        op_size[index]   = size;
        op_wdata[index]  = wdata;
        op_rdata[index]  = 32'h0;
        op_status[index] = OP_PENDING;
        op_waits[index]  = 0;
        op_fill = op_fill + 1;
        return index;
    endfunction

    task automatic bus_idle();
        ahb_sel   = 1'b0;
        ahb_trans = 2'b00;
        ahb_write = 1'b0;
        ahb_addr  = 12'h0;
        ahb_size  = 3'b010;
    endtask

    task automatic bus_address(input int index);
        ahb_sel   = op_sel[index];
        ahb_trans = op_trans[index];
        ahb_write = op_write[index];
        ahb_addr  = op_addr[index];
        ahb_size  = op_size[index];
    endtask

    // Run the queued transfers back to back, each address phase overlapping the previous data phase.
    // With aligned set the caller stands just after a rising hclk edge, so the first address phase
    // is taken at the next edge.
    task automatic ahb_engine(input bit aligned);
        int   next;
        int   address_op;
        int   data_op;
        int   waits;
        bit   error_first;
        logic ready;
        logic resp;
        logic [31:0] rdata;

        ahb_busy = 1'b1;
        next = 0;
        address_op = -1;
        data_op = -1;
        waits = 0;
        error_first = 1'b0;
        if (!aligned) begin
            @(posedge hclk);
            #(DRIVE_DELAY_NS);
        end
        if (op_fill > 0) begin
            bus_address(0);
            address_op = 0;
            next = 1;
        end

        while (address_op >= 0 || data_op >= 0) begin
            @(negedge hclk);
            ready = ahb_readyout;
            resp  = ahb_resp;
            rdata = ahb_rdata;

            // Abandon the sequence in a bus reset
            if (hresetn !== 1'b1) begin
                if (data_op >= 0)
                    op_status[data_op] = OP_ABORTED;
                for (int i = (address_op >= 0 ? address_op : next); i < op_fill; i++)
                    op_status[i] = OP_ABORTED;
                bus_idle();
                break;
            end

            if ($isunknown(ready) || $isunknown(resp))
                fail($sformatf("ahb_readyout %b or ahb_resp %b unknown", ready, resp));

            // Check the response shape
            if (data_op < 0) begin
                if (ready !== 1'b1 || resp !== 1'b0)
                    fail($sformatf("readyout %b resp %b with no transfer in its data phase", ready, resp));
            end else if (op_sel[data_op] !== 1'b1 || op_trans[data_op][1] !== 1'b1) begin
                if (ready !== 1'b1 || resp !== 1'b0)
                    fail($sformatf("readyout %b resp %b after an IDLE, BUSY or unselected transfer", ready, resp));
            end else if (ready !== 1'b1) begin
                if (resp === 1'b1) begin
                    if (error_first)
                        fail($sformatf("ERROR first cycle repeated at %h", op_addr[data_op]));
                    error_first = 1'b1;
                end else if (error_first) begin
                    fail($sformatf("ERROR first cycle followed by a wait state at %h", op_addr[data_op]));
                end
                waits = waits + 1;
                if (waits > AHB_WAIT_LIMIT) begin
                    fail($sformatf("AHB transfer at %h stalled for %0d cycles", op_addr[data_op], waits));
                    finish_run();
                end
            end else begin
                if (resp === 1'b1 && !error_first)
                    fail($sformatf("one-cycle ERROR response at %h", op_addr[data_op]));
                if (resp === 1'b0 && error_first)
                    fail($sformatf("ERROR first cycle followed by OKAY at %h", op_addr[data_op]));
                if (resp === 1'b1 && rdata !== 32'h0)
                    fail($sformatf("rdata %h with an ERROR at %h", rdata, op_addr[data_op]));
                if (resp === 1'b0 && op_write[data_op] && rdata !== 32'h0)
                    fail($sformatf("rdata %h with a write at %h", rdata, op_addr[data_op]));
                if (resp === 1'b0 && !op_write[data_op] && $isunknown(rdata))
                    fail($sformatf("rdata %h unknown at %h", rdata, op_addr[data_op]));
            end

            @(posedge hclk);
            #(DRIVE_DELAY_NS);
            if (ready === 1'b1) begin
                if (data_op >= 0) begin
                    op_rdata[data_op]  = rdata;
                    op_status[data_op] = (resp === 1'b1) ? OP_ERROR : OP_OKAY;
                    op_waits[data_op]  = waits;
                    progress_cycle = clk_cycle;
                end
                data_op = address_op;
                waits = 0;
                error_first = 1'b0;
                if (data_op >= 0)
                    ahb_wdata = op_write[data_op] ? op_wdata[data_op] : ~op_wdata[data_op];
                if (next < op_fill) begin
                    bus_address(next);
                    address_op = next;
                    next = next + 1;
                end else begin
                    bus_idle();
                    address_op = -1;
                end
            end else if (wdata_wait_flip && data_op >= 0 && op_write[data_op]) begin
                ahb_wdata = ~op_wdata[data_op];
            end
        end
        ahb_busy = 1'b0;
    endtask

    // Hand the queue to the one master process, so that the engine exists once in the compiled bench
    bit ahb_request = 1'b0;
    bit ahb_request_aligned = 1'b0;

    initial begin
        forever begin
            wait (ahb_request);
            ahb_engine(ahb_request_aligned);
            ahb_request = 1'b0;
        end
    end

    task automatic ahb_run(input bit aligned = 1'b0);
        if (ahb_request)
            fail("two AHB sequences at once");
        ahb_request_aligned = aligned;
        ahb_request = 1'b1;
        wait (!ahb_request);
    endtask

    function automatic string status_name(input int status);
        case (status)
            OP_OKAY:    return "OKAY";
            OP_ERROR:   return "ERROR";
            OP_ABORTED: return "aborted";
            default:    return "pending";
        endcase
    endfunction

    // Single transfers with their checks, served by one process for the same reason as the engine
    localparam int CHECK_NONE  = 0;
    localparam int CHECK_OKAY  = 1;
    localparam int CHECK_VALUE = 2;
    localparam int CHECK_ERROR = 3;

    bit          single_request  = 1'b0;
    int          single_check    = CHECK_NONE;
    bit          single_write    = 1'b0;
    logic [11:0] single_addr     = 12'h0;
    logic [31:0] single_wdata    = 32'h0;
    logic [31:0] single_expected = 32'h0;
    logic [2:0]  single_size     = 3'b010;
    string       single_what     = "";
    logic [31:0] single_rdata    = 32'h0;
    int          single_status   = OP_PENDING;

    initial begin
        int index;
        forever begin
            wait (single_request);
            op_fill = 0;
            index = op_add(single_write, single_addr, single_wdata, single_size);
            ahb_run();
            single_rdata = op_rdata[index];
            single_status = op_status[index];
            case (single_check)
                CHECK_OKAY, CHECK_VALUE: begin
                    if (single_status != OP_OKAY)
                        fail($sformatf("%s: %s at %h, %s, expected OKAY", single_what,
                                       single_write ? "write" : "read", single_addr, status_name(single_status)));
                    else if (single_check == CHECK_VALUE && single_rdata !== single_expected)
                        fail($sformatf("%s: read %h at %h, expected %h", single_what, single_rdata,
                                       single_addr, single_expected));
                end
                CHECK_ERROR: begin
                    if (single_status != OP_ERROR)
                        fail($sformatf("%s: %s at %h, size %0d, %s, expected ERROR", single_what,
                                       single_write ? "write" : "read", single_addr, single_size,
                                       status_name(single_status)));
                end
                default: ;
            endcase
            single_request = 1'b0;
        end
    end

    task automatic ahb_single(input int check, input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [31:0] expected, input logic [2:0] size, input string what);
        single_check = check;
        single_write = write;
        single_addr = addr;
        single_wdata = wdata;
        single_expected = expected;
        single_size = size;
        single_what = what;
        single_request = 1'b1;
        wait (!single_request);
    endtask

    task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
        ahb_single(CHECK_OKAY, 1'b1, addr, data, 32'h0, 3'b010, "write");
    endtask

    task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
        ahb_single(CHECK_VALUE, 1'b0, addr, 32'h0, expected, 3'b010, what);
    endtask

    task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
        ahb_single(CHECK_OKAY, 1'b0, addr, 32'h0, 32'h0, 3'b010, "read");
        data = single_rdata;
    endtask

    task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                input logic [2:0] size, input string what);
        ahb_single(CHECK_ERROR, write, addr, data, 32'h0, size, what);
    endtask

    // Poll the ID register until the core answers
    task automatic wait_ready(input string what);
        int tries;
        tries = 0;
        do begin
            ahb_single(CHECK_NONE, 1'b0, ADDR_ID, 32'h0, 32'h0, 3'b010, what);
            tries = tries + 1;
        end while (!(single_status == OP_OKAY && single_rdata === ID_VALUE) && tries < 64);
        if (tries >= 64) begin
            fail($sformatf("%s: the channel does not answer after reset", what));
            finish_run();
        end
    endtask

    // Settings as last written, for read-back
    logic [31:0] shadow_ctrl        = 32'h0;
    logic [31:0] shadow_frame_mbs   = 32'h0;
    logic [31:0] shadow_frame_words = 32'h0;

    function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data);
        case ({addr[11:2], 2'b00})
            ADDR_CTRL:        shadow_ctrl        = data & MASK_CTRL;
            ADDR_FRAME_MBS:   shadow_frame_mbs   = data & MASK_FRAME_MBS;
            ADDR_FRAME_WORDS: shadow_frame_words = data & MASK_FRAME_WORDS;
            default: ;
        endcase
    endfunction

    // Run a write list of the case. skip_tables leaves out table words; hold_enable runs
    // the writes that set ENABLE last, after the pixel gate check is lifted.
    bit pix_forbidden = 1'b0;

    task automatic run_writes(input bit from_mid, input bit skip_tables, input bit hold_enable, input string what);
        int count;
        int done;
        int held;
        longint start_cycle;
        logic [11:0] addr;
        logic [31:0] data;

        count = from_mid ? mid_count : setup_count;
        start_cycle = hclk_cycle;
        done = 0;
        held = -1;
        op_fill = 0;
        for (int i = 0; i < count; i++) begin
            addr = from_mid ? mid_mem[1 + 2 * i][11:0] : setup_mem[1 + 2 * i][11:0];
            data = from_mid ? mid_mem[2 + 2 * i] : setup_mem[2 + 2 * i];
            if (skip_tables && addr >= ADDR_QTABLE)
                continue;
            if (hold_enable && held < 0 && {addr[11:2], 2'b00} == ADDR_CTRL && data[0]) begin
                held = i;
                break;
            end
            void'(op_add(1'b1, addr, data));
        end
        ahb_run();
        for (int i = 0; i < op_fill; i++) begin
            if (op_status[i] != OP_OKAY)
                fail($sformatf("%s write %0d (%h to %h): %s", what, i, op_wdata[i], op_addr[i], status_name(op_status[i])));
            shadow_write(op_addr[i], op_wdata[i]);
        end
        done = op_fill;

        if (held >= 0) begin
            pix_forbidden = 1'b0;
            op_fill = 0;
            for (int i = held; i < count; i++) begin
                addr = from_mid ? mid_mem[1 + 2 * i][11:0] : setup_mem[1 + 2 * i][11:0];
                data = from_mid ? mid_mem[2 + 2 * i] : setup_mem[2 + 2 * i];
                if (skip_tables && addr >= ADDR_QTABLE)
                    continue;
                void'(op_add(1'b1, addr, data));
            end
            ahb_run();
            for (int i = 0; i < op_fill; i++) begin
                if (op_status[i] != OP_OKAY)
                    fail($sformatf("%s write (%h to %h): %s", what, op_wdata[i], op_addr[i], status_name(op_status[i])));
                shadow_write(op_addr[i], op_wdata[i]);
            end
            done = done + op_fill;
        end
        $display("%s: %s, %0d writes in %0d hclk cycles", test_name, what, done, hclk_cycle - start_cycle);
    endtask

    // Value the case's setup writes to a table word, or the fallback
    function automatic logic [31:0] setup_value(input logic [11:0] addr, input logic [31:0] fallback);
        logic [31:0] value;
        value = fallback;
        for (int i = 0; i < setup_count; i++)
            if ({setup_mem[1 + 2 * i][11:2], 2'b00} == addr)
                value = setup_mem[2 + 2 * i];
        return value;
    endfunction

    task automatic check_settings(input string what);
        read_expect(ADDR_CTRL, shadow_ctrl, {what, " CTRL"});
        read_expect(ADDR_FRAME_MBS, shadow_frame_mbs, {what, " FRAME_MBS"});
        read_expect(ADDR_FRAME_WORDS, shadow_frame_words, {what, " FRAME_WORDS"});
    endtask

    task automatic check_reset_values(input string what);
        read_expect(ADDR_CTRL, 32'h0, {what, " CTRL"});
        read_expect(ADDR_FRAME_MBS, 32'h0, {what, " FRAME_MBS"});
        read_expect(ADDR_FRAME_WORDS, 32'h0, {what, " FRAME_WORDS"});
        read_expect(ADDR_STATUS, STATUS_IDLE, {what, " STATUS"});
        read_expect(ADDR_FRAME_COUNT, 32'h0, {what, " FRAME_COUNT"});
        shadow_ctrl = 32'h0;
        shadow_frame_mbs = 32'h0;
        shadow_frame_words = 32'h0;
    endtask

    // Poll STATUS until the channel is idle, then check the sticky bits and the frame count
    task automatic check_end_status(input logic [31:0] sticky, input int frames);
        logic [31:0] status_value;
        int tries;
        tries = 0;
        do begin
            read_value(ADDR_STATUS, status_value);
            tries = tries + 1;
        end while (status_value[0] !== 1'b1 && tries < 200);
        if (status_value[0] !== 1'b1)
            fail($sformatf("STATUS %h: the channel does not become idle", status_value));
        if ((status_value & STICKY_BITS) !== (sticky & STICKY_BITS))
            fail($sformatf("STATUS %h: SHORTENED, FRAMING and OVERRUN expected %b%b%b", status_value,
                           sticky[3], sticky[2], sticky[1]));
        read_expect(ADDR_FRAME_COUNT, frames % 65536, "FRAME_COUNT");
        $display("%s: STATUS %h, %0d frames counted", test_name, status_value, frames);
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    localparam int RESET_HCLK_CYCLES = 8;

    bit monitor_on = 1'b0;

    // Hold the chosen resets low for the minimum length; return just after the edge that ends it
    task automatic reset_pulse(input bit core, input bit fabric, input bit aligned = 1'b0, input real phase = 0.0);
        if (!aligned) begin
            @(posedge hclk);
            #(DRIVE_DELAY_NS + phase);
        end
        if (core)
            rst_n = 1'b0;
        if (fabric)
            hresetn = 1'b0;
        repeat (RESET_HCLK_CYCLES) @(posedge hclk);
        #(DRIVE_DELAY_NS + phase);
        if (core)
            rst_n = 1'b1;
        if (fabric)
            hresetn = 1'b1;
    endtask

    function automatic string reset_name(input bit core, input bit fabric);
        if (core && fabric)
            return "both resets";
        else if (core)
            return "rst_n";
        else
            return "hresetn";
    endfunction

    // Make one access in the first hclk cycle after the resets end, standing just after the edge
    // that ended them. After a fabric reset alone it is served after wait states, and a read returns data;
    // a core reset answers ERROR.
    task automatic first_access(input bit core, input bit fabric, input bit write,
                                input logic [11:0] addr, input logic [31:0] data);
        int index;
        if (ahb_busy) begin
            fail($sformatf("an access is still waiting when %s ends", reset_name(core, fabric)));
            return;
        end
        op_fill = 0;
        index = op_add(write, addr, data);
        ahb_run(1'b1);
        if (!core) begin
            if (op_status[index] != OP_OKAY || op_waits[index] == 0 || (!write && op_rdata[index] !== data))
                fail($sformatf("access in the first cycle after %s: %s after %0d waits, rdata %h, expected a served OKAY%s",
                               reset_name(core, fabric), status_name(op_status[index]), op_waits[index], op_rdata[index],
                               write ? "" : $sformatf(" with %h", data)));
        end else begin
            if (op_status[index] != OP_ERROR)
                fail($sformatf("access in the first cycle after %s: %s, expected ERROR", reset_name(core, fabric),
                               status_name(op_status[index])));
        end
    endtask

    task automatic reset_with_first_access(input bit core, input bit fabric, input bit write,
                                           input logic [11:0] addr, input logic [31:0] data);
        reset_pulse(core, fabric);
        first_access(core, fabric, write, addr, data);
    endtask

    // ------------------------------------------------------------------
    // Pixel source and bitstream sink
    // ------------------------------------------------------------------

    bit     pix_run         = 1'b0;
    int     pix_base        = 0;
    int     pix_next        = 0;
    int     pix_end         = 0;
    int     pix_taken       = 0;
    int     pix_gap_percent = 0;
    int     pix_long_gaps   = 0;
    int     pix_gap_left    = 0;
    int     pix_hold_beat   = -1;
    longint mb_accept_cycle [0:MB_SLOTS-1];

    bit     word_check         = 1'b1;
    int     word_next          = 0;
    int     word_end           = 0;
    int     frame_number_base  = 0;
    bit     header_next        = 1'b1;
    int     expect_frame       = 0;
    int     bs_ready_percent   = 100;
    int     bs_hold_cycles     = 0;
    int     words_taken        = 0;
    int     frames_taken       = 0;
    int     frame_words        = 0;
    int     first_frame_words  = 0;
    longint tlast_cycle  [0:FRAME_SLOTS-1];
    realtime tlast_time  [0:FRAME_SLOTS-1];
    logic [64:0] seen_word [0:15];

    int     core_low_edges  = 0;
    int     core_high_edges = 0;
    int     core_last_low   = 0;
    int     out_stall       = 0;
    int     in_stall        = 0;
    int     full_episodes   = 0;
    bit     full_counted    = 1'b0;
    logic [7:0] scan_out_first = 8'h0;
    bit     scan_out_known  = 1'b0;

    task automatic check_word();
        logic [67:0] expected;
        logic [64:0] got;
        got = {bs_tlast, bs_tdata};
        seen_word[words_taken % 16] = got;
        words_taken = words_taken + 1;
        progress_cycle = clk_cycle;
        frame_words = frame_words + 1;
        if (bs_tlast === 1'b1) begin
            if (frames_taken < FRAME_SLOTS) begin
                tlast_cycle[frames_taken] = clk_cycle + 1;
                tlast_time[frames_taken] = $realtime;
            end
            if (frames_taken == 0)
                first_frame_words = frame_words;
            $display("%s: frame %0d done, %0d words, cycle %0d", test_name, frames_taken, frame_words, clk_cycle + 1);
            frames_taken = frames_taken + 1;
            frame_words = 0;
        end
        if (!word_check)
            return;
        if (word_next >= word_end) begin
            fail($sformatf("unexpected word %h, tlast %b", got[63:0], got[64]));
            return;
        end
        expected = expect_mem[word_next + 1];
        if (header_next)
            expected[15:0] = expected[15:0] + frame_number_base[15:0];
        if (got !== expected[64:0])
            fail($sformatf("word %0d (frame %0d): got %h tlast %b, expected %h tlast %b",
                           word_next, expect_frame, got[63:0], got[64], expected[63:0], expected[64]));
        header_next = expected[64];
        if (expected[64])
            expect_frame = expect_frame + 1;
        word_next = word_next + 1;
    endtask

    initial begin
        bit pix_take;
        bit bs_take;
        bit in_reset;
        int beat;
        forever begin
            @(negedge clk);
            pix_take = (pix_tvalid === 1'b1) && (pix_tready === 1'b1);
            bs_take  = (bs_tvalid === 1'b1) && (bs_tready === 1'b1);

            // Outputs held low while the core is in reset
            in_reset = (rst_n === 1'b0 && core_low_edges >= 4) ||
                       (rst_n === 1'b1 && core_high_edges < 2 && core_last_low >= 4);
            if (in_reset && (pix_tready !== 1'b0 || bs_tvalid !== 1'b0))
                fail($sformatf("pix_tready %b, bs_tvalid %b while the core is in reset", pix_tready, bs_tvalid));

            if (monitor_on) begin
                if ($isunknown(pix_tready) || $isunknown(bs_tvalid))
                    fail($sformatf("pix_tready %b or bs_tvalid %b unknown", pix_tready, bs_tvalid));
                if (bs_tvalid === 1'b1 && $isunknown({bs_tlast, bs_tdata}))
                    fail($sformatf("bs_tdata %h or bs_tlast %b unknown", bs_tdata, bs_tlast));
                if (!scan_out_known) begin
                    scan_out_first = scan_out;
                    scan_out_known = 1'b1;
                end else if (scan_out !== scan_out_first) begin
                    fail($sformatf("scan_out changed from %h to %h outside shift mode", scan_out_first, scan_out));
                    scan_out_first = scan_out;
                end
                if (pix_take && pix_forbidden)
                    fail("a pixel beat was accepted while ENABLE was low");
                if (bs_take)
                    check_word();
            end

            // Count a full FIFO once per stall of the output
            out_stall = (bs_tvalid === 1'b1 && bs_tready === 1'b0) ? out_stall + 1 : 0;
            in_stall  = (pix_tvalid === 1'b1 && pix_tready === 1'b0) ? in_stall + 1 : 0;
            if (out_stall == 0)
                full_counted = 1'b0;
            if (out_stall > 2000 && in_stall > 1000 && !full_counted) begin
                full_counted = 1'b1;
                full_episodes = full_episodes + 1;
                $display("%s: output FIFO full, input held for %0d cycles behind bs_tready low for %0d, cycle %0d",
                         test_name, in_stall, out_stall, clk_cycle);
            end

            @(posedge clk);
            #(DRIVE_DELAY_NS);

            if (rst_n === 1'b0) begin
                core_low_edges = core_low_edges + 1;
                core_high_edges = 0;
            end else begin
                if (core_low_edges > 0)
                    core_last_low = core_low_edges;
                core_low_edges = 0;
                core_high_edges = core_high_edges + 1;
            end

            // Advance the pixel stream
            if (pix_take) begin
                beat = pix_next - pix_base;
                if (beat % 256 == 0 && beat / 256 < MB_SLOTS)
                    mb_accept_cycle[beat / 256] = clk_cycle;
                pix_taken = pix_taken + 1;
                pix_next = pix_next + 1;
                progress_cycle = clk_cycle;
                if (beat % 8192 == 8191)
                    $display("%s: %0d macroblocks sent, cycle %0d", test_name, (beat + 1) / 256, clk_cycle);
            end
            if (pix_gap_left > 0)
                pix_gap_left = pix_gap_left - 1;
            if (pix_run && pix_tvalid === 1'b1 && !pix_take) begin
                pix_tvalid = 1'b1;
            end else if (pix_run && pix_next < pix_end && pix_next != pix_hold_beat && pix_gap_left == 0 &&
                         $urandom_range(99) >= pix_gap_percent) begin
                pix_tvalid = 1'b1;
                pix_tuser  = pixel_mem[pix_next + 1][33];
                pix_tlast  = pixel_mem[pix_next + 1][32];
                pix_tdata  = pixel_mem[pix_next + 1][31:0];
            end else begin
                pix_tvalid = 1'b0;
                if (pix_long_gaps > 0 && $urandom_range(999) < pix_long_gaps)
                    pix_gap_left = $urandom_range(400, 50);
            end

            // Drive the sink
            if (bs_hold_cycles > 0) begin
                bs_tready = 1'b0;
                bs_hold_cycles = bs_hold_cycles - 1;
            end else begin
                bs_tready = ($urandom_range(99) < bs_ready_percent);
            end
        end
    end

    // Power-virus window, from the first beat of the second frame to the first beat of the third
    bit      virus_watch        = 1'b0;
    bit      virus_window       = 1'b0;
    bit      virus_window_done  = 1'b0;
    int      virus_frame_starts = 0;
    longint  virus_from_cycle   = 0;
    longint  virus_to_cycle     = 0;
    realtime virus_from_time    = 0.0;
    realtime virus_to_time      = 0.0;
    int      virus_cycles       = 0;
    int      virus_beats        = 0;
    int      virus_words        = 0;
    int      virus_stall        = 0;
    int      virus_stall_max    = 0;
    int      virus_stalls       = 0;
    int      virus_stall_cycles = 0;
    int      virus_gap          = 0;
    int      virus_gap_max      = 0;
    int      virus_empty        = 0;

    initial begin
        bit take;
        bit edge_start;
        forever begin
            @(negedge clk);
            take = (pix_tvalid === 1'b1) && (pix_tready === 1'b1);
            if (virus_window) begin
                virus_cycles = virus_cycles + 1;

                // Pixels: a beat offered in every cycle, refused only while the next window half is not free
                if (pix_tvalid !== 1'b1)
                    fail("power-virus window: no beat offered");
                if (take) begin
                    virus_beats = virus_beats + 1;
                    virus_stall = 0;
                end else begin
                    if (virus_stall == 0)
                        virus_stalls = virus_stalls + 1;
                    virus_stall = virus_stall + 1;
                    virus_stall_cycles = virus_stall_cycles + 1;
                    if (virus_stall > virus_stall_max)
                        virus_stall_max = virus_stall;
                    if ((pix_next - pix_base) % 4096 != 0)
                        fail($sformatf("power-virus window: beat %0d of a window refused", (pix_next - pix_base) % 4096));
                end

                // Bitstream: words taken, bs_tready held high
                if (bs_tvalid === 1'b1 && bs_tready === 1'b1) begin
                    virus_words = virus_words + 1;
                    virus_gap = 0;
                end else begin
                    virus_gap = virus_gap + 1;
                    if (virus_gap > virus_gap_max)
                        virus_gap_max = virus_gap;
                end
                if (bs_tvalid !== 1'b1)
                    virus_empty = virus_empty + 1;
            end
            edge_start = virus_watch && take && pix_tuser === 1'b1;

            @(posedge clk);
            #(DRIVE_DELAY_NS);
            if (edge_start) begin
                virus_frame_starts = virus_frame_starts + 1;
                if (virus_frame_starts == 2) begin
                    virus_window = 1'b1;
                    virus_from_cycle = clk_cycle;
                    virus_from_time = $realtime - DRIVE_DELAY_NS;
                    $display("%s: power-virus window opens at cycle %0d, %0.1f ns", test_name, virus_from_cycle,
                             virus_from_time);
                end else if (virus_frame_starts == 3) begin
                    virus_window = 1'b0;
                    virus_window_done = 1'b1;
                    virus_to_cycle = clk_cycle;
                    virus_to_time = $realtime - DRIVE_DELAY_NS;
                    $display("%s: power-virus window closes at cycle %0d, %0.1f ns", test_name, virus_to_cycle,
                             virus_to_time);
                end
            end
        end
    end

    // Start a stream of beats [beat_first, beat_end) against words [word_first, word_end)
    task automatic stream_start(input int beat_first, input int beat_last, input int word_first, input int word_last,
                                input int frame_base);
        pix_base = beat_first;
        pix_next = beat_first;
        pix_end = beat_last;
        pix_taken = 0;
        for (int i = 0; i < MB_SLOTS; i++)
            mb_accept_cycle[i] = 0;
        word_next = word_first;
        word_end = word_last;
        frame_number_base = frame_base;
        header_next = 1'b1;
        expect_frame = 0;
        words_taken = 0;
        frames_taken = 0;
        frame_words = 0;
        first_frame_words = 0;
        pix_run = 1'b1;
    endtask

    // Wait until every beat is taken and every word seen, then watch for stray words
    task automatic stream_finish(input string what);
        while (pix_next < pix_end || word_next < word_end)
            @(posedge clk);
        pix_run = 1'b0;
        bs_hold_cycles = 0;
        bs_ready_percent = 100;
        repeat (300) @(posedge clk);
        $display("%s: %s done, %0d beats, %0d words, %0d frames, cycle %0d",
                 test_name, what, pix_taken, words_taken, frames_taken, clk_cycle);
    endtask

    task automatic check_frames(input int frames, input int first_words);
        if (frames_taken != frames)
            fail($sformatf("%0d frames ended with bs_tlast, expected %0d", frames_taken, frames));
        if (first_words != 0 && first_frame_words != first_words)
            fail($sformatf("first frame has %0d words, expected %0d", first_frame_words, first_words));
    endtask

    // Index of the first beat of frame n (from 0), or -1
    function automatic int frame_start_beat(input int frame);
        int seen;
        seen = 0;
        for (int i = 0; i < beat_count; i++)
            if (pixel_mem[i + 1][33]) begin
                if (seen == frame)
                    return i;
                seen = seen + 1;
            end
        return -1;
    endfunction

    function automatic int second_frame_beat();
        return frame_start_beat(1);
    endfunction

    // Number of words up to the end of frame n (from 0)
    function automatic int frame_end_word(input int frame);
        int seen;
        seen = 0;
        for (int i = 0; i < word_count; i++)
            if (expect_mem[i + 1][64]) begin
                if (seen == frame)
                    return i + 1;
                seen = seen + 1;
            end
        return word_count;
    endfunction

    function automatic int first_frame_end();
        return frame_end_word(0);
    endfunction

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    // Code a whole case and check every word, the frame count and the sticky status
    task automatic run_case(input string name, input bit gate_check);
        int hold;
        bit gate;
        load_case(name);
        gate = gate_check && pixel_mem[1][33];
        hold = -1;
        if (mid_count > 0)
            hold = second_frame_beat();

        // Offer the first beat before ENABLE is set; the channel must not take it
        if (gate) begin
            pix_forbidden = 1'b1;
            pix_hold_beat = hold;
            stream_start(0, beat_count, 0, word_count, 0);
        end
        run_writes(1'b0, 1'b0, gate, "setup");
        pix_forbidden = 1'b0;
        check_settings("after setup");
        if (!gate) begin
            pix_hold_beat = hold;
            stream_start(0, beat_count, 0, word_count, 0);
        end

        // Change the settings from the second frame on
        if (mid_count > 0) begin
            while (pix_taken == 0)
                @(posedge clk);
            run_writes(1'b1, 1'b0, 1'b0, "mid-stream writes");
            pix_hold_beat = -1;
        end

        // Read STATUS while the channel is busy
        while (pix_taken < beat_count / 2)
            @(posedge clk);
        begin
            logic [31:0] status_value;
            read_value(ADDR_STATUS, status_value);
            if (status_value[0] !== 1'b0)
                fail($sformatf("STATUS %h reports IDLE in mid-stream", status_value));
        end

        stream_finish(name);
        check_frames(info_frames, info_words0);
        check_end_status(info_status, info_frames);
    endtask

    task automatic test_sustained();
        real cycles_per_mb;
        pix_gap_percent = 0;
        bs_ready_percent = 100;
        run_case("sustained", 1'b0);
        if (info_mbs < 97) begin
            fail($sformatf("sustained case has %0d macroblocks, at least 97 needed", info_mbs));
            return;
        end
        cycles_per_mb = real'(mb_accept_cycle[96] - mb_accept_cycle[32]) / 64.0;
        $display("%s: beat 0 of macroblock 32 taken at cycle %0d, of macroblock 96 at %0d",
                 test_name, mb_accept_cycle[32], mb_accept_cycle[96]);
        $display("FIGURE cycles_per_mb %0.2f", cycles_per_mb);
        if (cycles_per_mb > 256.0)
            fail($sformatf("%0.2f cycles per macroblock, above 256", cycles_per_mb));
        hold_quiet("after the last frame");
    endtask

    // Limits of the power-virus window: two windows of the steady state in 8,304 cycles, and a word at least
    // every 64 cycles
    localparam int VIRUS_WINDOW_LIMIT = 8304;
    localparam int VIRUS_GAP_LIMIT    = 64;

    task automatic test_virus();
        real cycles_per_mb;
        int  frame_mbs;
        logic [31:0] value;
        pix_gap_percent = 0;
        bs_ready_percent = 100;
        run_limit = 50000;
        virus_watch = 1'b1;
        fork
            run_case("virus", 1'b0);

            // Read the settings and status in mid-window
            begin
                wait (virus_window);
                while (virus_cycles < 2000)
                    @(posedge clk);
                read_value(ADDR_CTRL, value);
                if (value[1] !== 1'b1)
                    fail($sformatf("CTRL %h in the power-virus window, STRESS expected", value));
                read_value(ADDR_STATUS, value);
                if (value[0] !== 1'b0)
                    fail($sformatf("STATUS %h reports IDLE in the power-virus window", value));

                // Clear STRESS halfway on request, which only the activity probe can see
                if ($test$plusargs("virus_stress_off")) begin
                    while (virus_cycles < 4000)
                        @(posedge clk);
                    write_ok(ADDR_CTRL, shadow_ctrl & ~CTRL_STRESS);
                    $display("%s: STRESS cleared at cycle %0d", test_name, clk_cycle);
                end
            end
        join
        if (info_frames != 3 || frames_taken != 3 || !virus_window_done) begin
            fail($sformatf("virus case needs three frames and a closed window, %0d frames coded", frames_taken));
            return;
        end
        frame_mbs = info_mbs / info_frames;
        cycles_per_mb = real'(virus_to_cycle - virus_from_cycle) / real'(frame_mbs);
        $display("%s: window of %0d cycles, %0d beats in %0d stalls of at most %0d cycles, %0d stall cycles",
                 test_name, virus_cycles, virus_beats, virus_stalls, virus_stall_max, virus_stall_cycles);
        $display("%s: window of %0d cycles, %0d words, longest gap %0d cycles, bs_tvalid low in %0d cycles",
                 test_name, virus_cycles, virus_words, virus_gap_max, virus_empty);
        $display("FIGURE virus_from_ns %0.1f", virus_from_time);
        $display("FIGURE virus_to_ns %0.1f", virus_to_time);
        $display("FIGURE virus_cycles_per_mb %0.2f", cycles_per_mb);

        // Steady state: every beat of the middle frame, refused only for a free window half
        if (virus_cycles != virus_to_cycle - virus_from_cycle)
            fail($sformatf("window counted %0d cycles of %0d", virus_cycles, virus_to_cycle - virus_from_cycle));
        if (virus_beats != 256 * frame_mbs)
            fail($sformatf("%0d beats in the power-virus window, expected %0d", virus_beats, 256 * frame_mbs));
        if (virus_cycles > VIRUS_WINDOW_LIMIT)
            fail($sformatf("power-virus window of %0d cycles, two windows take at most %0d", virus_cycles,
                           VIRUS_WINDOW_LIMIT));
        if (virus_gap_max > VIRUS_GAP_LIMIT)
            fail($sformatf("no word for %0d cycles in the power-virus window, %0d allowed", virus_gap_max,
                           VIRUS_GAP_LIMIT));
        if (cycles_per_mb > 281.0)
            fail($sformatf("%0.2f cycles per macroblock in the power virus, above 281", cycles_per_mb));
        if (clk_cycle >= 50000)
            fail($sformatf("power virus run took %0d cycles, 50000 allowed", clk_cycle));
    endtask

    // Code the first two frames, so that the first pass needs a half that a stalled second pass still holds
    task automatic test_backpressure();
        string name;
        int beat_end;
        int word_end_two;
        int frames;
        if (!$value$plusargs("case=%s", name))
            name = "virus";
        load_case(name);
        run_writes(1'b0, 1'b0, 1'b0, "setup");
        frames = (info_frames < 2) ? info_frames : 2;
        beat_end = frame_start_beat(frames);
        if (beat_end < 0)
            beat_end = beat_count;
        word_end_two = frame_end_word(frames - 1);

        pix_gap_percent = 25;
        pix_long_gaps = 3;
        bs_ready_percent = 60;
        stream_start(0, beat_end, 0, word_end_two, 0);

        // Hold the output long enough to fill the FIFO and stall the input
        for (int hold = 0; hold < 2; hold++) begin
            while (word_next < word_end_two * (1 + 2 * hold) / 10 + 1 && word_next < word_end_two)
                @(posedge clk);
            bs_hold_cycles = 12000;
            $display("%s: bs_tready held low from word %0d, cycle %0d", test_name, word_next, clk_cycle);
            while (bs_hold_cycles > 0)
                @(posedge clk);
        end

        stream_finish("frames with gaps");
        check_frames(frames, info_words0);
        if (full_episodes == 0)
            fail("the output FIFO never filled");
        check_end_status(info_status, frames);
    endtask

    // Table word patterns
    function automatic logic [31:0] qt_pattern(input int addr);
        logic [7:0] a;
        a = addr[7:0];
        return {a ^ 8'h5A, ~a, a, a ^ 8'hC3};
    endfunction

    function automatic logic [31:0] ct_pattern(input int addr);
        logic [7:0] a;
        a = addr[7:0];
        return {~a, a ^ 8'h96, a ^ 8'h3C, a};
    endfunction

    task automatic test_ahb();
        logic [31:0] value;
        logic [31:0] patterns [0:3];
        logic [11:0] unmapped [0:7];
        logic [31:0] qt_word;

        // Reset values
        read_expect(ADDR_CTRL, 32'h0, "CTRL reset value");
        read_expect(ADDR_FRAME_MBS, 32'h0, "FRAME_MBS reset value");
        read_expect(ADDR_FRAME_WORDS, 32'h0, "FRAME_WORDS reset value");
        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS reset value");
        read_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT reset value");
        read_expect(ADDR_ID, ID_VALUE, "ID");
        read_expect(ADDR_PARAMS, PARAMS_VALUE, "PARAMS");
        $display("%s: reset values checked", test_name);

        // Write and read back each setting
        patterns[0] = 32'hFFFF_FFFF;
        patterns[1] = 32'hA5A5_A5A5;
        patterns[2] = 32'h5A5A_5A5A;
        patterns[3] = 32'h0000_0000;
        for (int i = 0; i < 4; i++) begin
            op_fill = 0;
            void'(op_add(1'b1, ADDR_CTRL, patterns[i]));
            void'(op_add(1'b1, ADDR_FRAME_MBS, ~patterns[i]));
            void'(op_add(1'b1, ADDR_FRAME_WORDS, patterns[i] ^ 32'h0F0F_0F0F));
            void'(op_add(1'b0, ADDR_CTRL, 32'h0));
            void'(op_add(1'b0, ADDR_FRAME_MBS, 32'h0));
            void'(op_add(1'b0, ADDR_FRAME_WORDS, 32'h0));
            ahb_run();
            for (int j = 0; j < 6; j++)
                if (op_status[j] != OP_OKAY)
                    fail($sformatf("setting access %0d at %h: %s", j, op_addr[j], status_name(op_status[j])));
            if (op_rdata[3] !== (patterns[i] & MASK_CTRL))
                fail($sformatf("CTRL reads %h after writing %h", op_rdata[3], patterns[i]));
            if (op_rdata[4] !== (~patterns[i] & MASK_FRAME_MBS))
                fail($sformatf("FRAME_MBS reads %h after writing %h", op_rdata[4], ~patterns[i]));
            if (op_rdata[5] !== ((patterns[i] ^ 32'h0F0F_0F0F) & MASK_FRAME_WORDS))
                fail($sformatf("FRAME_WORDS reads %h after writing %h", op_rdata[5], patterns[i] ^ 32'h0F0F_0F0F));
        end

        // Ignore address bits 1 and 0
        write_ok(ADDR_FRAME_MBS | 12'h3, 32'h0000_1234);
        read_expect(ADDR_FRAME_MBS, 32'h0000_1234, "FRAME_MBS written at offset 3");
        read_expect(ADDR_ID | 12'h2, ID_VALUE, "ID read at offset 2");
        write_ok(ADDR_FRAME_MBS, 32'h0);
        $display("%s: settings read and write checked", test_name);

        // Leave read-only registers as they are
        write_ok(ADDR_STATUS, 32'hFFFF_FFF9);
        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after writing its read-only bits");
        write_ok(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
        read_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
        write_ok(ADDR_ID, 32'h0);
        read_expect(ADDR_ID, ID_VALUE, "ID after a write");
        write_ok(ADDR_PARAMS, 32'hFFFF_FFFF);
        read_expect(ADDR_PARAMS, PARAMS_VALUE, "PARAMS after a write");
        $display("%s: read-only registers checked", test_name);

        // Answer unmapped addresses with ERROR
        write_ok(ADDR_FRAME_WORDS, 32'h0000_0123);
        unmapped[0] = 12'h01C;
        unmapped[1] = 12'h020;
        unmapped[2] = 12'h1F0;
        unmapped[3] = 12'h3FC;
        unmapped[4] = 12'hC00;
        unmapped[5] = 12'hD24;
        unmapped[6] = 12'hFFC;
        unmapped[7] = 12'h3FF;
        for (int i = 0; i < 8; i++) begin
            expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, 3'b010, "unmapped address");
            expect_error(1'b0, unmapped[i], 32'h0, 3'b010, "unmapped address");
        end

        // Answer byte, halfword and wider sizes with ERROR
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            expect_error(1'b1, ADDR_CTRL, 32'h0000_0077, size[2:0], "non-word size");
            expect_error(1'b0, ADDR_FRAME_WORDS, 32'h0, size[2:0], "non-word size");
            expect_error(1'b1, ADDR_QTABLE + 12'h10, 32'hFFFF_FFFF, size[2:0], "non-word size");
            expect_error(1'b1, ADDR_CTABLE + 12'h10, 32'hFFFF_FFFF, size[2:0], "non-word size");
        end
        read_expect(ADDR_CTRL, 32'h0, "CTRL after rejected writes");
        read_expect(ADDR_FRAME_WORDS, 32'h0000_0123, "FRAME_WORDS after rejected writes");

        // Take no IDLE, BUSY or unselected transfer
        op_fill = 0;
        void'(op_add(1'b1, ADDR_CTRL, 32'h77, 3'b010, 2'b00, 1'b1));
        void'(op_add(1'b1, ADDR_CTRL, 32'h77, 3'b010, 2'b01, 1'b1));
        void'(op_add(1'b1, ADDR_CTRL, 32'h77, 3'b010, 2'b10, 1'b0));
        void'(op_add(1'b1, ADDR_FRAME_WORDS, 32'h77, 3'b010, 2'b00, 1'b1));
        ahb_run();
        read_expect(ADDR_CTRL, 32'h0, "CTRL after IDLE, BUSY and unselected transfers");
        read_expect(ADDR_FRAME_WORDS, 32'h0000_0123, "FRAME_WORDS after an IDLE transfer");

        // Take the next transfer in the second cycle of an ERROR
        op_fill = 0;
        void'(op_add(1'b0, 12'hE00, 32'h0));
        void'(op_add(1'b0, ADDR_FRAME_WORDS, 32'h0));
        void'(op_add(1'b1, 12'h024, 32'h0));
        void'(op_add(1'b1, ADDR_FRAME_WORDS, 32'h0000_0456));
        void'(op_add(1'b0, ADDR_FRAME_WORDS, 32'h0));
        ahb_run();
        if (op_status[0] != OP_ERROR || op_status[2] != OP_ERROR)
            fail("unmapped accesses in a pipelined sequence did not get ERROR");
        if (op_status[1] != OP_OKAY || op_rdata[1] !== 32'h0000_0123)
            fail($sformatf("read after an ERROR: %s, %h", status_name(op_status[1]), op_rdata[1]));
        if (op_status[3] != OP_OKAY || op_status[4] != OP_OKAY || op_rdata[4] !== 32'h0000_0456)
            fail($sformatf("write and read after an ERROR: %s, %s, %h", status_name(op_status[3]),
                           status_name(op_status[4]), op_rdata[4]));
        $display("%s: ERROR responses checked", test_name);

        // Write and read back both tables while idle
        op_fill = 0;
        for (int a = 0; a < 256; a++) begin
            void'(op_add(1'b1, ADDR_QTABLE + 12'(4 * a), qt_pattern(a)));
            void'(op_add(1'b1, ADDR_CTABLE + 12'(4 * a), ct_pattern(a)));
        end
        ahb_run();
        for (int i = 0; i < op_fill; i++)
            if (op_status[i] != OP_OKAY)
                fail($sformatf("table write at %h: %s", op_addr[i], status_name(op_status[i])));
        op_fill = 0;
        for (int a = 0; a < 256; a++) begin
            void'(op_add(1'b0, ADDR_QTABLE + 12'(4 * a), 32'h0));
            void'(op_add(1'b0, ADDR_CTABLE + 12'(4 * a), 32'h0));
        end
        ahb_run();
        for (int a = 0; a < 256; a++) begin
            if (op_status[2 * a] != OP_OKAY || op_rdata[2 * a] !== qt_pattern(a))
                fail($sformatf("QTABLE[%0d] reads %h (%s), expected %h", a, op_rdata[2 * a],
                               status_name(op_status[2 * a]), qt_pattern(a)));
            if (op_status[2 * a + 1] != OP_OKAY || op_rdata[2 * a + 1] !== ct_pattern(a))
                fail($sformatf("CTABLE[%0d] reads %h (%s), expected %h", a, op_rdata[2 * a + 1],
                               status_name(op_status[2 * a + 1]), ct_pattern(a)));
        end
        $display("%s: both tables written and read back", test_name);

        // Code a short malformed frame that overruns its budget
        load_case("smoke");
        run_writes(1'b0, 1'b0, 1'b0, "smoke tables");
        for (int i = 0; i < 356; i++)
            pixel_mem[SCRATCH_BEAT + 1 + i] = pixel_mem[1 + i];
        pixel_mem[SCRATCH_BEAT + 1][33] = 1'b1;
        pixel_mem[SCRATCH_BEAT + 1 + 355][32] = 1'b1;
        op_fill = 0;
        void'(op_add(1'b1, ADDR_FRAME_MBS, 32'd2));
        void'(op_add(1'b1, ADDR_FRAME_WORDS, 32'd2));
        void'(op_add(1'b1, ADDR_STATUS, STATUS_OVERRUN | STATUS_FRAMING));
        void'(op_add(1'b1, ADDR_CTRL, CTRL_ENABLE | CTRL_FIXED | 32'h20));
        ahb_run();
        for (int i = 0; i < op_fill; i++)
            if (op_status[i] != OP_OKAY)
                fail($sformatf("frame setting at %h: %s", op_addr[i], status_name(op_status[i])));
        qt_word = setup_value(ADDR_QTABLE + 12'h1C, qt_pattern(7));
        word_check = 1'b0;
        pix_gap_percent = 50;
        stream_start(SCRATCH_BEAT, SCRATCH_BEAT + 356, 0, 0, 0);
        while (pix_taken < 8)
            @(posedge clk);

        // Refuse table accesses while coding
        read_value(ADDR_STATUS, value);
        if (value[0] !== 1'b0)
            fail($sformatf("STATUS %h reports IDLE while coding", value));
        expect_error(1'b1, ADDR_QTABLE + 12'h1C, 32'h1234_5678, 3'b010, "QTABLE write while coding");
        expect_error(1'b0, ADDR_QTABLE + 12'h1C, 32'h0, 3'b010, "QTABLE read while coding");
        expect_error(1'b1, ADDR_CTABLE + 12'h24, 32'h1234_5678, 3'b010, "CTABLE write while coding");
        expect_error(1'b0, ADDR_CTABLE + 12'h24, 32'h0, 3'b010, "CTABLE read while coding");
        pix_gap_percent = 0;

        while (pix_next < pix_end || frames_taken < 1)
            @(posedge clk);
        pix_run = 1'b0;
        repeat (300) @(posedge clk);
        word_check = 1'b1;
        if (words_taken != 2 || frames_taken != 1)
            fail($sformatf("two-word frame gave %0d words and %0d frames", words_taken, frames_taken));
        if (seen_word[0] !== {1'b0, HEADER_MARK, 32'h0002_0000})
            fail($sformatf("header of the two-word frame is %h", seen_word[0]));
        if (seen_word[1][64] !== 1'b1)
            fail("second word of the two-word frame lacks bs_tlast");
        check_end_status(STATUS_OVERRUN | STATUS_FRAMING | STATUS_SHORTENED, 1);
        read_expect(ADDR_QTABLE + 12'h1C, qt_word, "QTABLE[7] after a refused write");
        read_expect(ADDR_CTABLE + 12'h24, setup_value(ADDR_CTABLE + 12'h24, ct_pattern(9)), "CTABLE[9] after a refused write");
        $display("%s: table accesses while coding refused", test_name);

        // Clear the sticky bits one at a time
        write_ok(ADDR_STATUS, 32'h0);
        read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_OVERRUN | STATUS_FRAMING | STATUS_SHORTENED, "STATUS after writing 0");
        write_ok(ADDR_STATUS, STATUS_OVERRUN);
        read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_FRAMING | STATUS_SHORTENED, "STATUS after clearing OVERRUN");
        write_ok(ADDR_STATUS, STATUS_FRAMING | STATUS_SHORTENED | STATUS_IDLE);
        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing FRAMING");
        write_ok(ADDR_QTABLE + 12'h1C, qt_word);
        read_expect(ADDR_QTABLE + 12'h1C, qt_word, "QTABLE[7] written while idle");
        $display("%s: sticky status bits cleared", test_name);

        // Take the write data in the first cycle of the data phase, with the data inverted in the wait states
        wdata_wait_flip = 1'b1;
        write_ok(ADDR_FRAME_MBS, 32'h0000_3C5A);
        write_ok(ADDR_FRAME_WORDS, 32'h00A5_0F96);
        wdata_wait_flip = 1'b0;
        read_expect(ADDR_FRAME_MBS, 32'h0000_3C5A, "FRAME_MBS written with its data inverted in the wait states");
        read_expect(ADDR_FRAME_WORDS, 32'h00A5_0F96, "FRAME_WORDS written with its data inverted in the wait states");

        // Serve an access in the first cycle after hresetn
        value = 32'h0000_0052 & MASK_CTRL;
        reset_with_first_access(1'b0, 1'b1, 1'b1, ADDR_CTRL, 32'h0000_0052);
        wait_ready("hresetn");
        read_expect(ADDR_CTRL, value, "CTRL after a write in the first cycle after hresetn");
        reset_with_first_access(1'b0, 1'b1, 1'b0, ADDR_ID, ID_VALUE);
        wait_ready("hresetn");
        read_expect(ADDR_FRAME_COUNT, 32'h1, "FRAME_COUNT after hresetn");

        // Answer ERROR in the first cycle after rst_n
        reset_with_first_access(1'b1, 1'b0, 1'b1, ADDR_FRAME_MBS, 32'h0000_0055);
        wait_ready("rst_n");
        check_reset_values("after rst_n");
        read_expect(ADDR_QTABLE + 12'h1C, qt_word, "QTABLE[7] after rst_n");
        read_expect(ADDR_CTABLE + 12'h24, setup_value(ADDR_CTABLE + 12'h24, ct_pattern(9)), "CTABLE[9] after rst_n");
        $display("%s: accesses in the first cycle after each reset checked", test_name);
    endtask

    // Sweep one reset over the cycles of a write crossing and check every setting afterwards
    task automatic crossing_sweep(input bit core, input bit fabric, input bit table_target, input int offsets);
        logic [31:0] base_ctrl;
        logic [31:0] base_mbs;
        logic [31:0] base_words;
        logic [31:0] new_value;
        logic [31:0] old_table;
        logic [11:0] target;
        logic [31:0] got_ctrl;
        logic [31:0] got_mbs;
        logic [31:0] got_words;
        logic [31:0] got_table;
        string outcome;
        string line;
        int index;
        int result;

        line = "";
        for (int offset = 0; offset < offsets; offset++) begin
            base_ctrl  = CTRL_FIXED | 32'(offset % 8) << 4;
            base_mbs   = 32'h0000_0A50 + 32'(offset);
            base_words = 32'h003C_3C00 + 32'(offset);
            old_table  = 32'h1357_0000 + 32'(offset);
            new_value  = table_target ? 32'hECA8_0000 + 32'(offset) : 32'h00C3_C300 + 32'(offset);
            target     = table_target ? ADDR_QTABLE + 12'h0F8 : ADDR_FRAME_WORDS;

            op_fill = 0;
            void'(op_add(1'b1, ADDR_CTRL, base_ctrl));
            void'(op_add(1'b1, ADDR_FRAME_MBS, base_mbs));
            void'(op_add(1'b1, ADDR_FRAME_WORDS, base_words));
            void'(op_add(1'b1, ADDR_QTABLE + 12'h0F8, old_table));
            ahb_run();
            for (int i = 0; i < op_fill; i++)
                if (op_status[i] != OP_OKAY)
                    fail($sformatf("sweep base write at %h: %s", op_addr[i], status_name(op_status[i])));

            // Start the write and the reset from the same edge
            op_fill = 0;
            index = op_add(1'b1, target, new_value);
            @(posedge hclk);
            #(DRIVE_DELAY_NS);
            result = OP_PENDING;
            fork
                ahb_run(1'b1);
                begin
                    repeat (offset) @(posedge hclk);
                    #(DRIVE_DELAY_NS);
                    reset_pulse(core, fabric, 1'b1);
                    result = op_status[index];
                    first_access(core, fabric, 1'b1, ADDR_FRAME_MBS, 32'h0000_FFFF);
                end
            join
            wait_ready(reset_name(core, fabric));

            read_value(ADDR_CTRL, got_ctrl);
            read_value(ADDR_FRAME_MBS, got_mbs);
            read_value(ADDR_FRAME_WORDS, got_words);
            read_value(ADDR_QTABLE + 12'h0F8, got_table);

            // Settings: kept across a fabric reset, reset values after a core reset
            if (core) begin
                if (got_ctrl !== 32'h0 || got_mbs !== 32'h0 || got_words !== 32'h0)
                    fail($sformatf("%s at offset %0d: settings %h %h %h, expected reset values",
                                   reset_name(core, fabric), offset, got_ctrl, got_mbs, got_words));
            end else begin
                // The access in the first cycle after the reset has written FRAME_MBS
                if (got_ctrl !== base_ctrl || got_mbs !== 32'h0000_FFFF)
                    fail($sformatf("%s at offset %0d: CTRL %h FRAME_MBS %h, expected %h 0000ffff",
                                   reset_name(core, fabric), offset, got_ctrl, got_mbs, base_ctrl));
                if (got_words !== base_words && (table_target || got_words !== new_value))
                    fail($sformatf("%s at offset %0d: FRAME_WORDS %h, expected %h%s", reset_name(core, fabric), offset,
                                   got_words, base_words, table_target ? "" : $sformatf(" or %h", new_value)));
                if (!table_target && result == OP_OKAY && got_words !== new_value)
                    fail($sformatf("%s at offset %0d: write answered OKAY but FRAME_WORDS is %h",
                                   reset_name(core, fabric), offset, got_words));
            end

            // Table word: old or new, and new where the write was answered OKAY
            if (got_table !== old_table && (!table_target || got_table !== new_value))
                fail($sformatf("%s at offset %0d: table word %h, expected %h%s", reset_name(core, fabric), offset,
                               got_table, old_table, table_target ? $sformatf(" or %h", new_value) : ""));
            if (table_target && result == OP_OKAY && got_table !== new_value)
                fail($sformatf("%s at offset %0d: table write answered OKAY but the word is %h",
                               reset_name(core, fabric), offset, got_table));

            if (table_target)
                outcome = (got_table === new_value) ? "new" : "old";
            else if (core)
                outcome = "reset";
            else
                outcome = (got_words === new_value) ? "new" : "old";
            line = {line, $sformatf(" %0d:%s/%s", offset, status_name(result), outcome)};
        end
        $display("%s: %s over a %s write:%s", test_name, reset_name(core, fabric),
                 table_target ? "table" : "setting", line);
    endtask

    task automatic reset_in_traffic(input bit core, input bit fabric, input int frame_base);
        int index;
        int waiting;
        int cut_word;

        // Wait until pixels and words both flow
        stream_start(0, beat_count, 0, word_count, frame_base);
        while (words_taken < 50 && pix_next < pix_end)
            @(posedge clk);
        if (pix_next >= pix_end)
            fail("the smoke stream ended before its words began");

        // Reset with an access waiting on the bus, then write CTRL again in the first cycle after it
        op_fill = 0;
        index = op_add(1'b0, ADDR_STATUS, 32'h0);
        waiting = OP_PENDING;
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        fork
            ahb_run(1'b1);
            begin
                repeat (3) @(posedge hclk);
                #(DRIVE_DELAY_NS);
                if (core)
                    pix_run = 1'b0;
                reset_pulse(core, fabric, 1'b1);
                waiting = op_status[index];
                first_access(core, fabric, 1'b1, ADDR_CTRL, shadow_ctrl);
            end
        join
        $display("%s: %s in mid-stream at beat %0d and word %0d, waiting access %s, cycle %0d", test_name,
                 reset_name(core, fabric), pix_taken, words_taken, status_name(waiting), clk_cycle);

        // A core reset loses the frame in progress
        if (core) begin
            cut_word = word_next;
            word_end = word_next;
        end
        wait_ready(reset_name(core, fabric));

        if (!core) begin
            check_settings("after hresetn in mid-stream");
            stream_finish("stream across hresetn");
            check_frames(info_frames, info_words0);
            check_end_status(info_status, frame_base + info_frames);
        end else begin
            repeat (100) @(posedge clk);
            $display("%s: stream cut at word %0d", test_name, cut_word);
            check_reset_values({"after ", reset_name(core, fabric)});

            // Tables survive: set up the registers only
            run_writes(1'b0, 1'b1, 1'b0, "register setup");
            check_settings("after register setup");
            stream_start(0, beat_count, 0, word_count, 0);
            stream_finish({"stream after ", reset_name(core, fabric)});
            check_frames(info_frames, info_words0);
            check_end_status(info_status, info_frames);
        end
    endtask

    // Access in each hclk cycle after the resets end, one pulse of minimum length for each cycle. The address
    // phase of access k is taken at the k-th hclk edge after the pins rise. Every access is served, and one taken
    // before the slave has seen the core run (3 clk edges and then 3 hclk edges after rst_n) gets ERROR.
    realtime core_running = 0.0;
    realtime slave_sees   = 0.0;

    task automatic release_sweep(input bit core, input bit fabric, input bit write, input int cycles);
        realtime release_edge;
        realtime address_edge;
        real phase;
        logic [31:0] base;
        logic [31:0] marker;
        logic [31:0] got;
        int index;
        int expected;
        int status;
        int waits;
        logic [31:0] rdata;
        string line;

        line = "";
        for (int step = 0; step < 3 * cycles; step++) begin
            int k;
            k = 1 + step / 3;
            base = 32'h0000_0C00 + 32'(k);
            marker = 32'h0000_0D00 + 32'(k);
            write_ok(ADDR_FRAME_MBS, base);

            // Release at three places in the first half of the hclk period, before the bus is driven, so that
            // the clk edges fall differently
            phase = 2.6 * (step % 3);
            reset_pulse(core, fabric, 1'b0, phase);
            release_edge = $realtime - DRIVE_DELAY_NS - phase;
            core_running = 0.0;
            slave_sees = 0.0;
            fork
                begin
                    repeat (3) @(posedge clk);
                    core_running = $realtime;
                    repeat (3) @(posedge hclk);
                    slave_sees = $realtime;
                end
            join_none
            if (k > 1) begin
                repeat (k - 1) @(posedge hclk);
                #(DRIVE_DELAY_NS);
            end
            address_edge = release_edge + k * HCLK_PERIOD_NS;

            op_fill = 0;
            index = write ? op_add(1'b1, ADDR_FRAME_MBS, marker) : op_add(1'b0, ADDR_ID, 32'h0);
            ahb_run(1'b1);
            status = op_status[index];
            waits = op_waits[index];
            rdata = op_rdata[index];
            wait (slave_sees > 0.0);
            wait_ready(reset_name(core, fabric));
            read_value(ADDR_FRAME_MBS, got);

            // Expected answer from the edge that takes the address phase
            if (core && address_edge < slave_sees - 0.5)
                expected = OP_ERROR;
            else
                expected = OP_OKAY;

            case (expected)
                OP_ERROR: begin
                    if (status != OP_ERROR)
                        fail($sformatf("%s, access at edge %0d (%0.1f ns, core seen running at %0.1f ns): %s, expected ERROR",
                                       reset_name(core, fabric), k, address_edge, slave_sees,
                                       status_name(status)));
                end
                default: begin
                    if (status != OP_OKAY || waits == 0)
                        fail($sformatf("%s, access at edge %0d (%0.1f ns, core seen running at %0.1f ns): %s after %0d waits, expected a served OKAY",
                                       reset_name(core, fabric), k, address_edge, slave_sees,
                                       status_name(status), waits));
                    if (!write && rdata !== ID_VALUE)
                        fail($sformatf("%s, ID read at edge %0d: %h", reset_name(core, fabric), k, rdata));
                end
            endcase

            // The setting holds the write only where it was served
            if (write) begin
                if (expected == OP_OKAY && got !== marker)
                    fail($sformatf("%s, write at edge %0d served but FRAME_MBS is %h", reset_name(core, fabric), k, got));
                if (expected != OP_OKAY && got !== (core ? 32'h0 : base))
                    fail($sformatf("%s, write at edge %0d not served but FRAME_MBS is %h", reset_name(core, fabric), k,
                                   got));
            end
            if (step % 3 == 0)
                line = {line, $sformatf(" %0d:", k)};
            line = {line, $sformatf("%s%s", (status == OP_OKAY && waits == 0) ? "ignored" : status_name(status),
                                    (step % 3 == 2) ? "" : "/")};
        end
        $display("%s: %s %s in each hclk cycle after the release:%s", test_name, reset_name(core, fabric),
                 write ? "write" : "read", line);
    endtask

    // Release hresetn after a pulse of the given length and start a transfer at once, as a master reset by it may,
    // so that its address phase is taken at edge 1 or 2 after the release while the slave's synchronized reset
    // still acts. A write of FRAME_WORDS must reach the setting and a read of ID must return it.
    task automatic release_first_transfer(input int length, input int address_edge, input bit write);
        logic [31:0] marker;
        int index;

        marker = 32'h0012_3400 + 32'(16 * length + address_edge);
        write_ok(ADDR_FRAME_WORDS, 32'h0000_0777);
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b0;
        repeat (length) @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b1;
        repeat (address_edge - 1) @(posedge hclk);
        if (address_edge > 1)
            #(DRIVE_DELAY_NS);

        op_fill = 0;
        index = write ? op_add(1'b1, ADDR_FRAME_WORDS, marker) : op_add(1'b0, ADDR_ID, 32'h0);
        ahb_run(1'b1);
        if (op_status[index] != OP_OKAY || op_waits[index] == 0 || (!write && op_rdata[index] !== ID_VALUE))
            fail($sformatf("%s at edge %0d after a hresetn pulse of %0d cycles: %s after %0d waits, rdata %h, expected a served OKAY",
                           write ? "FRAME_WORDS write" : "ID read", address_edge, length,
                           status_name(op_status[index]), op_waits[index], op_rdata[index]));
        repeat (30) @(posedge hclk);
        read_expect(ADDR_FRAME_WORDS, write ? marker : 32'h0000_0777,
                    $sformatf("FRAME_WORDS after a %s at edge %0d after a hresetn pulse of %0d cycles",
                              write ? "write" : "read", address_edge, length));
    endtask

    task automatic test_reset();
        load_case("smoke");
        run_writes(1'b0, 1'b0, 1'b0, "setup");
        reset_in_traffic(1'b0, 1'b1, 0);
        reset_in_traffic(1'b1, 1'b0, 1);
        reset_in_traffic(1'b1, 1'b1, 1);

        for (int kind = 0; kind < 3; kind++) begin
            release_sweep(kind != 0, kind != 1, 1'b1, 9);
            release_sweep(kind != 0, kind != 1, 1'b0, 9);
        end

        for (int length = 8; length <= 10; length++)
            for (int address_edge = 1; address_edge <= 2; address_edge++) begin
                release_first_transfer(length, address_edge, 1'b1);
                release_first_transfer(length, address_edge, 1'b0);
            end
        $display("%s: first transfer at edge 1 and 2 after hresetn pulses of 8 to 10 cycles served, cycle %0d",
                 test_name, clk_cycle);

        for (int kind = 0; kind < 3; kind++) begin
            crossing_sweep(kind != 0, kind != 1, 1'b0, 12);
            crossing_sweep(kind != 0, kind != 1, 1'b1, 12);
        end
    endtask

    // Read a table that a BIST run left behind. The last March element reads the checkerboard background, so
    // every word is 0x55555555 or 0xAAAAAAAA and each word is the complement of the one before.
    task automatic check_checkerboard(input logic [11:0] base, input string what);
        int wrong;
        op_fill = 0;
        for (int a = 0; a < 256; a++)
            void'(op_add(1'b0, base + 12'(4 * a), 32'h0));
        ahb_run();
        wrong = 0;
        for (int a = 0; a < 256; a++) begin
            if (op_status[a] != OP_OKAY || (op_rdata[a] !== 32'h5555_5555 && op_rdata[a] !== 32'hAAAA_AAAA) ||
                (a > 0 && op_rdata[a] !== ~op_rdata[a - 1])) begin
                if (wrong < 4)
                    fail($sformatf("%s[%0d] reads %h (%s) after BIST, not the checkerboard", what, a, op_rdata[a],
                                   status_name(op_status[a])));
                wrong = wrong + 1;
            end
        end
        $display("%s: %s after BIST, %0d of 256 words off the checkerboard, word 0 %h", test_name, what, wrong,
                 op_rdata[0]);
    endtask

    // Enter BIST mode in a frame of 32 macroblocks at full rate with bs_tready high, 8,192 cycles after the frame's
    // first beat, when the second window's first pass ends and the first window has been coded. Coding stops
    // there and resumes only after the core reset that follows, so no check of the running pipeline may fire.
    localparam int BIST_FRAME_MBS   = 32;
    localparam int BIST_ENTRY_CYCLE = 8192;

    task automatic bist_in_frame();
        load_case("sustained");
        run_writes(1'b0, 1'b0, 1'b0, "setup of the frame cut by BIST mode");
        write_ok(ADDR_FRAME_MBS, BIST_FRAME_MBS);
        word_check = 1'b0;
        stream_start(0, 256 * BIST_FRAME_MBS, 0, 0, 0);
        while (pix_taken == 0)
            @(posedge clk);
        while (clk_cycle < mb_accept_cycle[0] + BIST_ENTRY_CYCLE - 1)
            @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b1;
        $display("%s: bist_mode raised %0d cycles after the frame's first beat, at beat %0d, word %0d, cycle %0d",
                 test_name, clk_cycle - mb_accept_cycle[0], pix_taken, words_taken, clk_cycle);
        repeat (300) @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b0;
        pix_run = 1'b0;
        repeat (100) @(posedge clk);
        reset_pulse(1'b1, 1'b0);
        word_end = word_next;
        word_check = 1'b1;
        wait_ready("rst_n after BIST mode in a frame");
        check_reset_values("after BIST mode in a frame");

        // Code the smoke case again in full
        load_case("smoke");
        run_writes(1'b0, 1'b0, 1'b0, "setup after BIST mode in a frame");
        stream_start(0, beat_count, 0, word_count, 0);
        stream_finish("stream after BIST mode in a frame");
        check_frames(info_frames, info_words0);
        check_end_status(info_status, info_frames);
    endtask

    task automatic test_bist();
        longint start_cycle;
        longint done_cycle;
        logic [31:0] ctrl;

        bist_in_frame();
        load_case("smoke");
        run_writes(1'b0, 1'b0, 1'b0, "setup");
        read_value(ADDR_CTRL, ctrl);
        write_ok(ADDR_CTRL, ctrl | CTRL_STRESS);
        stream_start(0, beat_count, 0, word_count, 0);
        while (pix_taken < 6 * 256)
            @(posedge clk);

        // Enter BIST mode with frames flowing; the stream is no longer checked
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b1;
        word_check = 1'b0;
        $display("%s: bist_mode raised at beat %0d, word %0d, cycle %0d", test_name, pix_taken, words_taken, clk_cycle);
        repeat (300) @(posedge clk);
        pix_run = 1'b0;
        repeat (20) @(posedge clk);

        // Stop a run by clearing bist_mode; bist_done must stay low
        #(DRIVE_DELAY_NS);
        bist_start = 1'b1;
        repeat (4) @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_start = 1'b0;
        repeat (1000) @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b0;
        for (int i = 0; i < 12000; i++) begin
            @(posedge clk);
            if (bist_done !== 1'b0) begin
                fail($sformatf("bist_done %b %0d cycles after bist_mode fell during a run", bist_done, i));
                break;
            end
        end
        progress_cycle = clk_cycle;
        $display("%s: run stopped by bist_mode low, bist_done held low, cycle %0d", test_name, clk_cycle);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b1;
        repeat (20) @(posedge clk);

        #(DRIVE_DELAY_NS);
        bist_start = 1'b1;
        start_cycle = clk_cycle;
        repeat (4) @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_start = 1'b0;
        repeat (16) @(posedge clk);
        if (bist_done !== 1'b0)
            fail($sformatf("bist_done %b after bist_start", bist_done));

        // A March C- run over 512 words with two backgrounds takes at least 10240 cycles
        stall_limit = 400000;
        while (bist_done !== 1'b1 && clk_cycle - start_cycle < 300000)
            @(posedge clk);
        done_cycle = clk_cycle;
        stall_limit = 20000;
        progress_cycle = clk_cycle;
        $display("%s: bist_done after %0d cycles, bist_fail %b", test_name, done_cycle - start_cycle, bist_fail);
        if (bist_done !== 1'b1)
            fail("bist_done never rose");
        if (done_cycle - start_cycle < 10240)
            fail($sformatf("bist_done after %0d cycles, a full March C- needs at least 10240", done_cycle - start_cycle));
        if (bist_fail !== 1'b0)
            fail($sformatf("bist_fail %b", bist_fail));
        repeat (50) @(posedge clk);
        if (bist_done !== 1'b1 || bist_fail !== 1'b0)
            fail($sformatf("bist_done %b, bist_fail %b not held", bist_done, bist_fail));

        // Leave BIST mode, reset the core, reload the tables and code again
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b0;
        repeat (20) @(posedge clk);
        reset_pulse(1'b1, 1'b0);
        word_end = word_next;
        word_check = 1'b1;
        wait_ready("rst_n after BIST");
        check_reset_values("after BIST");
        check_checkerboard(ADDR_QTABLE, "QTABLE");
        check_checkerboard(ADDR_CTABLE, "CTABLE");
        run_writes(1'b0, 1'b0, 1'b0, "setup after BIST");
        stream_start(0, beat_count, 0, word_count, 0);
        stream_finish("stream after BIST");
        check_frames(info_frames, info_words0);
        check_end_status(info_status, info_frames);
    endtask

    // Hold the input at a beat inside a frame until the words before it are sent. While the channel
    // drains, it must never report IDLE and must refuse a table access.
    localparam int HOLD_CYCLES = 3000;

    task automatic hold_in_frame(input int beat, input int words);
        logic [31:0] status_value;
        longint hold_end;
        int reads;
        pix_hold_beat = beat;
        while (pix_next < beat || words_taken < words)
            @(posedge clk);
        $display("%s: input held at beat %0d after %0d words, cycle %0d", test_name, beat, words_taken, clk_cycle);
        hold_end = clk_cycle + HOLD_CYCLES;
        reads = 0;
        while (clk_cycle < hold_end) begin
            read_value(ADDR_STATUS, status_value);
            reads = reads + 1;
            if (status_value[0] !== 1'b0) begin
                fail($sformatf("STATUS %h reports IDLE inside a frame, %0d cycles into the hold", status_value,
                               clk_cycle - hold_end + HOLD_CYCLES));
                break;
            end
        end
        expect_error(1'b0, ADDR_QTABLE + 12'h10, 32'h0, 3'b010, "QTABLE read inside a held frame");
        $display("%s: %0d STATUS reads without IDLE while held, input released at cycle %0d", test_name, reads,
                 clk_cycle);
        pix_hold_beat = -1;
    endtask

    // Play one corner case after a core reset, with its own setup, mid-stream writes and holds
    task automatic run_corner(input string name, input bit refuse_eob_write = 1'b0);
        reset_pulse(1'b1, 1'b0);
        wait_ready({"rst_n before ", name});
        check_reset_values({"before ", name});
        load_case(name);
        run_writes(1'b0, 1'b0, 1'b0, {name, " setup"});
        check_settings({name, " setup"});
        pix_hold_beat = -1;
        if (mid_count > 0)
            pix_hold_beat = second_frame_beat();
        else if (hold_count > 0)
            pix_hold_beat = int'(hold_mem[1]);
        stream_start(0, beat_count, 0, word_count, 0);
        if (mid_count > 0) begin
            while (pix_taken == 0)
                @(posedge clk);
            run_writes(1'b1, 1'b0, 1'b0, {name, " mid-stream writes"});
            pix_hold_beat = -1;
        end
        for (int i = 0; i < hold_count; i++)
            hold_in_frame(int'(hold_mem[1 + 2 * i]), int'(hold_mem[2 + 2 * i]));

        // Refuse a write of the end-of-block entry after the first word, which must leave the table and the
        // coder's copy as they were
        if (refuse_eob_write) begin
            while (words_taken < 1)
                @(posedge clk);
            expect_error(1'b1, ADDR_CTABLE + 12'(4 * 207), (32'd12 << 27) | 32'h0000_0ABC, 3'b010,
                         "end-of-block entry written while coding");
            $display("%s: end-of-block entry write refused at word %0d, cycle %0d", test_name, words_taken, clk_cycle);
        end
        stream_finish(name);
        check_frames(info_frames, info_words0);
        check_end_status(info_status, info_frames);
        if (refuse_eob_write)
            read_expect(ADDR_CTABLE + 12'(4 * 207), setup_value(ADDR_CTABLE + 12'(4 * 207), 32'h0),
                        "end-of-block entry after a refused write");
    endtask

    // The rate case, a rate-controlled frame whose last window is underestimated by more than a quarter, a
    // refused end-of-block write in a busy frame, and a frame of more than 2^24 bits. With +case=NAME only that
    // case is played.
    task automatic test_rate();
        string name;
        run_limit = 500000;
        if ($value$plusargs("case=%s", name)) begin
            run_corner(name);
            return;
        end
        run_case("rate", 1'b0);
        run_corner("rate_tail");
        run_corner("guarantee_zero", 1'b1);
        run_corner("rate_large");
        run_corner("rate_sums");
        run_corner("rate_copy");
    endtask

    task automatic test_corners();
        run_limit = 300000;
        pix_gap_percent = 0;
        bs_ready_percent = 100;
        run_corner("corner_single");
        run_corner("corner_activity");
        run_corner("corner_fill");
        run_corner("corner_act_max");
        run_corner("guarantee_zero");
        run_corner("guarantee_below");
        run_corner("guarantee_margins");
        run_corner("guarantee_limits");
        run_corner("corner_records");
        run_corner("corner_close");
        run_corner("corner_scales");
        run_corner("corner_last_row");
    endtask

    // In test mode each reset pin acts at the first edge of its clock, without the synchronizer
    task automatic test_testmode();
        int waited;

        #(DRIVE_DELAY_NS);
        test_mode = 1'b1;
        $display("%s: test_mode raised, scan_en low, cycle %0d", test_name, clk_cycle);

        // Take pix_tready low at the first clk edge after rst_n falls
        load_case("corner_single");
        run_writes(1'b0, 1'b0, 1'b0, "setup in test mode");
        waited = 0;
        while (pix_tready !== 1'b1 && waited < 100) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (pix_tready !== 1'b1)
            fail("pix_tready does not rise after ENABLE is set");
        @(negedge clk);
        #(DRIVE_DELAY_NS);
        rst_n = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        if (pix_tready !== 1'b0)
            fail($sformatf("pix_tready %b after the first clk edge of rst_n low in test mode", pix_tready));
        else
            $display("%s: pix_tready low at the first clk edge after rst_n fell, cycle %0d", test_name, clk_cycle);
        repeat (RESET_HCLK_CYCLES) @(posedge hclk);
        #(DRIVE_DELAY_NS);
        rst_n = 1'b1;
        wait_ready("rst_n in test mode");
        check_reset_values("after rst_n in test mode");

        // Cut a waiting transfer with hresetn low for one hclk edge
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        ahb_sel   = 1'b1;
        ahb_trans = 2'b10;
        ahb_write = 1'b0;
        ahb_addr  = ADDR_ID;
        ahb_size  = 3'b010;
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        bus_idle();
        repeat (4) @(posedge hclk);
        #(DRIVE_DELAY_NS);
        if (ahb_readyout !== 1'b0)
            fail($sformatf("ahb_readyout %b in the fifth data-phase cycle of an ID read", ahb_readyout));
        hresetn = 1'b0;
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b1;
        if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== 32'h0)
            fail($sformatf("readyout %b resp %b rdata %h after one hclk edge of hresetn low in test mode",
                           ahb_readyout, ahb_resp, ahb_rdata));
        else
            $display("%s: ID read cut by one hclk edge of hresetn low, cycle %0d", test_name, clk_cycle);
        wait_ready("hresetn in test mode");

        // Code in test mode with scan_en low, then in functional mode after both resets
        run_corner("corner_single");
        #(DRIVE_DELAY_NS);
        test_mode = 1'b0;
        $display("%s: test_mode lowered, cycle %0d", test_name, clk_cycle);
        reset_pulse(1'b1, 1'b1);
        wait_ready("both resets after test mode");
        run_corner("corner_activity");
    endtask

    // ------------------------------------------------------------------
    // FIFO_FULL status bit
    // ------------------------------------------------------------------

    localparam int MARK_FRAMES = 16;
    localparam int STALL_LIMIT = 30000;

    // Hold bs_tready low from now until the input is held behind the full output FIFO
    task automatic stall_output(input string what);
        int     episodes;
        longint start_cycle;
        episodes = full_episodes;
        start_cycle = clk_cycle;
        bs_hold_cycles = 1000000;
        while (full_episodes == episodes && clk_cycle - start_cycle < STALL_LIMIT)
            @(posedge clk);
        if (full_episodes == episodes) begin
            fail($sformatf("%s: the input was not held behind bs_tready low within %0d cycles", what, STALL_LIMIT));
            finish_run();
        end
        $display("%s: output stalled by %s from cycle %0d, input held at beat %0d after %0d words, cycle %0d",
                 test_name, what, start_cycle, pix_taken, words_taken, clk_cycle);
    endtask

    task automatic release_output();
        bs_hold_cycles = 0;
        bs_ready_percent = 100;
    endtask

    // Poll STATUS until the channel is idle
    task automatic wait_idle(output logic [31:0] status_value);
        int tries;
        tries = 0;
        do begin
            read_value(ADDR_STATUS, status_value);
            tries = tries + 1;
        end while (status_value[0] !== 1'b1 && tries < 200);
        if (status_value[0] !== 1'b1)
            fail($sformatf("STATUS %h: the channel does not become idle", status_value));
    endtask

    task automatic expect_fifo_full(input bit expected, input string what);
        logic [31:0] value;
        read_value(ADDR_STATUS, value);
        if (value[4] !== expected)
            fail($sformatf("%s: STATUS %h, FIFO_FULL expected %b", what, value, expected));
        else
            $display("%s: %s, STATUS %h", test_name, what, value);
    endtask

    // Read every register back with FIFO_FULL as it stands, and with bit 4 of each other register set and then
    // clear, so that a read leg into bit 4 of the wrong register shows
    task automatic check_registers(input logic [31:0] status, input int frames, input string what);
        logic [31:0] ctrl_values  [0:1];
        logic [31:0] mbs_values   [0:1];
        logic [31:0] words_values [0:1];
        logic [31:0] table_values [0:1];
        logic [11:0] qt_addr;
        logic [11:0] ct_addr;

        qt_addr = ADDR_QTABLE + 12'h0FC;
        ct_addr = ADDR_CTABLE + 12'h0FC;
        ctrl_values[0]  = CTRL_FIXED | 32'h50;
        ctrl_values[1]  = CTRL_FIXED | 32'h20;
        mbs_values[0]   = 32'h0000_A5B7;
        mbs_values[1]   = 32'h0000_5A48;
        words_values[0] = 32'h003C_5AF0;
        words_values[1] = 32'h00C3_A50F;
        table_values[0] = 32'h9E3C_71D5;
        table_values[1] = 32'h61C3_8E2A;

        for (int i = 0; i < 2; i++) begin
            write_ok(ADDR_CTRL, ctrl_values[i]);
            write_ok(ADDR_FRAME_MBS, mbs_values[i]);
            write_ok(ADDR_FRAME_WORDS, words_values[i]);
            write_ok(qt_addr, table_values[i]);
            write_ok(ct_addr, ~table_values[i]);
            read_expect(ADDR_CTRL, ctrl_values[i], {what, " CTRL"});
            read_expect(ADDR_FRAME_MBS, mbs_values[i], {what, " FRAME_MBS"});
            read_expect(ADDR_FRAME_WORDS, words_values[i], {what, " FRAME_WORDS"});
            read_expect(ADDR_STATUS, status, {what, " STATUS"});
            read_expect(ADDR_FRAME_COUNT, 32'(frames % 65536), {what, " FRAME_COUNT"});
            read_expect(ADDR_ID, ID_VALUE, {what, " ID"});
            read_expect(ADDR_PARAMS, PARAMS_VALUE, {what, " PARAMS"});
            read_expect(qt_addr, table_values[i], {what, " QTABLE[63]"});
            read_expect(ct_addr, ~table_values[i], {what, " CTABLE[63]"});
        end

        // Restore the table words
        write_ok(qt_addr, setup_value(qt_addr, 32'h0));
        write_ok(ct_addr, setup_value(ct_addr, 32'h0));
        $display("%s: every register read with %s, STATUS %h, FRAME_COUNT %0d", test_name, what, status, frames);
    endtask

    // ------------------------------------------------------------------
    // FIFO_FULL event in the clearing cycle
    // ------------------------------------------------------------------

    localparam int OP_NONE  = 0;
    localparam int OP_READ  = 1;
    localparam int OP_CLEAR = 2;

    localparam int TRIAL_FRAMES    = 10;
    localparam int TRIAL_HOLD_MAX  = 4096;
    localparam int ANCHOR_WAIT_MAX = 20000;

    longint hclk_origin_ps   = -1;
    longint hclk_period_ps   = 0;
    longint anchor_offset_ps = -1;

    // Read the time in ps from a module whose time unit is 1 ps. Verilator evaluates $realtime inside a function
    // to whole ns, which left the trials' anchors unmatched there.
    venc_tb_time u_time ();

    function automatic longint now_ps();
        return u_time.now_ps();
    endfunction

    initial begin
        longint first;
        @(posedge hclk);
        first = now_ps();
        @(posedge hclk);
        hclk_period_ps = now_ps() - first;
        hclk_origin_ps = first;
    end

    // Code two-word frames from a core reset with bs_tready low for the first hold cycles, and access STATUS at
    // hclk edge access_edge + 1 after the anchor. The result is FIFO_FULL as the access reads it, or as a read
    // after the stall does. The core runs the same cycles from every anchor, and matched trials anchor at the
    // same distance from the next hclk edge, so an access at a given edge reaches the core in the same cycle.
    task automatic mark_trial(input int hold, input int shift, input bit matched, input int access_edge,
                              input int operation, output bit result);
        int index;
        int waited;
        longint offset;
        longint anchor_cycle;
        logic [31:0] value;

        // Restart the core with frames of one macroblock in two words
        pix_run = 1'b0;
        word_check = 1'b0;
        reset_pulse(1'b1, 1'b0);
        word_end = word_next;
        release_output();
        wait_ready("rst_n before a trial");
        op_fill = 0;
        void'(op_add(1'b1, ADDR_FRAME_MBS, 32'd1));
        void'(op_add(1'b1, ADDR_FRAME_WORDS, 32'd2));
        void'(op_add(1'b1, ADDR_CTRL, CTRL_ENABLE | CTRL_FIXED));
        ahb_run();
        for (int i = 0; i < op_fill; i++)
            if (op_status[i] != OP_OKAY)
                fail($sformatf("trial setting at %h: %s", op_addr[i], status_name(op_status[i])));
        repeat (20) @(posedge clk);

        // Anchor on a clk edge whose next hclk edge lies as far ahead as in the first matched trial
        waited = 0;
        do begin
            @(posedge clk);
            waited = waited + 1;
            offset = (hclk_period_ps - (now_ps() - hclk_origin_ps) % hclk_period_ps) % hclk_period_ps;
        end while (matched && anchor_offset_ps >= 0 && offset != anchor_offset_ps && waited < ANCHOR_WAIT_MAX);
        if (waited >= ANCHOR_WAIT_MAX) begin
            fail($sformatf("no clk edge %0d ps before an hclk edge in %0d cycles", anchor_offset_ps, waited));
            finish_run();
        end
        if (matched && anchor_offset_ps < 0)
            anchor_offset_ps = offset;
        anchor_cycle = clk_cycle;

        // Stream from shift cycles after the anchor, and access STATUS counted in hclk edges from the anchor
        fork
            begin
                repeat (shift) @(posedge clk);
                bs_hold_cycles = hold;
                stream_start(SCRATCH_BEAT, SCRATCH_BEAT + 256 * TRIAL_FRAMES, 0, 0, 0);
            end
            begin
                if (operation != OP_NONE) begin
                    repeat (access_edge) @(posedge hclk);
                    #(DRIVE_DELAY_NS);
                    op_fill = 0;
                    index = op_add(operation == OP_CLEAR, ADDR_STATUS, STATUS_FIFO_FULL);
                    ahb_run(1'b1);
                    if (op_status[index] != OP_OKAY)
                        fail($sformatf("trial STATUS access: %s", status_name(op_status[index])));
                    value = op_rdata[index];
                end
            end
        join

        // Read after the stall unless the access was the read
        if (operation != OP_READ) begin
            while (clk_cycle < anchor_cycle + shift + hold + 300)
                @(posedge clk);
            read_value(ADDR_STATUS, value);
        end
        result = value[4];
        pix_run = 1'b0;
    endtask

    task automatic test_clear_cycle();
        bit result;
        int low;
        int high;
        int middle;
        int hold;
        int first_edge;
        int last_edge;
        int read_edge [0:1];

        // Find the shortest stall that sets the bit, which holds the packer for one cycle
        mark_trial(TRIAL_HOLD_MAX, 0, 1'b0, 0, OP_NONE, result);
        if (result !== 1'b1) begin
            fail($sformatf("bs_tready low for %0d cycles of two-word frames did not set FIFO_FULL", TRIAL_HOLD_MAX));
            return;
        end
        low = 0;
        high = TRIAL_HOLD_MAX;
        while (high - low > 1) begin
            middle = (low + high) / 2;
            mark_trial(middle, 0, 1'b0, 0, OP_NONE, result);
            if (result === 1'b1)
                high = middle;
            else
                low = middle;
        end
        hold = high;
        $display("%s: bs_tready low for %0d cycles sets FIFO_FULL, for %0d cycles not, cycle %0d", test_name, hold,
                 hold - 1, clk_cycle);

        // Find the first hclk edge at which a read sees that event. A stream started one cycle later moves the
        // event by one cycle, so one of the two shifts puts a clear at the edge before exactly in the event's cycle.
        for (int shift = 0; shift < 2; shift++) begin
            if (shift == 0) begin
                first_edge = int'(real'(hold) * period_ns / HCLK_PERIOD_NS) - 24;
                last_edge = first_edge + 40;
            end else begin
                first_edge = read_edge[0] - 1;
                last_edge = read_edge[0] + 1;
            end
            mark_trial(hold, shift, 1'b1, first_edge, OP_READ, result);
            if (result !== 1'b0)
                fail($sformatf("shift %0d: a read at hclk edge %0d already sees the event", shift, first_edge));
            mark_trial(hold, shift, 1'b1, last_edge, OP_READ, result);
            if (result !== 1'b1)
                fail($sformatf("shift %0d: a read at hclk edge %0d does not see the event", shift, last_edge));
            if (failures > 0)
                return;
            low = first_edge;
            high = last_edge;
            while (high - low > 1) begin
                middle = (low + high) / 2;
                mark_trial(hold, shift, 1'b1, middle, OP_READ, result);
                if (result === 1'b1)
                    high = middle;
                else
                    low = middle;
            end
            read_edge[shift] = high;
            $display("%s: shift %0d, a read at hclk edge %0d sees the event, at edge %0d not", test_name, shift, high,
                     high - 1);

            // Keep the bit after a clear at the edge before, which reaches the core no later than the event, and
            // clear it at the edge that the read sees
            mark_trial(hold, shift, 1'b1, high - 1, OP_CLEAR, result);
            if (result !== 1'b1)
                fail($sformatf("shift %0d: a clear at hclk edge %0d, no later than the event, removed FIFO_FULL",
                               shift, high - 1));
            mark_trial(hold, shift, 1'b1, high, OP_CLEAR, result);
            if (result !== 1'b0)
                fail($sformatf("shift %0d: a clear at hclk edge %0d, after the event, left FIFO_FULL set", shift,
                               high));
            $display("%s: shift %0d, a clear at hclk edge %0d keeps FIFO_FULL and one at edge %0d clears it, cycle %0d",
                     test_name, shift, high - 1, high, clk_cycle);
        end
    endtask

    task automatic test_fifo_full();
        logic [31:0] value;
        longint wait_start;
        int stream_beats;
        int stream_words;
        int frames_sent;
        run_limit = 400000;

        // Code the power-virus content without STRESS, which would keep the register bank's clock gate open
        load_case("virus");
        for (int i = 0; i < setup_count; i++)
            if ({setup_mem[1 + 2 * i][11:2], 2'b00} == ADDR_CTRL)
                setup_mem[2 + 2 * i] = setup_mem[2 + 2 * i] & ~CTRL_STRESS;
        run_writes(1'b0, 1'b0, 1'b0, "setup");
        check_settings("after setup");
        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after setup");
        stream_beats = frame_start_beat(2);
        stream_words = frame_end_word(1);

        // Fill the FIFO with words of two long frames, enough to hold the input. Nothing else wakes the register
        // bank here, so the first read sees the bit only if the event opened the bank's clock gate.
        stream_start(0, stream_beats, 0, stream_words, 0);
        stall_output("FIFO words");
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS in a stall on FIFO words");

        // Clear while the event lasts, which must leave the bit set
        write_ok(ADDR_STATUS, STATUS_FIFO_FULL);
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS after a clear in a stall on FIFO words");

        // Drain and check every word, after which the bit must still be set
        release_output();
        stream_finish("long frames");
        check_frames(2, info_words0);
        frames_sent = 2;
        // Expect INPUT_HELD as well, since the drain at the content's pace holds the input for 8 cycles at the
        // second frame's second window
        wait_idle(value);
        if (value !== (STATUS_IDLE | STATUS_FIFO_FULL | STATUS_INPUT_HELD))
            fail($sformatf("STATUS %h after the stall on FIFO words, expected %h", value,
                           STATUS_IDLE | STATUS_FIFO_FULL | STATUS_INPUT_HELD));

        // Clear with every other bit written 1, then with bit 4 alone
        write_ok(ADDR_STATUS, ~STATUS_FIFO_FULL);
        read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_FIFO_FULL, "STATUS after writing 1 to every bit but 4");
        check_registers(STATUS_IDLE | STATUS_FIFO_FULL, frames_sent, "FIFO_FULL set");
        write_ok(ADDR_STATUS, STATUS_FIFO_FULL);
        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing FIFO_FULL");
        check_registers(STATUS_IDLE, frames_sent, "FIFO_FULL clear");

        // Build frames of one macroblock each, which code into two words, so the frame marks fill while the
        // FIFO holds a few words
        for (int f = 0; f < MARK_FRAMES; f++)
            for (int b = 0; b < 256; b++) begin
                pixel_mem[SCRATCH_BEAT + 1 + 256 * f + b] = pixel_mem[1 + b];
                pixel_mem[SCRATCH_BEAT + 1 + 256 * f + b][33] = (b == 0);
                pixel_mem[SCRATCH_BEAT + 1 + 256 * f + b][32] = (b == 255);
            end
        write_ok(ADDR_FRAME_MBS, 32'd1);
        write_ok(ADDR_FRAME_WORDS, 32'd2);
        write_ok(ADDR_CTRL, CTRL_ENABLE | CTRL_FIXED);
        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS before the two-word frames");

        // Stall on frame marks, and clear while the event lasts
        word_check = 1'b0;
        stream_start(SCRATCH_BEAT, SCRATCH_BEAT + 256 * MARK_FRAMES, 0, 0, 0);
        stall_output("frame marks");
        expect_fifo_full(1'b1, "in a stall on frame marks");
        write_ok(ADDR_STATUS, STATUS_FIFO_FULL);
        expect_fifo_full(1'b1, "after a clear in a stall on frame marks");

        // Drain the frames, two words each
        release_output();
        wait_start = clk_cycle;
        while (frames_taken < MARK_FRAMES && clk_cycle - wait_start < STALL_LIMIT)
            @(posedge clk);
        stream_finish("two-word frames");
        word_check = 1'b1;
        check_frames(MARK_FRAMES, 2);
        if (words_taken != 2 * MARK_FRAMES)
            fail($sformatf("%0d words in %0d two-word frames", words_taken, frames_taken));
        frames_sent = frames_sent + MARK_FRAMES;
        wait_idle(value);
        if (value[4] !== 1'b1)
            fail($sformatf("STATUS %h after the stall on frame marks, FIFO_FULL expected", value));

        // Read every register with the bit set and clear, now with bit 4 of FRAME_COUNT set
        write_ok(ADDR_STATUS, ~STATUS_FIFO_FULL);
        read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_FIFO_FULL, "STATUS after the two-word frames");
        check_registers(STATUS_IDLE | STATUS_FIFO_FULL, frames_sent, "FIFO_FULL set after frame marks");
        write_ok(ADDR_STATUS, STATUS_FIFO_FULL);
        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing FIFO_FULL");
        check_registers(STATUS_IDLE, frames_sent, "FIFO_FULL clear after frame marks");

        // Keep the bit over a fabric reset in a stall, then clear it with a core reset in the same stall
        run_writes(1'b0, 1'b1, 1'b0, "register setup");
        stream_start(0, stream_beats, 0, stream_words, frames_sent);
        stall_output("FIFO words");
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS in a stall before hresetn");
        reset_pulse(1'b0, 1'b1);
        wait_ready("hresetn");
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS after hresetn in a stall");
        check_settings("after hresetn in a stall");
        pix_run = 1'b0;
        reset_pulse(1'b1, 1'b0);
        word_end = word_next;
        release_output();
        wait_ready("rst_n");
        check_reset_values("after rst_n in a stall");
        $display("%s: FIFO_FULL kept over hresetn and cleared by rst_n in a stall, cycle %0d", test_name, clk_cycle);

        // Enter BIST mode from traffic with bs_tready high, which holds the packer but must not set the bit
        run_writes(1'b0, 1'b1, 1'b0, "register setup");
        stream_start(0, stream_beats, 0, stream_words, 0);
        while (words_taken < 200)
            @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b1;
        word_check = 1'b0;
        $display("%s: bist_mode raised at beat %0d, word %0d, cycle %0d", test_name, pix_taken, words_taken, clk_cycle);
        repeat (300) @(posedge clk);
        pix_run = 1'b0;
        expect_fifo_full(1'b0, "in BIST mode entered with bs_tready high");
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b0;
        repeat (20) @(posedge clk);
        reset_pulse(1'b1, 1'b0);
        word_end = word_next;
        word_check = 1'b1;
        wait_ready("rst_n after BIST mode");
        check_reset_values("after BIST mode from traffic");

        // Enter BIST mode in a stall, where the hold ends the event, so a clear must then hold
        run_writes(1'b0, 1'b1, 1'b0, "register setup");
        stream_start(0, stream_beats, 0, stream_words, 0);
        stall_output("FIFO words");
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS in a stall before BIST mode");
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b1;
        word_check = 1'b0;
        repeat (300) @(posedge clk);
        write_ok(ADDR_STATUS, STATUS_FIFO_FULL);
        expect_fifo_full(1'b0, "after a clear in BIST mode entered in a stall");
        pix_run = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b0;
        repeat (20) @(posedge clk);
        reset_pulse(1'b1, 1'b0);
        word_end = word_next;
        word_check = 1'b1;
        release_output();
        wait_ready("rst_n after BIST mode");
        check_reset_values("after BIST mode in a stall");

        test_clear_cycle();
    endtask

    // ------------------------------------------------------------------
    // INPUT_HELD status bit
    // ------------------------------------------------------------------

    localparam int HELD_SETTLE   = 200;
    localparam int HELD_WAIT_MAX = 30000;
    localparam int WINDOW_BEATS  = 4096;
    localparam int HELD_WORDS    = 1024;

    // Scratch streams of frames of two macroblocks
    localparam int HELD_BEAT_A     = SCRATCH_BEAT;
    localparam int HELD_BEAT_B     = SCRATCH_BEAT + 1024;
    localparam int HELD_BEAT_C     = SCRATCH_BEAT + 1536;
    localparam int HELD_TRIAL_BEAT = SCRATCH_BEAT + 2560;
    localparam int HELD_BEAT_D     = SCRATCH_BEAT + 3072;
    localparam int HELD_BEAT_E     = SCRATCH_BEAT + 3712;

    // Frame of the first-beat hold at a full window: the frame's first 32 macroblocks, then a new frame's first beat
    localparam int HELD_OPEN_BEATS = 32 * 256;

    // Count the beats that the channel refuses, by whether the beat starts a frame
    int held_start_cycles = 0;
    int held_other_cycles = 0;

    initial begin
        forever begin
            @(negedge clk);
            if (monitor_on && rst_n === 1'b1 && pix_tvalid === 1'b1 && pix_tready === 1'b0) begin
                if (pix_tuser === 1'b1)
                    held_start_cycles = held_start_cycles + 1;
                else
                    held_other_cycles = held_other_cycles + 1;
            end
        end
    end

    task automatic expect_input_held(input bit expected, input string what);
        logic [31:0] value;
        read_value(ADDR_STATUS, value);
        if (value[5] !== expected)
            fail($sformatf("%s: STATUS %h, INPUT_HELD expected %b", what, value, expected));
        else
            $display("%s: %s, STATUS %h", test_name, what, value);
    endtask

    // Wait until the offered beat has been refused for the given cycles in a row
    task automatic wait_refused(input int cycles, input string what);
        longint start_cycle;
        start_cycle = clk_cycle;
        while (in_stall < cycles && clk_cycle - start_cycle < HELD_WAIT_MAX)
            @(posedge clk);
        if (in_stall < cycles) begin
            fail($sformatf("%s: no beat refused for %0d cycles in a row within %0d cycles", what, cycles,
                           HELD_WAIT_MAX));
            finish_run();
        end
        $display("%s: %s, beat %0d refused for %0d cycles, cycle %0d", test_name, what, pix_next - pix_base,
                 in_stall, clk_cycle);
    endtask

    // Wait until pix_tready has been low for the given cycles in a row
    task automatic wait_tready_low(input int cycles, input string what);
        longint start_cycle;
        int low;
        start_cycle = clk_cycle;
        low = 0;
        while (low < cycles && clk_cycle - start_cycle < HELD_WAIT_MAX) begin
            @(negedge clk);
            low = (pix_tready === 1'b0) ? low + 1 : 0;
        end
        if (low < cycles) begin
            fail($sformatf("%s: pix_tready not low for %0d cycles in a row", what, cycles));
            finish_run();
        end
        $display("%s: %s, pix_tready low for %0d cycles, nothing offered, cycle %0d", test_name, what, low, clk_cycle);
    endtask

    // Copy count beats of the case's first macroblock to a scratch slot, with pix_tuser on the first beat if it
    // starts a frame and pix_tlast on the last if asked; return the next slot
    function automatic int put_beats(input int slot, input int count, input bit frame_start, input bit last);
        for (int b = 0; b < count; b++) begin
            pixel_mem[slot + 1 + b] = pixel_mem[1 + b];
            pixel_mem[slot + 1 + b][33] = frame_start && b == 0;
            pixel_mem[slot + 1 + b][32] = last && b == count - 1;
        end
        return slot + count;
    endfunction

    // Frames of two macroblocks at the finest fixed scale, padded to HELD_WORDS words
    task automatic held_settings();
        write_ok(ADDR_FRAME_MBS, 32'd2);
        write_ok(ADDR_FRAME_WORDS, HELD_WORDS);
        write_ok(ADDR_CTRL, CTRL_ENABLE | CTRL_FIXED);
    endtask

    // Refused cycles counted before a scratch stream
    int scratch_start_cycles;
    int scratch_other_cycles;

    // Start the scratch beats from first to last without checking the words
    task automatic start_scratch(input int first, input int last);
        scratch_start_cycles = held_start_cycles;
        scratch_other_cycles = held_other_cycles;
        word_check = 1'b0;
        stream_start(first, last, 0, 0, 0);
    endtask

    // Wait for the scratch frames and the idle channel
    task automatic finish_scratch(input int frames, input string what, output logic [31:0] status);
        longint start_cycle;
        start_cycle = clk_cycle;
        while ((pix_next < pix_end || frames_taken < frames) && clk_cycle - start_cycle < HELD_WAIT_MAX)
            @(posedge clk);
        pix_run = 1'b0;
        if (frames_taken != frames)
            fail($sformatf("%s: %0d frames sent, %0d expected", what, frames_taken, frames));
        wait_idle(status);
        word_check = 1'b1;
        $display("%s: %s, %0d frames, beats refused in %0d cycles at a frame start and %0d elsewhere, STATUS %h, cycle %0d",
                 test_name, what, frames_taken, held_start_cycles - scratch_start_cycles,
                 held_other_cycles - scratch_other_cycles, status, clk_cycle);
    endtask

    // ------------------------------------------------------------------
    // INPUT_HELD event in the clearing cycle
    // ------------------------------------------------------------------

    longint held_anchor_ps = -1;

    // Code one frame of two macroblocks from a core reset, the first ending early with pix_tlast on beat 254. The
    // source offers the next macroblock at once, so the pixel input holds it back for exactly the one fill cycle.
    // Access STATUS at hclk edge access_edge + 1 after the anchor; the result is INPUT_HELD as the access reads it,
    // or as a read after the frame does. Matched trials anchor at the same distance from the next hclk edge, as
    // the FIFO_FULL trials do.
    task automatic held_trial(input int shift, input bit matched, input int access_edge, input int operation,
                              output bit result);
        int index;
        int waited;
        int refused;
        longint offset;
        longint anchor_cycle;
        logic [31:0] value;

        // Restart the core with frames of two macroblocks
        pix_run = 1'b0;
        word_check = 1'b0;
        reset_pulse(1'b1, 1'b0);
        word_end = word_next;
        release_output();
        wait_ready("rst_n before a trial");
        op_fill = 0;
        void'(op_add(1'b1, ADDR_FRAME_MBS, 32'd2));
        void'(op_add(1'b1, ADDR_FRAME_WORDS, HELD_WORDS));
        void'(op_add(1'b1, ADDR_CTRL, CTRL_ENABLE | CTRL_FIXED));
        ahb_run();
        for (int i = 0; i < op_fill; i++)
            if (op_status[i] != OP_OKAY)
                fail($sformatf("trial setting at %h: %s", op_addr[i], status_name(op_status[i])));
        repeat (20) @(posedge clk);

        // Anchor on a clk edge whose next hclk edge lies as far ahead as in the first matched trial
        waited = 0;
        do begin
            @(posedge clk);
            waited = waited + 1;
            offset = (hclk_period_ps - (now_ps() - hclk_origin_ps) % hclk_period_ps) % hclk_period_ps;
        end while (matched && held_anchor_ps >= 0 && offset != held_anchor_ps && waited < ANCHOR_WAIT_MAX);
        if (waited >= ANCHOR_WAIT_MAX) begin
            fail($sformatf("no clk edge %0d ps before an hclk edge in %0d cycles", held_anchor_ps, waited));
            finish_run();
        end
        if (matched && held_anchor_ps < 0)
            held_anchor_ps = offset;
        anchor_cycle = clk_cycle;
        refused = held_start_cycles + held_other_cycles;

        // Stream from shift cycles after the anchor, and access STATUS counted in hclk edges from the anchor
        fork
            begin
                repeat (shift) @(posedge clk);
                stream_start(HELD_TRIAL_BEAT, HELD_TRIAL_BEAT + 511, 0, 0, 0);
            end
            begin
                if (operation != OP_NONE) begin
                    repeat (access_edge) @(posedge hclk);
                    #(DRIVE_DELAY_NS);
                    op_fill = 0;
                    index = op_add(operation == OP_CLEAR, ADDR_STATUS, STATUS_INPUT_HELD);
                    ahb_run(1'b1);
                    if (op_status[index] != OP_OKAY)
                        fail($sformatf("trial STATUS access: %s", status_name(op_status[index])));
                    value = op_rdata[index];
                end
            end
        join

        // Read after the frame's beats unless the access was the read
        while (clk_cycle < anchor_cycle + shift + 600)
            @(posedge clk);
        if (held_start_cycles + held_other_cycles - refused != 1)
            fail($sformatf("trial stream refused in %0d cycles, 1 expected", held_start_cycles + held_other_cycles - refused));
        if (operation != OP_READ)
            read_value(ADDR_STATUS, value);
        result = value[5];
        pix_run = 1'b0;
    endtask

    task automatic test_held_clear_cycle();
        bit result;
        int low;
        int high;
        int middle;
        int first_edge;
        int last_edge;
        int read_edge [0:1];

        // Build the trial frame: macroblock 0 ends with pix_tlast on beat 254, macroblock 1 is whole
        void'(put_beats(put_beats(HELD_TRIAL_BEAT, 255, 1'b1, 1'b1), 256, 1'b0, 1'b1));

        // Find the first hclk edge at which a read sees the event. A stream started one cycle later moves the
        // event by one cycle, so one of the two shifts puts a clear at the edge before exactly in the event's cycle.
        for (int shift = 0; shift < 2; shift++) begin
            if (shift == 0) begin
                first_edge = int'(257.0 * period_ns / HCLK_PERIOD_NS) - 24;
                last_edge = first_edge + 40;
            end else begin
                first_edge = read_edge[0] - 1;
                last_edge = read_edge[0] + 1;
            end
            held_trial(shift, 1'b1, first_edge, OP_READ, result);
            if (result !== 1'b0)
                fail($sformatf("shift %0d: a read at hclk edge %0d already sees the event", shift, first_edge));
            held_trial(shift, 1'b1, last_edge, OP_READ, result);
            if (result !== 1'b1)
                fail($sformatf("shift %0d: a read at hclk edge %0d does not see the event", shift, last_edge));
            if (failures > 0)
                return;
            low = first_edge;
            high = last_edge;
            while (high - low > 1) begin
                middle = (low + high) / 2;
                held_trial(shift, 1'b1, middle, OP_READ, result);
                if (result === 1'b1)
                    high = middle;
                else
                    low = middle;
            end
            read_edge[shift] = high;
            $display("%s: shift %0d, a read at hclk edge %0d sees the event, at edge %0d not", test_name, shift, high,
                     high - 1);

            // Keep the bit after a clear at the edge before, which reaches the core no later than the event, and
            // clear it at the edge that the read sees
            held_trial(shift, 1'b1, high - 1, OP_CLEAR, result);
            if (result !== 1'b1)
                fail($sformatf("shift %0d: a clear at hclk edge %0d, no later than the event, removed INPUT_HELD",
                               shift, high - 1));
            held_trial(shift, 1'b1, high, OP_CLEAR, result);
            if (result !== 1'b0)
                fail($sformatf("shift %0d: a clear at hclk edge %0d, after the event, left INPUT_HELD set", shift,
                               high));
            $display("%s: shift %0d, a clear at hclk edge %0d keeps INPUT_HELD and one at edge %0d clears it, cycle %0d",
                     test_name, shift, high - 1, high, clk_cycle);
        end
    endtask

    task automatic test_input_held();
        logic [31:0] value;
        int stream_beats;
        int stream_words;
        int pause_beat;
        int refused;
        int slot;
        longint start_cycle;
        run_limit = 500000;

        // Code the power-virus content without STRESS, which would keep every clock gate open
        load_case("virus");
        for (int i = 0; i < setup_count; i++)
            if ({setup_mem[1 + 2 * i][11:2], 2'b00} == ADDR_CTRL)
                setup_mem[2 + 2 * i] = setup_mem[2 + 2 * i] & ~CTRL_STRESS;
        run_writes(1'b0, 1'b0, 1'b0, "setup");
        check_settings("after setup");
        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after setup");
        stream_beats = frame_start_beat(2);
        stream_words = frame_end_word(1);
        pause_beat = frame_start_beat(1) + WINDOW_BEATS;

        // Offer the first frame's first beat with ENABLE low, a wait at a frame boundary
        write_ok(ADDR_CTRL, shadow_ctrl & ~CTRL_ENABLE);
        pix_forbidden = 1'b1;
        pix_hold_beat = pause_beat;
        stream_start(0, stream_beats, 0, stream_words, 0);
        wait_refused(HELD_SETTLE, "first beat offered with ENABLE low");
        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS while the first beat waits for ENABLE");
        pix_forbidden = 1'b0;
        write_ok(ADDR_CTRL, shadow_ctrl);
        refused = held_start_cycles;

        // Take the first frame and the second frame's first window at the content's pace. The second frame's
        // first beat waits for window credit at the frame boundary, which must leave the bit clear.
        while (pix_next < pause_beat - WINDOW_BEATS / 2)
            @(posedge clk);
        read_expect(ADDR_STATUS, 32'h0, "STATUS inside the second frame");
        $display("%s: second frame's first beat refused for %0d cycles, other beats for %0d, cycle %0d", test_name,
                 held_start_cycles - refused, held_other_cycles, clk_cycle);
        if (held_start_cycles == refused)
            fail("the second frame's first beat was not held at the frame boundary");

        // Stall the DMA while the first frame's second window is coded, so that the second frame's second window
        // gets no credit. The source pauses at that window's first beat, so the pixel input goes idle first.
        bs_hold_cycles = 1000000;
        $display("%s: bs_tready held low from beat %0d, word %0d, cycle %0d", test_name, pix_next, words_taken,
                 clk_cycle);
        while (pix_next < pause_beat)
            @(posedge clk);
        wait_tready_low(HELD_SETTLE, "source paused inside the second frame");
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS with the source paused inside a frame");

        // Offer the beat. Nothing but the hold keeps the pixel input's clock gate open, so the first read sees
        // the bit only if the hold opened it.
        pix_hold_beat = -1;
        wait_refused(HELD_SETTLE, "hold inside the second frame");
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL | STATUS_INPUT_HELD, "STATUS in a hold inside a frame");

        // Clear while the hold lasts, which must leave the bit set
        write_ok(ADDR_STATUS, STATUS_INPUT_HELD);
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL | STATUS_INPUT_HELD, "STATUS after a clear in a hold");

        // Withdraw the beat, which ends the hold without a transfer, so that a clear then holds
        pix_run = 1'b0;
        repeat (20) @(posedge clk);
        write_ok(ADDR_STATUS, STATUS_INPUT_HELD);
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS after a clear with the beat withdrawn");

        // Offer it again, and keep the bit over a fabric reset in the hold
        pix_run = 1'b1;
        wait_refused(HELD_SETTLE, "beat offered again");
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL | STATUS_INPUT_HELD, "STATUS in a hold before hresetn");
        reset_pulse(1'b0, 1'b1);
        wait_ready("hresetn");
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL | STATUS_INPUT_HELD, "STATUS after hresetn in a hold");
        check_settings("after hresetn in a hold");

        // Enter BIST mode in the hold, where bist_hold ends the event, so a clear must then hold
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b1;
        word_check = 1'b0;
        repeat (300) @(posedge clk);
        write_ok(ADDR_STATUS, STATUS_INPUT_HELD);
        expect_input_held(1'b0, "after a clear in BIST mode entered in a hold");
        pix_run = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b0;
        repeat (20) @(posedge clk);
        reset_pulse(1'b1, 1'b0);
        word_end = word_next;
        word_check = 1'b1;
        release_output();
        wait_ready("rst_n after BIST mode");
        check_reset_values("after BIST mode in a hold");

        // Start a new frame inside the first of a frame's two macroblocks: the pixel input fills the macroblock
        // and closes the frame while it holds the new frame's first beat, and the next beat waits behind it with
        // the old frame still open, which must leave the bit clear
        slot = put_beats(HELD_BEAT_A, 100, 1'b1, 1'b0);
        slot = put_beats(slot, 256, 1'b1, 1'b1);
        slot = put_beats(slot, 256, 1'b0, 1'b1);
        held_settings();
        start_scratch(HELD_BEAT_A, slot);
        finish_scratch(2, "new frame inside a macroblock", value);
        if (value !== (STATUS_IDLE | STATUS_FRAMING))
            fail($sformatf("STATUS %h after a new frame inside a macroblock, expected %h", value,
                           STATUS_IDLE | STATUS_FRAMING));
        write_ok(ADDR_STATUS, STATUS_FRAMING);

        // End a macroblock with pix_tlast on beat 9 while the source offers the next at once. Nothing else wakes
        // the register bank in the fill, so the first read sees the bit only if the event opened its clock gate.
        slot = put_beats(HELD_BEAT_B, 10, 1'b1, 1'b1);
        slot = put_beats(slot, 256, 1'b0, 1'b1);
        start_scratch(HELD_BEAT_B, slot);
        while (pix_taken < 10)
            @(posedge clk);
        read_expect(ADDR_STATUS, STATUS_FRAMING | STATUS_INPUT_HELD, "STATUS in a hold while a macroblock is filled");
        finish_scratch(1, "early pix_tlast in a frame's first macroblock", value);
        if (value !== (STATUS_IDLE | STATUS_FRAMING | STATUS_INPUT_HELD))
            fail($sformatf("STATUS %h after a hold in a filled macroblock, expected %h", value,
                           STATUS_IDLE | STATUS_FRAMING | STATUS_INPUT_HELD));

        // Clear with every other bit written 1, then with bit 5 alone, and read every register with the bit set
        // and clear
        write_ok(ADDR_STATUS, ~STATUS_INPUT_HELD);
        read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_INPUT_HELD, "STATUS after writing 1 to every bit but 5");
        check_registers(STATUS_IDLE | STATUS_INPUT_HELD, 3, "INPUT_HELD set");
        write_ok(ADDR_STATUS, STATUS_INPUT_HELD);
        read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing INPUT_HELD");
        check_registers(STATUS_IDLE, 3, "INPUT_HELD clear");

        // Fill the frame's last macroblock after pix_tlast on its beat 49 while the source offers the next
        // frame's first beat. The frame's last beat has been taken, so this is a wait at a frame boundary and
        // the bit must stay clear. The next frame's first macroblock then ends on beat 49 too, and that fill
        // inside the frame sets the bit.
        slot = put_beats(HELD_BEAT_C, 256, 1'b1, 1'b1);
        slot = put_beats(slot, 50, 1'b0, 1'b1);
        slot = put_beats(slot, 50, 1'b1, 1'b1);
        slot = put_beats(slot, 256, 1'b0, 1'b1);
        held_settings();
        start_scratch(HELD_BEAT_C, slot);
        while (pix_taken < 306)
            @(posedge clk);
        wait_refused(100, "fill of a frame's last macroblock");
        read_expect(ADDR_STATUS, STATUS_FRAMING, "STATUS in the fill of a frame's last macroblock");
        finish_scratch(2, "early pix_tlast in the last macroblock of one frame and the first of the next", value);
        if (value !== (STATUS_IDLE | STATUS_FRAMING | STATUS_INPUT_HELD))
            fail($sformatf("STATUS %h after a hold in a frame's first macroblock, expected %h", value,
                           STATUS_IDLE | STATUS_FRAMING | STATUS_INPUT_HELD));

        // Keep the bit over a fabric reset, and clear it with a core reset
        reset_pulse(1'b0, 1'b1);
        wait_ready("hresetn");
        read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_FRAMING | STATUS_INPUT_HELD, "STATUS after hresetn");
        reset_pulse(1'b1, 1'b0);
        wait_ready("rst_n");
        check_reset_values("after rst_n with INPUT_HELD set");
        $display("%s: INPUT_HELD kept over hresetn and cleared by rst_n, cycle %0d", test_name, clk_cycle);

        // Enter BIST mode from traffic with bs_tready high. The second pass stops, so the pixel input holds the
        // second frame's second window under bist_hold, which must not set the bit.
        run_writes(1'b0, 1'b1, 1'b0, "register setup");
        stream_start(0, stream_beats, 0, stream_words, 0);
        while (pix_next < pause_beat - WINDOW_BEATS / 2)
            @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b1;
        word_check = 1'b0;
        $display("%s: bist_mode raised at beat %0d, word %0d, cycle %0d", test_name, pix_next, words_taken, clk_cycle);
        refused = held_other_cycles;
        start_cycle = clk_cycle;
        while (held_other_cycles - refused < HELD_SETTLE && clk_cycle - start_cycle < HELD_WAIT_MAX)
            @(posedge clk);
        if (held_other_cycles - refused < HELD_SETTLE)
            fail("the input was not held inside a frame in BIST mode");
        expect_input_held(1'b0, $sformatf("in BIST mode entered from traffic, beat %0d held", pix_next));
        pix_run = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        bist_mode = 1'b0;
        repeat (20) @(posedge clk);
        reset_pulse(1'b1, 1'b0);
        word_end = word_next;
        word_check = 1'b1;
        wait_ready("rst_n after BIST mode");
        check_reset_values("after BIST mode from traffic");

        test_held_clear_cycle();
        test_held_first_beat();
    endtask

    // A new frame's first beat that waits untaken inside an open frame, at a macroblock boundary for a free window
    // half or behind the fill of a macroblock that is not the frame's last, must leave the bit clear
    task automatic test_held_first_beat();
        logic [31:0] value;
        int slot;

        // Restart the core with frames of 200 macroblocks at fixed scale 0 and the DMA stalled
        pix_run = 1'b0;
        word_check = 1'b0;
        reset_pulse(1'b1, 1'b0);
        word_end = word_next;
        release_output();
        wait_ready("rst_n before the first-beat holds");
        write_ok(ADDR_FRAME_MBS, 32'd200);
        write_ok(ADDR_FRAME_WORDS, MASK_FRAME_WORDS);
        write_ok(ADDR_CTRL, CTRL_ENABLE | CTRL_FIXED);
        bs_hold_cycles = 1000000;

        // Offer the content's first 32 macroblocks at full rate, then a beat with pix_tuser. Both window halves
        // are then full, so the beat waits at the macroblock boundary with the frame still open.
        pixel_mem[1 + HELD_OPEN_BEATS][33] = 1'b1;
        start_scratch(0, HELD_OPEN_BEATS + 1);
        while (pix_next < HELD_OPEN_BEATS && clk_cycle - progress_cycle < HELD_WAIT_MAX)
            @(posedge clk);
        if (pix_next < HELD_OPEN_BEATS)
            fail($sformatf("only %0d of %0d beats taken before the first-beat hold", pix_next, HELD_OPEN_BEATS));
        wait_refused(HELD_SETTLE, "new frame's first beat at a full window");
        write_ok(ADDR_STATUS, STATUS_INPUT_HELD);
        repeat (40) @(posedge clk);
        read_expect(ADDR_STATUS, STATUS_FIFO_FULL, "STATUS while a new frame's first beat waits for a window half");
        pixel_mem[1 + HELD_OPEN_BEATS][33] = 1'b0;
        pix_run = 1'b0;
        release_output();
        reset_pulse(1'b1, 1'b0);
        word_end = word_next;
        wait_ready("rst_n after the first-beat hold at a full window");
        word_check = 1'b1;

        // End a frame's first macroblock with pix_tlast on beat 9 while the source offers a new frame's first
        // beat, which waits through the fill
        slot = put_beats(HELD_BEAT_D, 10, 1'b1, 1'b1);
        slot = put_beats(slot, 256, 1'b1, 1'b1);
        slot = put_beats(slot, 256, 1'b0, 1'b1);
        held_settings();
        start_scratch(HELD_BEAT_D, slot);
        finish_scratch(2, "new frame's first beat offered in the fill of a frame's first macroblock", value);
        if (value !== (STATUS_IDLE | STATUS_FRAMING))
            fail($sformatf("STATUS %h after a new frame's first beat waited in a fill, expected %h", value,
                           STATUS_IDLE | STATUS_FRAMING));

        // Fill a frame's last macroblock after pix_tlast on its beat 49 while the source offers a beat without
        // pix_tuser, which starts the next frame under rule 3 and so waits outside an open frame
        write_ok(ADDR_STATUS, STATUS_FRAMING);
        slot = put_beats(HELD_BEAT_E, 256, 1'b1, 1'b1);
        slot = put_beats(slot, 50, 1'b0, 1'b1);
        slot = put_beats(slot, 256, 1'b0, 1'b1);
        slot = put_beats(slot, 256, 1'b0, 1'b1);
        start_scratch(HELD_BEAT_E, slot);
        while (pix_taken < 306)
            @(posedge clk);
        wait_refused(100, "beat without pix_tuser behind the fill of a frame's last macroblock");
        finish_scratch(2, "next frame started without pix_tuser after the fill of a frame's last macroblock", value);
        if (value !== (STATUS_IDLE | STATUS_FRAMING))
            fail($sformatf("STATUS %h after a beat without pix_tuser waited behind the fill of a frame's last macroblock, expected %h",
                           value, STATUS_IDLE | STATUS_FRAMING));
    endtask

    // ------------------------------------------------------------------
    // Quiet periods
    // ------------------------------------------------------------------

    // With +quiet_cycles=N the bench drives nothing for N cycles after the power-up reset and after the sustained
    // run, so that the clock-gate probe can see every gate close. The flag changes on a falling edge of clk.
    int quiet_cycles = 0;
    bit quiet = 1'b0;

    task automatic hold_quiet(input string what);
        if (quiet_cycles > 0) begin
            @(negedge clk);
            $display("%s: quiet for %0d cycles %s, cycle %0d", test_name, quiet_cycles, what, clk_cycle);
            quiet = 1'b1;
            repeat (quiet_cycles) @(negedge clk);
            quiet = 1'b0;
            repeat (2) @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    // Run one test by name
    task automatic run_test(input string name);
        case (name)
            "smoke":        run_case("smoke", 1'b1);
            "sustained":    test_sustained();
            "virus":        test_virus();
            "backpressure": test_backpressure();
            "ahb":          test_ahb();
            "reset":        test_reset();
            "rate":         test_rate();
            "framing":      run_case("framing", 1'b0);
            "bist":         test_bist();
            "corners":      test_corners();
            "testmode":     test_testmode();
            "fifo_full":    test_fifo_full();
            "input_held":   test_input_held();
            default:        fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // Return the sources to their start values and reset both domains, as at power-up
    task automatic restart_bench();
        pix_run = 1'b0;
        pix_hold_beat = -1;
        pix_gap_percent = 0;
        pix_long_gaps = 0;
        pix_forbidden = 1'b0;
        release_output();
        repeat (20) @(posedge clk);
        reset_pulse(1'b1, 1'b1);
        word_end = word_next;
        word_check = 1'b1;
        wait_ready("rst_n and hresetn before the next test");
        check_reset_values("before the next test");
    endtask

    initial begin
        string next_name;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "smoke";
        $display("%s: clk period %0.3f ns, hclk period %0.3f ns", test_name, period_ns, HCLK_PERIOD_NS);
        void'($value$plusargs("quiet_cycles=%d", quiet_cycles));

        // Reset from the start for exactly the minimum length, so that the random start of a netlist run is
        // cleared by the shortest reset allowed. The reset run takes hresetn and then rst_n alone, the register
        // run the other order, and every other run both together.
        case (test_name)
            "reset": begin
                rst_n = 1'b1;
                hresetn = 1'b0;
                #(RESET_HCLK_CYCLES * HCLK_PERIOD_NS);
                hresetn = 1'b1;
                #(HCLK_PERIOD_NS);
                rst_n = 1'b0;
                #(RESET_HCLK_CYCLES * HCLK_PERIOD_NS);
                rst_n = 1'b1;
            end
            "ahb": begin
                rst_n = 1'b0;
                hresetn = 1'b1;
                #(RESET_HCLK_CYCLES * HCLK_PERIOD_NS);
                rst_n = 1'b1;
                #(HCLK_PERIOD_NS);
                hresetn = 1'b0;
                #(RESET_HCLK_CYCLES * HCLK_PERIOD_NS);
                hresetn = 1'b1;
            end
            default: begin
                rst_n = 1'b0;
                hresetn = 1'b0;
                #(RESET_HCLK_CYCLES * HCLK_PERIOD_NS);
                rst_n = 1'b1;
                hresetn = 1'b1;
            end
        endcase
        hold_quiet("after the power-up reset");
        repeat (4) @(posedge clk);
        monitor_on = 1'b1;
        wait_ready("power-up reset");
        $display("%s: out of reset, cycle %0d", test_name, clk_cycle);

        run_test(test_name);

        // Run a second test with +then=NAME after a reset of both domains, so that one run covers both
        if ($value$plusargs("then=%s", next_name)) begin
            if (next_name == "reset" || next_name == "ahb")
                fail($sformatf("+then=%s: that test needs its own power-up reset", next_name));
            else begin
                restart_bench();
                $display("%s: done, %0d failures, starting %s at cycle %0d", test_name, failures, next_name,
                         clk_cycle);
                test_name = next_name;
                run_start = clk_cycle;
                run_test(test_name);
            end
        end
        finish_run();
    end

endmodule

// Simulation time in ps

module venc_tb_time;

    timeunit 1ps;
    timeprecision 1ps;

    function automatic longint now_ps();
        return longint'($time);
    endfunction

endmodule
