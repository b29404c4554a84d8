// ============================================================================
// xcheck_tb.sv: no unknown output after reset, from X
// ============================================================================

`timescale 1ns / 1ps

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
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (16'd0),
        .s_axi_arprot   (3'd0),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (1'b0),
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

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Both resets fall from X at time 0, before the first clock edge, so
    // that no register is loaded from the known inputs before reset acts.
    int unsigned failed;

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

        repeat (AFTER_RESET) @(posedge clk);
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
        if (checked < AFTER_RESET) begin
            $error("xcheck: only %0d cycles were checked", checked);
        end else if (failed != 0) begin
            $error("xcheck: %0d of %0d outputs of %s were unknown after reset", failed, OUTPUTS, LEVEL);
        end else begin
            $display("xcheck: PASS, %0d outputs of %s known in %0d cycles", OUTPUTS, LEVEL, checked);
        end
        $finish;
    end

endmodule
