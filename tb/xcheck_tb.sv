// ============================================================================
// xcheck_tb.sv: no unknown output after reset, from X
// ============================================================================

`timescale 1ns / 1ps

// XCHECK_OUTPUTS_ONLY leaves out the register reads of the top, so that a
// damaged copy can show what the output check finds on its own.
`ifndef XCHECK_ENGINE
`ifndef XCHECK_OUTPUTS_ONLY
`define XCHECK_READS
`include "trg_params.vh"
`endif
`endif

module xcheck_tb;

`ifdef XCHECK_ENGINE
    localparam string LEVEL = "trg_engine";
`else
    localparam string LEVEL = "trg_top";
`endif

    // 108 MHz core clock, register port clock at half of it
    localparam realtime CLK_HALF     = 4.63;
    localparam int      RESET_CLK   = 16;
    localparam int      RESET_AXI   = 16;
    localparam int      AFTER_RESET = 200;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg clk     = 1'b0;
    reg axi_clk = 1'b0;
    reg rst_n;
    reg axi_rst_n;

    // Both clocks change in one process, so that each rising edge of axi_clk
    // falls in the same time step as a rising edge of clk.
    always begin
        #(CLK_HALF);
        clk     = 1'b1;
        axi_clk = ~axi_clk;
        #(CLK_HALF);
        clk     = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

`ifdef XCHECK_ENGINE
    wire        eng_trigger;
    wire        eng_arm_out;
    wire        eng_armed;
    wire        eng_rvalid;
    wire [31:0] eng_rdata;
    wire [1:0]  scan_out;

    trg_engine dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (2'b00),
        .scan_out    (scan_out),
        .evt_valid   (1'b0),
        .evt_events  (48'd0),
        .reg_write   (1'b0),
        .reg_read    (1'b0),
        .reg_addr    (10'd0),
        .reg_wdata   (32'd0),
        .xarm_arm    (1'b0),
        .xarm_disarm (1'b0),
        .eng_trigger (eng_trigger),
        .eng_arm_out (eng_arm_out),
        .eng_armed   (eng_armed),
        .eng_rdata   (eng_rdata),
        .eng_rvalid  (eng_rvalid)
    );

    localparam int OUTPUTS = 4;

    wire [OUTPUTS-1:0] watched_x;
    string             watched_name [OUTPUTS] = '{"eng_trigger", "eng_arm_out", "eng_armed", "eng_rvalid"};

    assign watched_x[0] = $isunknown(eng_trigger);
    assign watched_x[1] = $isunknown(eng_arm_out);
    assign watched_x[2] = $isunknown(eng_armed);
    assign watched_x[3] = $isunknown(eng_rvalid);
`else
    reg         arvalid = 1'b0;
    reg  [15:0] araddr  = 16'd0;
    reg         rready  = 1'b0;

    wire        trig_strobe;
    wire [1:0]  trig_engine;
    wire [47:0] trig_timestamp;
    wire [3:0]  arm_out;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire        s_axi_bvalid;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_arready;
    wire        s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire [7:0]  scan_out;

    trg_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axi_clk        (axi_clk),
        .axi_rst_n      (axi_rst_n),
        .samp_valid     (1'b0),
        .samp_data      (128'd0),
        .trig_strobe    (trig_strobe),
        .trig_engine    (trig_engine),
        .trig_timestamp (trig_timestamp),
        .arm_in         (4'd0),
        .arm_out        (arm_out),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (16'd0),
        .s_axi_awprot   (3'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (1'b0),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (araddr),
        .s_axi_arprot   (3'd0),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // scan_out is left out: it shows a flop of the chain in the netlist
    localparam int OUTPUTS = 12;

    wire [OUTPUTS-1:0] watched_x;
    string             watched_name [OUTPUTS] = '{
        "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
        "s_axi_rvalid", "trig_strobe", "arm_out", "s_axi_bresp",
        "s_axi_rresp", "s_axi_rdata", "trig_engine", "trig_timestamp"
    };

    assign watched_x[0]  = $isunknown(s_axi_awready);
    assign watched_x[1]  = $isunknown(s_axi_wready);
    assign watched_x[2]  = $isunknown(s_axi_arready);
    assign watched_x[3]  = $isunknown(s_axi_bvalid);
    assign watched_x[4]  = $isunknown(s_axi_rvalid);
    assign watched_x[5]  = $isunknown(trig_strobe);
    assign watched_x[6]  = $isunknown(arm_out);
    assign watched_x[7]  = $isunknown(s_axi_bresp);
    assign watched_x[8]  = $isunknown(s_axi_rresp);
    assign watched_x[9]  = $isunknown(s_axi_rdata);
    assign watched_x[10] = $isunknown(trig_engine);
    assign watched_x[11] = $isunknown(trig_timestamp);
`endif

    // ------------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------------

    // Each output is read once per cycle, in the low phase of clk, from the
    // 16th rising edge of clk in reset to the end of the run.
    bit          checking = 1'b0;
    int unsigned checked  = 0;
    int unsigned unknown  [OUTPUTS];
    realtime     first_seen [OUTPUTS];

    always @(negedge clk) begin
        if (checking) begin
            checked++;
            for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
                if (watched_x[output_index]) begin
                    if (unknown[output_index] == 0) begin
                        first_seen[output_index] = $realtime;
                    end
                    unknown[output_index]++;
                end
            end
        end
    end

`ifdef XCHECK_READS
    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    // Every register word of the global, range, edge and engine blocks is
    // read once after both resets and compared with its reset value, TIME_HI
    // before and after a TIME_LO read. The word tables at 0x4000 to 0x7FFF
    // are SRAM, which no reset clears, so they are not read.
    localparam int NUM_PAIRS = `TRG_NUM_PAIRS;

    // Limits in axi_clk cycles. The first transfer after a reset is accepted
    // within 4 and every response follows its handshake within 12. Later
    // acceptances have no bound in the interface, and are limited only to
    // catch a hung port.
    localparam int FIRST_ACCEPT   = 4;
    localparam int ACCEPT_LIMIT   = 16;
    localparam int RESPONSE_LIMIT = 12;
    localparam int SHOWN_FAILURES = 16;

    typedef enum {FIXED, TIMESTAMP} word_kind;

    typedef struct {
        bit [15:0] address;
        bit [31:0] value;
        word_kind  kind;
        string     name;
    } register_word;

    register_word register_map [$];
    bit           mapped_word [bit [15:0]];

    int unsigned since_release  = 0;
    int unsigned reads_done     = 0;
    int unsigned reads_failed   = 0;
    int unsigned reads_good     = 0;
    int unsigned read_cycles    = 0;
    int unsigned longest_accept = 0;
    int unsigned longest_answer = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            since_release++;
        end
    end

    function automatic void add_word(bit [15:0] address, bit [31:0] value, string name,
                                     word_kind kind = FIXED);
        register_word word;
        word.address = address;
        word.value   = value;
        word.kind    = kind;
        word.name    = name;
        register_map.push_back(word);
        mapped_word[address] = 1'b1;
    endfunction

    // Reset values
    function automatic void build_map();
        bit [15:0] base;

        add_word(16'h0000, 32'h5452_4701, "ID");
        add_word(16'h0004, {24'd0, 4'd4, 4'(NUM_PAIRS)}, "PARAM");
        add_word(16'h0010, 32'd0, "ARM");
        add_word(16'h0014, 32'd0, "DISARM");
        add_word(16'h0018, 32'd0, "STATUS");
        for (int k = 0; k < 4; k++) begin
            add_word(16'h0020 + 16'(4 * k), 32'd0, $sformatf("ARM_SOURCE %0d", k));
        end
        add_word(16'h0044, 32'd0, "TIME_HI");
        add_word(16'h0040, 32'd0, "TIME_LO", TIMESTAMP);
        add_word(16'h0044, 32'd0, "TIME_HI");

        for (int i = 0; i < 8; i++) begin
            base = 16'h0100 + 16'(16 * i);
            add_word(base + 16'h0, 32'd0, $sformatf("range %0d GROUP", i));
            add_word(base + 16'h4, 32'd0, $sformatf("range %0d LOW", i));
            add_word(base + 16'h8, 32'd0, $sformatf("range %0d HIGH", i));
        end

        for (int i = 0; i < 4; i++) begin
            base = 16'h0200 + 16'(32 * i);
            for (int w = 0; w < 4; w++) begin
                add_word(base + 16'(4 * w), 32'd0, $sformatf("edge %0d RISE[%0d]", i, w));
                add_word(base + 16'h10 + 16'(4 * w), 32'd0, $sformatf("edge %0d FALL[%0d]", i, w));
            end
        end

        for (int k = 0; k < 4; k++) begin
            base = 16'h8000 + 16'(16'h1000 * k);
            for (int b = 0; b < 16; b++) begin
                add_word(base + 16'(16 * b), 32'd0, $sformatf("engine %0d COND %0d", k, b));
                add_word(base + 16'(16 * b) + 16'h4, 32'd0, $sformatf("engine %0d NEXT %0d", k, b));
                add_word(base + 16'(16 * b) + 16'h8, 32'd0, $sformatf("engine %0d COUNTER_ACTION %0d", k, b));
                add_word(base + 16'(16 * b) + 16'hC, 32'd0, $sformatf("engine %0d TIMER_ACTION %0d", k, b));
            end
            for (int p = 0; p < 16; p++) begin
                bit [15:0] pair;
                pair = base + 16'h400 + 16'(64 * p);
                add_word(pair + 16'h00, 32'd0, $sformatf("engine %0d pair %0d EVENT", k, p));
                add_word(pair + 16'h04, 32'd0, $sformatf("engine %0d pair %0d LIMIT_LO", k, p));
                add_word(pair + 16'h08, 32'd0, $sformatf("engine %0d pair %0d LIMIT_HI", k, p));
                add_word(pair + 16'h0C, 32'd0, $sformatf("engine %0d pair %0d LOW_LO", k, p));
                add_word(pair + 16'h10, 32'd0, $sformatf("engine %0d pair %0d LOW_HI", k, p));
                add_word(pair + 16'h14, 32'd0, $sformatf("engine %0d pair %0d HIGH_LO", k, p));
                add_word(pair + 16'h18, 32'd0, $sformatf("engine %0d pair %0d HIGH_HI", k, p));
                add_word(pair + 16'h20, 32'd0, $sformatf("engine %0d pair %0d COUNT_LO", k, p));
                add_word(pair + 16'h24, 32'd0, $sformatf("engine %0d pair %0d COUNT_HI", k, p));
                add_word(pair + 16'h28, 32'd0, $sformatf("engine %0d pair %0d TIME_LO", k, p));
                add_word(pair + 16'h2C, 32'd0, $sformatf("engine %0d pair %0d TIME_HI", k, p));
                // LIMIT is 0, so REACHED (bit 4) reads 1 in every present pair
                add_word(pair + 16'h30, (p < NUM_PAIRS) ? 32'h10 : 32'h0,
                         $sformatf("engine %0d pair %0d PAIR_STATUS", k, p));
            end
            add_word(base + 16'hF00, 32'd0, $sformatf("engine %0d ENGINE_STATUS", k));
            add_word(base + 16'hF04, 32'(NUM_PAIRS), $sformatf("engine %0d ENGINE_PARAM", k));
        end
    endfunction

    // One axi_clk cycle, up to the falling edge of clk after its rising edge
    task automatic axi_step();
        @(posedge axi_clk);
        @(negedge clk);
    endtask

    // A read that is not accepted or not answered leaves the port hung, so
    // it sets problem and returns with arvalid or rready still high.
    task automatic axi_read(input bit [15:0] address, input int accept_limit, output logic [31:0] data,
                            output logic [1:0] response, output int unsigned requested,
                            output int unsigned answered, output string problem);
        int unsigned edges;

        data     = 'x;
        response = 'x;
        problem  = "";
        arvalid  = 1'b1;
        araddr   = address;
        edges    = 1;
        while (s_axi_arready !== 1'b1) begin
            if (edges == accept_limit) begin
                problem = $sformatf("not accepted in %0d axi_clk cycles", accept_limit);
                return;
            end
            axi_step();
            edges++;
        end
        if (edges > longest_accept) longest_accept = edges;

        axi_step();
        arvalid   = 1'b0;
        rready    = 1'b1;
        requested = since_release;
        edges     = 1;
        while (s_axi_rvalid !== 1'b1) begin
            if (edges == RESPONSE_LIMIT) begin
                problem = $sformatf("no response in %0d axi_clk cycles", RESPONSE_LIMIT);
                return;
            end
            axi_step();
            edges++;
        end
        if (edges > longest_answer) longest_answer = edges;
        data     = s_axi_rdata;
        response = s_axi_rresp;
        answered = since_release;

        axi_step();
        rready = 1'b0;
    endtask

    // TIME_LO reads the timestamp, which is n-2 in the n-th cycle after
    // the release of rst_n, so it lies between the request and the answer.
    function automatic string judge(register_word word, logic [31:0] data, logic [1:0] response,
                                    int unsigned requested, int unsigned answered);
        if ($isunknown(response))
            return "response X or Z";
        if (response != 2'b00)
            return "response not OKAY";
        if ($isunknown(data))
            return "X or Z bits";
        if (word.kind == TIMESTAMP) begin
            if (data > answered || data + 2 < requested)
                return $sformatf("outside %0d to %0d", requested - 2, answered);
        end else if (data != word.value) begin
            return "wrong value";
        end
        return "";
    endfunction

    task automatic read_registers();
        logic [31:0] data;
        logic [1:0]  response;
        int unsigned requested;
        int unsigned answered;
        int unsigned start_cycle;
        string       problem;

        build_map();
        start_cycle = since_release;
        foreach (register_map[index]) begin
            register_word word;
            word = register_map[index];
            axi_read(word.address, (index == 0) ? FIRST_ACCEPT : ACCEPT_LIMIT, data, response,
                     requested, answered, problem);
            if (problem == "") begin
                reads_done++;
                problem = judge(word, data, response, requested, answered);
            end
            if (word.kind == TIMESTAMP) begin
                $display("TIME_LO read %0d, requested in cycle %0d and answered in cycle %0d after the release of rst_n",
                         data, requested, answered);
            end
            if (problem == "") begin
                reads_good++;
            end else begin
                reads_failed++;
                if (reads_failed <= SHOWN_FAILURES) begin
                    $display("register 0x%04h %s: read %08h, reset %s, rresp %b, %s", word.address, word.name,
                             data, (word.kind == TIMESTAMP) ? "a count" : $sformatf("%08h", word.value),
                             response, problem);
                end
            end
            if (arvalid || rready) begin
                $display("register reads stopped at 0x%04h, the port does not respond", word.address);
                break;
            end
        end
        read_cycles = (since_release - start_cycle) / 2;
    endtask
`endif

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Both resets fall from X at time 0, before the first clock edge, so
    // that no register is loaded from the known inputs before reset acts.
    int unsigned failed;
    bit          passed;

    initial begin
        rst_n     = 1'b0;
        axi_rst_n = 1'b0;

        fork
            begin
                repeat (RESET_CLK) @(posedge clk);
                checking = 1'b1;
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (RESET_AXI) @(posedge axi_clk);
                @(negedge clk);
                axi_rst_n = 1'b1;
            end
        join

        // The first read is presented as axi_rst_n, the later reset, is
        // released. The outputs stay checked while the registers are read.
`ifdef XCHECK_READS
        fork
            read_registers();
            repeat (AFTER_RESET) @(posedge clk);
        join
`else
        repeat (AFTER_RESET) @(posedge clk);
`endif
        @(negedge clk);
        checking = 1'b0;

        // --------------------------------------------------------------------
        // Result
        // --------------------------------------------------------------------

        $display("%s, %0d cycles checked from the %0dth clk edge of reset", LEVEL, checked, RESET_CLK);
        $display("cycles with X or Z  first seen (ns)  output");
        failed = 0;
        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
            if (unknown[output_index] != 0) begin
                $display("%18d  %15s  %s", unknown[output_index],
                         $sformatf("%0.2f", first_seen[output_index]), watched_name[output_index]);
                failed++;
            end else begin
                $display("%18d  %15s  %s", 0, "-", watched_name[output_index]);
            end
        end
        passed = 1'b1;
        if (checked < AFTER_RESET) begin
            $error("xcheck: only %0d cycles were checked", checked);
            passed = 1'b0;
        end else if (failed != 0) begin
            $error("xcheck: %0d of %0d outputs of %s were unknown after reset", failed, OUTPUTS, LEVEL);
            passed = 1'b0;
        end

`ifdef XCHECK_READS
        $display("%s, %0d reads of %0d register words in %0d axi_clk cycles, longest acceptance %0d, longest response %0d",
                 LEVEL, reads_done, mapped_word.num(), read_cycles, longest_accept, longest_answer);
        // A read left out by a hung port counts as failed.
        if (reads_good == 0 || reads_good != register_map.size()) begin
            $error("xcheck: %0d of %0d reads failed, registers of %s differ from their reset values",
                   register_map.size() - reads_good, register_map.size(), LEVEL);
            passed = 1'b0;
        end else begin
            $display("registers: PASS, every word of %s at its reset value", LEVEL);
        end
`elsif XCHECK_OUTPUTS_ONLY
        $display("registers: not read, XCHECK_OUTPUTS_ONLY is set");
`endif

        if (passed) begin
            $display("xcheck: PASS, %0d outputs of %s known in %0d cycles", OUTPUTS, LEVEL, checked);
        end
        $finish;
    end

endmodule
