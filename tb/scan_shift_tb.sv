// ============================================================================
// scan_shift_tb.sv: shift test of every stitched scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam string LEVEL  = "trg_top";
    localparam int    CHAINS = 8;
`else
    localparam string LEVEL  = "trg_engine";
    localparam int    CHAINS = 2;
`endif

    // 20 MHz shift clock
    localparam int PERIOD  = 50;
    localparam int PATTERN = 256;

    // ------------------------------------------------------------------------
    // Clock and scan ports
    // ------------------------------------------------------------------------

    reg               scan_clock = 1'b0;
    reg  [CHAINS-1:0] scan_in    = '0;
    wire [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) scan_clock = ~scan_clock;

    // ------------------------------------------------------------------------
    // Netlist under test
    // ------------------------------------------------------------------------

    // Both clocks come from the one shift clock, and the resets are held
    // inactive because test_mode takes them straight from the pins.
`ifdef SCAN_TOP
    trg_top dut (
        .clk            (scan_clock),
        .rst_n          (1'b1),
        .axi_clk        (scan_clock),
        .axi_rst_n      (1'b1),
        .samp_valid     (1'b0),
        .samp_data      (128'd0),
        .trig_strobe    (),
        .trig_engine    (),
        .trig_timestamp (),
        .arm_in         (4'd0),
        .arm_out        (),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (),
        .s_axi_awaddr   (16'd0),
        .s_axi_awprot   (3'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_bvalid   (),
        .s_axi_bready   (1'b0),
        .s_axi_bresp    (),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (),
        .s_axi_araddr   (16'd0),
        .s_axi_arprot   (3'd0),
        .s_axi_rvalid   (),
        .s_axi_rready   (1'b0),
        .s_axi_rdata    (),
        .s_axi_rresp    (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    trg_engine dut (
        .clk         (scan_clock),
        .rst_n       (1'b1),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .evt_valid   (1'b0),
        .evt_events  (48'd0),
        .reg_write   (1'b0),
        .reg_read    (1'b0),
        .reg_addr    (10'd0),
        .reg_wdata   (32'd0),
        .xarm_arm    (1'b0),
        .xarm_disarm (1'b0),
        .eng_trigger (),
        .eng_arm_out (),
        .eng_armed   (),
        .eng_rdata   (),
        .eng_rvalid  ()
    );
`endif

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    int unsigned length    [CHAINS];
    int unsigned measured  [CHAINS];
    int unsigned errors    [CHAINS];
    bit          sent      [CHAINS][$];
    bit [31:0]   lfsr      [CHAINS];
    int unsigned longest;
    int unsigned cycles;
    int unsigned failed;
    logic        expected;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
                $fatal(1, "scan shift: no length given for chain %0d (+length%0d=N)", chain, chain);
            end
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = (length[chain] > longest) ? length[chain] : longest;
        end

        // Each chain first takes zeros for the longest chain's length, then a
        // pseudo-random pattern of its own that starts with a 1. The distinct
        // seeds show a chain that has been joined to another.
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h8000_0001 ^ (32'h1357_9bdf * (chain + 1));
            for (int bit_index = 0; bit_index < longest; bit_index++) begin
                sent[chain].push_back(1'b0);
            end
            sent[chain].push_back(1'b1);
            for (int bit_index = 1; bit_index < PATTERN; bit_index++) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                sent[chain].push_back(lfsr[chain][0]);
            end
            for (int bit_index = 0; bit_index < longest; bit_index++) begin
                sent[chain].push_back(1'b0);
            end
            measured[chain] = 0;
            errors[chain]   = 0;
        end
        cycles = 2 * longest + PATTERN;

        // Inputs change while the clock is low, and the outputs are read in
        // the low phase after each rising edge. After n edges the output of a
        // chain of length L shows the bit that went in at edge n - L.
        for (int unsigned edges = 1; edges <= cycles; edges++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = sent[chain][edges - 1];
            end
            @(posedge scan_clock);
            @(negedge scan_clock);

            for (int chain = 0; chain < CHAINS; chain++) begin
                if (measured[chain] == 0 && edges > longest && scan_out[chain] === 1'b1) begin
                    measured[chain] = edges - longest;
                end
                if (edges >= length[chain]) begin
                    expected = sent[chain][edges - length[chain]];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4) begin
                            $display("scan shift: chain %0d after %0d edges: scan_out %b, expected %b",
                                     chain, edges, scan_out[chain], expected);
                        end
                        errors[chain]++;
                    end
                end
            end
        end

        // --------------------------------------------------------------------
        // Result
        // --------------------------------------------------------------------

        $display("%s, %0d cycles of %0d ns", LEVEL, cycles, PERIOD);
        $display("chain  expected  measured  mismatches");
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%5d  %8d  %8d  %10d", chain, length[chain], measured[chain], errors[chain]);
            if (errors[chain] != 0 || measured[chain] != length[chain]) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("scan shift: %0d of %0d chains of %s failed", failed, CHAINS, LEVEL);
        end else begin
            $display("scan shift: PASS, %0d chains of %s", CHAINS, LEVEL);
        end
        $finish;
    end

endmodule
