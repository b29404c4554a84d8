// ============================================================================
// trg_tb.sv: self-checking testbench of trg_top
// ============================================================================

`timescale 1ns/1ps

`include "trg_params.vh"

interface trg_bus;
  logic           clk;
  logic           axi_clk;
endinterface

module trg_tb;

  import trg_model_pkg::*;

  // ==========================================================================
  // DUT
  // ==========================================================================

  trg_bus bus ();

  logic           clk;
  logic           axi_clk;
  logic           rst_n;
  logic           axi_rst_n;
  logic           samp_valid;
  logic [127:0]   samp_data;
  logic [3:0]     arm_in;
  logic           s_axi_awvalid;
  logic [15:0]    s_axi_awaddr;
  logic [2:0]     s_axi_awprot;
  logic           s_axi_wvalid;
  logic [31:0]    s_axi_wdata;
  logic [3:0]     s_axi_wstrb;
  logic           s_axi_bready;
  logic           s_axi_arvalid;
  logic [15:0]    s_axi_araddr;
  logic [2:0]     s_axi_arprot;
  logic           s_axi_rready;
  logic           scan_en;
  logic           test_mode;
  logic [7:0]     scan_in;

  wire           trig_strobe;
  wire [1:0]     trig_engine;
  wire [47:0]    trig_timestamp;
  wire [3:0]     arm_out;
  wire           s_axi_awready;
  wire           s_axi_wready;
  wire           s_axi_bvalid;
  wire [1:0]     s_axi_bresp;
  wire           s_axi_arready;
  wire           s_axi_rvalid;
  wire [31:0]    s_axi_rdata;
  wire [1:0]     s_axi_rresp;
  wire [7:0]     scan_out;

  trg_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .samp_valid     (samp_valid),
    .samp_data      (samp_data),
    .trig_strobe    (trig_strobe),
    .trig_engine    (trig_engine),
    .trig_timestamp (trig_timestamp),
    .arm_in         (arm_in),
    .arm_out        (arm_out),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Environment: checks, drivers and runs
  // ==========================================================================

  class trg_env;

    virtual trg_bus bus;

    // Members are public to Verilator: without it, Verilator 5.046 drops a
    // store to a member that is restored after a loop of timed calls reading it.

    // DUT inputs, copied to the pins 1 ps after each falling edge of clk
    logic           rst_n /*verilator public*/;
    logic           axi_rst_n /*verilator public*/;
    logic           samp_valid /*verilator public*/;
    logic [127:0]   samp_data /*verilator public*/;
    logic [3:0]     arm_in /*verilator public*/;
    logic           s_axi_awvalid /*verilator public*/;
    logic [15:0]    s_axi_awaddr /*verilator public*/;
    logic [2:0]     s_axi_awprot /*verilator public*/;
    logic           s_axi_wvalid /*verilator public*/;
    logic [31:0]    s_axi_wdata /*verilator public*/;
    logic [3:0]     s_axi_wstrb /*verilator public*/;
    logic           s_axi_bready /*verilator public*/;
    logic           s_axi_arvalid /*verilator public*/;
    logic [15:0]    s_axi_araddr /*verilator public*/;
    logic [2:0]     s_axi_arprot /*verilator public*/;
    logic           s_axi_rready /*verilator public*/;
    logic           scan_en /*verilator public*/;
    logic           test_mode /*verilator public*/;
    logic [7:0]     scan_in /*verilator public*/;

    // DUT outputs as sampled before the coming clk edge
    logic           trig_strobe /*verilator public*/;
    logic [1:0]     trig_engine /*verilator public*/;
    logic [47:0]    trig_timestamp /*verilator public*/;
    logic [3:0]     arm_out /*verilator public*/;
    logic           s_axi_awready /*verilator public*/;
    logic           s_axi_wready /*verilator public*/;
    logic           s_axi_bvalid /*verilator public*/;
    logic [1:0]     s_axi_bresp /*verilator public*/;
    logic           s_axi_arready /*verilator public*/;
    logic           s_axi_rvalid /*verilator public*/;
    logic [31:0]    s_axi_rdata /*verilator public*/;
    logic [1:0]     s_axi_rresp /*verilator public*/;
    logic [7:0]     scan_out /*verilator public*/;

    // ========================================================================
    // Bench state
    // ========================================================================

    trg_model model;

    real      period_ns /*verilator public*/;
    real      sample_ahead_ns /*verilator public*/;
    longint   cycle /*verilator public*/;
    longint   watchdog_cycles /*verilator public*/;
    bit       checking /*verilator public*/;
    bit       core_known /*verilator public*/;
    bit       report_known /*verilator public*/;
    bit       abort_ok /*verilator public*/;
    bit       tracing /*verilator public*/;
    bit       trace_pins /*verilator public*/;
    string    test_name /*verilator public*/;
    string    start_kind /*verilator public*/;
    int       seed /*verilator public*/;
    bit [63:0] random_state /*verilator public*/;

    // ========================================================================
    // Random numbers
    // ========================================================================

    // A private generator keeps a run identical in every simulator.
    function bit [31:0] rand32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return rand_range(0, 99) < percent;
    endfunction

    function bit [127:0] rand128();
      bit [127:0] value;
      for (int w = 0; w < 4; w++)
        value[32 * w +: 32] = rand32();
      return value;
    endfunction

    // ========================================================================
    // Verdict
    // ========================================================================

    task fail(string message);
      $display("BENCH FAIL %s: cycle %0d (%.3f ns): %s", test_name, cycle, $realtime, message);

      // +keep_going carries on after a failure, to show what follows it
      if (!$test$plusargs("keep_going"))
        $finish;
      model.failure = "";
    endtask

    task pass();
      string counts;
      counts = "";
      for (int g = 0; g < GATES; g++)
        counts = {counts, $sformatf(" %s %0d/%0d/%0d", trg_gate_pkg::gate_name(g), gate_open_checks[g],
                                    gate_closed_checks[g], gate_access_checks[g])};
      if (gates_watched)
        $display("clock gate checks, open/closed cycles/accesses:%s", counts);
      $display("FIGURE cycles %0d", cycle);
      $display("model: widest set of open alternatives %0d", model.widest);
      $display("BENCH PASS");
      $finish;
    endtask

    task next_cycle(int count = 1);
      repeat (count)
        @(negedge bus.clk);
    endtask

    // first half of the next axi_clk cycle
    task axi_tick();
      do
        @(negedge bus.clk);
      while (bus.axi_clk !== 1'b1);
    endtask

    // ========================================================================
    // Sample driver
    // ========================================================================

    localparam int SAMPLES_IDLE     = 0;
    localparam int SAMPLES_RANDOM   = 1;
    localparam int SAMPLES_HOLD     = 2;
    localparam int SAMPLES_ALPHABET = 3;

    typedef struct packed {
      bit         valid;
      bit [127:0] data;
    } sample_t;

    sample_t    sample_script[$];
    int         sample_mode /*verilator public*/;
    int         valid_percent /*verilator public*/;
    bit         structured /*verilator public*/;
    bit [127:0] templates [8];
    bit [127:0] hold_data /*verilator public*/;
    bit         hold_valid /*verilator public*/;

    function bit [127:0] random_sample();
      bit [127:0] value;
      if (!structured)
        return rand128();
      value = templates[rand_range(0, 7)];
      for (int i = 0; i < 2; i++)
        if (chance(i == 0 ? 50 : 20)) begin
          int channel;
          channel = rand_range(0, 127);
          value[channel] = !value[channel];
        end
      return value;
    endfunction

    function void apply_samples();
      if (sample_script.size() > 0) begin
        sample_t next;
        next       = sample_script.pop_front();
        samp_valid = next.valid;
        samp_data  = next.data;
      end else
        case (sample_mode)
          SAMPLES_RANDOM: begin
            samp_valid = chance(valid_percent);
            samp_data  = random_sample();
          end
          SAMPLES_HOLD: begin
            samp_valid = hold_valid;
            samp_data  = hold_data;
          end
          SAMPLES_ALPHABET: begin
            samp_valid = chance(valid_percent);
            samp_data  = alphabet_sample();
          end
          default: begin
            samp_valid = 1'b0;
            samp_data  = rand128();
          end
        endcase
    endfunction

    // a scripted sample pushed now is at the boundary in this cycle
    task push_sample(bit valid, bit [127:0] data);
      sample_t next;
      next.valid = valid;
      next.data  = data;
      sample_script.push_back(next);
    endtask

    // ========================================================================
    // Report and arm output log
    // ========================================================================

    typedef struct {
      longint    at;
      int        engine;
      bit [47:0] stamp;
    } report_t;

    report_t reports[$];
    longint  arm_out_seen [4][$];

    // ========================================================================
    // AXI monitor state
    // ========================================================================

    localparam int AXI_IDLE  = 0;
    localparam int AXI_WRITE = 1;
    localparam int AXI_READ  = 2;

    int        axi_state /*verilator public*/;
    longint    axi_handshake_edge /*verilator public*/;
    bit        axi_response_seen /*verilator public*/;
    bit        prev_bvalid_open /*verilator public*/;
    bit        prev_rvalid_open /*verilator public*/;
    bit [1:0]  last_bresp /*verilator public*/;
    bit [1:0]  last_rresp /*verilator public*/;
    bit [31:0] last_rdata /*verilator public*/;
    bit        got_write_handshake /*verilator public*/;
    bit        got_read_handshake /*verilator public*/;
    bit        got_response /*verilator public*/;
    bit [1:0]  got_resp /*verilator public*/;
    bit [31:0] got_data /*verilator public*/;
    int        reset_epoch /*verilator public*/;
    bit        begin_pending /*verilator public*/;
    bit        begin_write /*verilator public*/;
    bit [15:0] begin_address /*verilator public*/;
    bit [31:0] begin_data /*verilator public*/;
    bit [3:0]  begin_strobe /*verilator public*/;
    bit        axi_jitter /*verilator public*/;
    longint    axi_accesses /*verilator public*/;
    longint    response_worst /*verilator public*/;

    // ========================================================================
    // Sample phase: checks, model step
    // ========================================================================

    task sample_phase();
      if (rst_n !== 1'b1) begin
        model.subsystem_reset();
        core_known = 1'b1;
      end
      if (cycle > 0 && cycle == watchdog_cycles)
        fail("watchdog: the run did not finish in time");

      if (checking && core_known) begin
        if ($isunknown({trig_strobe, arm_out}))
          fail("trig_strobe or arm_out unknown");
        if (report_known && $isunknown({trig_engine, trig_timestamp}))
          fail("trig_engine or trig_timestamp unknown");
        model.check_outputs(trig_strobe, trig_engine, trig_timestamp, arm_out,
                            report_known && rst_n === 1'b1, $sformatf("cycle %0d", cycle));
        if (rst_n !== 1'b1 && (trig_strobe !== 1'b0 || arm_out !== 4'h0))
          fail("trig_strobe or arm_out high while rst_n is low");
        if (trig_strobe === 1'b1) begin
          report_t seen;
          seen.at     = cycle;
          seen.engine = int'(trig_engine);
          seen.stamp  = trig_timestamp;
          reports.push_back(seen);
        end
        for (int k = 0; k < 4; k++)
          if (arm_out[k] === 1'b1)
            arm_out_seen[k].push_back(cycle);
      end
      if (checking && (rst_n !== 1'b1 || axi_rst_n !== 1'b1)
          && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid high while a reset is asserted");

      if (trace_pins)
        $display("pins %0d: in %b %b %h %b %b%b%h%h%h %b%b%h out %b %0d %0d %b %b%b%b%b%b %h %h %h", cycle,
                 rst_n, axi_rst_n, samp_data, samp_valid, s_axi_awvalid, s_axi_wvalid, s_axi_awaddr,
                 s_axi_wdata, s_axi_wstrb, s_axi_arvalid, s_axi_bready, s_axi_araddr,
                 trig_strobe, trig_engine, trig_timestamp, arm_out, s_axi_awready, s_axi_wready,
                 s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_bresp, s_axi_rresp);
      if (tracing && (trig_strobe === 1'b1 || arm_out !== 4'h0))
        $display("trace %0d: trig_strobe %b trig_engine %0d trig_timestamp %0d arm_out %b",
                 cycle, trig_strobe, trig_engine, trig_timestamp, arm_out);
      if ((cycle + 1) % 2 == 0)
        axi_monitor();
      if (gates_watched && checking && core_known)
        gate_phase();
      bank_rst_n_last = rst_n;

      model.step(rst_n !== 1'b1, samp_valid === 1'b1, samp_data, arm_in);
      if (rst_n !== 1'b1)
        report_known = 1'b0;
      else if (model.reset_age >= 1 && checking)
        report_known = 1'b1;

      if (begin_pending) begin
        begin_pending = 1'b0;
        if (tracing && begin_write)
          $display("trace %0d: write 0x%04h data 0x%08h strobe %b", cycle + 1, begin_address, begin_data,
                   begin_strobe);
        else if (tracing)
          $display("trace %0d: read 0x%04h", cycle + 1, begin_address);
        model.access_begin(begin_write, begin_address, begin_data, begin_strobe);
        gate_classify(begin_write, begin_address, access_gate, access_run_needed);
        access_run      = 0;
        access_run_best = 0;
        access_okay     = 1'b0;
      end
      if (!model.ok())
        fail(model.failure);
    endtask

    // ========================================================================
    // AXI monitor, once per axi_clk cycle before its rising edge
    // ========================================================================

    task axi_monitor();
      longint next_edge;
      bit     write_handshake;
      bit     read_handshake;
      next_edge = cycle + 1;

      if (rst_n !== 1'b1 || axi_rst_n !== 1'b1) begin
        if (axi_state != AXI_IDLE && rst_n === 1'b1)
          model.access_abort();
        axi_state        = AXI_IDLE;
        prev_bvalid_open = 1'b0;
        prev_rvalid_open = 1'b0;
        if (rst_n !== 1'b1) begin
          last_bresp = 2'b00;
          last_rresp = 2'b00;
          last_rdata = '0;
        end else begin
          // the response data may take the access that the port reset cut off
          last_bresp = s_axi_bresp;
          last_rresp = s_axi_rresp;
          last_rdata = s_axi_rdata;
        end
        return;
      end
      if (!checking)
        return;

      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI ready or valid unknown");
      if (s_axi_awready !== s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ");
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
        fail("write ready raised without both valids");
      if (s_axi_arready && !s_axi_arvalid)
        fail("s_axi_arready raised without s_axi_arvalid");

      write_handshake = s_axi_awvalid && s_axi_awready;
      read_handshake  = s_axi_arvalid && s_axi_arready;
      if (write_handshake && read_handshake)
        fail("write and read handshakes in one cycle");
      if ((write_handshake || read_handshake) && axi_state != AXI_IDLE)
        fail("handshake while an access is outstanding");

      // write response
      if (s_axi_bvalid) begin
        if ($isunknown(s_axi_bresp))
          fail("s_axi_bresp unknown");
        if (axi_state != AXI_WRITE)
          fail("write response with no write outstanding");
        if (!axi_response_seen) begin
          axi_response_seen = 1'b1;
          check_response_time(next_edge);
          if (tracing)
            $display("trace %0d: write response %0d", cycle, s_axi_bresp);
          model.access_response(s_axi_bresp, '0);
          access_okay = s_axi_bresp == OKAY;
          last_bresp = s_axi_bresp;
        end else if (s_axi_bresp !== last_bresp)
          fail("s_axi_bresp changed while s_axi_bvalid was high");
        prev_bvalid_open = !s_axi_bready;
        if (s_axi_bready) begin
          axi_state    = AXI_IDLE;
          got_response = 1'b1;
          got_resp     = s_axi_bresp;
        end
      end else begin
        if (prev_bvalid_open)
          fail("s_axi_bvalid fell before s_axi_bready");
        if (s_axi_bresp !== last_bresp)
          fail($sformatf("s_axi_bresp %b not held at the last response %b", s_axi_bresp, last_bresp));
      end

      // read response
      if (s_axi_rvalid) begin
        if ($isunknown({s_axi_rresp, s_axi_rdata}))
          fail("s_axi_rresp or s_axi_rdata unknown");
        if (axi_state != AXI_READ)
          fail("read response with no read outstanding");
        if (!axi_response_seen) begin
          axi_response_seen = 1'b1;
          check_response_time(next_edge);
          if (tracing)
            $display("trace %0d: read response %0d data 0x%08h", cycle, s_axi_rresp, s_axi_rdata);
          model.access_response(s_axi_rresp, s_axi_rdata);
          access_okay = s_axi_rresp == OKAY;
          last_rresp = s_axi_rresp;
          last_rdata = s_axi_rdata;
        end else if (s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata)
          fail("read response changed while s_axi_rvalid was high");
        prev_rvalid_open = !s_axi_rready;
        if (s_axi_rready) begin
          axi_state    = AXI_IDLE;
          got_response = 1'b1;
          got_resp     = s_axi_rresp;
          got_data     = s_axi_rdata;
        end
      end else begin
        if (prev_rvalid_open)
          fail("s_axi_rvalid fell before s_axi_rready");
        if (s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata)
          fail($sformatf("read data %h/%b not held at the last response %h/%b",
                         s_axi_rdata, s_axi_rresp, last_rdata, last_rresp));
      end

      if (axi_state != AXI_IDLE && !axi_response_seen && next_edge - axi_handshake_edge > 24)
        fail("no response within 12 axi_clk cycles of the handshake");

      if (write_handshake) begin
        axi_state           = AXI_WRITE;
        axi_handshake_edge  = next_edge;
        axi_response_seen   = 1'b0;
        got_write_handshake = 1'b1;
        begin_pending       = 1'b1;
        begin_write         = 1'b1;
        begin_address       = s_axi_awaddr;
        begin_data          = s_axi_wdata;
        begin_strobe        = s_axi_wstrb;
        axi_accesses++;
      end
      if (read_handshake) begin
        axi_state           = AXI_READ;
        axi_handshake_edge  = next_edge;
        axi_response_seen   = 1'b0;
        got_read_handshake  = 1'b1;
        begin_pending       = 1'b1;
        begin_write         = 1'b0;
        begin_address       = s_axi_araddr;
        begin_data          = '0;
        begin_strobe        = '0;
        axi_accesses++;
      end
    endtask

    // the response was registered at the previous axi_clk edge
    task check_response_time(longint next_edge);
      longint taken;
      taken = (next_edge - 2 - axi_handshake_edge) / 2;
      if (taken > response_worst)
        response_worst = taken;
      if (taken > 12)
        fail($sformatf("response %0d axi_clk cycles after the handshake", taken));
    endtask

    // ========================================================================
    // Clock gates
    // ========================================================================

    // With +gates, trg_gate_tb binds a tap to every clock gate cell. A
    // gate's enable is read at its latch, before the edge that it lets
    // through, and compared with the model's state of the same cycle.
    // Where the model still holds alternatives, a gate must be open only
    // when all of them need it and closed only when none does.

    localparam int GATES = trg_gate_pkg::GATES;

    bit     gates_counted /*verilator public*/;
    bit     gates_watched /*verilator public*/;

    // model state, index 0 for this cycle and 1 for the one before
    bit     armed_any [4][3];
    bit     armed_all [4][3];
    bit     active_any [6];
    bit     active_all [6];
    bit     bank_rst_n_last;
    longint gate_free_until [GATES];
    longint gate_open_checks [GATES];
    longint gate_closed_checks [GATES];
    longint gate_access_checks [GATES];

    // the access in flight and the gate that it has to open
    int     access_gate /*verilator public*/;
    int     access_run_needed /*verilator public*/;
    int     access_run /*verilator public*/;
    int     access_run_best /*verilator public*/;
    bit     access_okay /*verilator public*/;

    // the gate that an access opens, and for how many cycles in a row
    function void gate_classify(bit write, bit [15:0] address, output int gate, output int run);
      bit [15:0] a;
      a    = {address[15:2], 2'b00};
      gate = -1;
      run  = 0;
      if (a >= 16'h8000 && a < 16'hC000) begin
        gate = trg_gate_pkg::ENGINE + int'(a[13:12]);
        run  = 2;
      end else if (a >= 16'h4000 && a < 16'h8000) begin
        gate = trg_gate_pkg::TABLE;
        run  = 2;
      end else if ((write && a >= 16'h0020 && a < 16'h0030) || (!write && a == 16'h0040)) begin
        gate = trg_gate_pkg::GLOBAL;
        run  = 1;
      end else if (write && a >= 16'h0100 && a < 16'h0180) begin
        // offset +0xC holds no register
        gate = trg_gate_pkg::RANGE;
        run  = a[3:2] != 2'd3 ? 1 : 0;
      end else if (write && a >= 16'h0200 && a < 16'h0280) begin
        gate = trg_gate_pkg::EDGE;
        run  = 1;
      end
    endfunction

    task gate_expect(int gate, bit open, string why);
      if (open)
        gate_open_checks[gate]++;
      else
        gate_closed_checks[gate]++;
      if (trg_gate_pkg::enable[gate] !== open)
        fail($sformatf("clock gate %s enable %b, expected %b: %s", trg_gate_pkg::gate_name(gate),
                       trg_gate_pkg::enable[gate], open, why));
    endtask

    task gate_phase();
      bit running, bank_running, any_high, all_high;
      int free_gate, unused;

      // every gate has exactly one tap
      if (!gates_counted) begin
        gates_counted = 1'b1;
        foreach (trg_gate_pkg::strays[i])
          fail($sformatf("clock gate cell %s is none of the gates of trg_top", trg_gate_pkg::strays[i]));
        for (int g = 0; g < GATES; g++)
          if (trg_gate_pkg::taps[g] != 1)
            fail($sformatf("clock gate %s has %0d taps, not 1", trg_gate_pkg::gate_name(g),
                           trg_gate_pkg::taps[g]));
      end
      for (int g = 0; g < GATES; g++) begin
        if ($isunknown(trg_gate_pkg::enable[g]))
          fail($sformatf("clock gate %s enable unknown", trg_gate_pkg::gate_name(g)));
        if (trg_gate_pkg::test_enable[g] !== scan_en)
          fail($sformatf("clock gate %s test enable %b with scan_en %b", trg_gate_pkg::gate_name(g),
                         trg_gate_pkg::test_enable[g], scan_en));
      end

      // history of the model's engine state
      running = rst_n === 1'b1;

      // rst_n clears the bank gate enables on a clk edge (specification
      // section 3.2), so in the cycle in which it falls they still hold the
      // value of the edge before
      bank_running = running || bank_rst_n_last === 1'b1;
      if (!running && bank_running)
        gate_free_until[trg_gate_pkg::TABLE] = cycle;
      for (int k = 0; k < 4; k++)
        for (int j = 2; j > 0; j--) begin
          armed_any[k][j] = running && armed_any[k][j - 1];
          armed_all[k][j] = running && armed_all[k][j - 1];
        end
      for (int j = 5; j > 0; j--) begin
        active_any[j] = bank_running && active_any[j - 1];
        active_all[j] = bank_running && active_all[j - 1];
      end
      active_any[0] = 1'b0;
      active_all[0] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        armed_any[k][0] = 1'b0;
        armed_all[k][0] = 1'b1;
      end
      foreach (model.candidates[i]) begin
        trg_state state;
        bit       active;
        state  = model.candidates[i];
        active = 1'b0;
        for (int k = 0; k < 4; k++) begin
          armed_any[k][0] |= state.armed[k];
          armed_all[k][0] &= state.armed[k];
          active |= state.armed[k] || state.arm_edge[k] >= 0;
        end
        active_any[0] |= active;
        active_all[0] &= active;
      end

      // accesses in flight keep their gate free
      if (model.access_open) begin
        gate_classify(model.access_write, model.access_address, free_gate, unused);
        if (free_gate >= 0)
          gate_free_until[free_gate] = cycle;
      end

      // engine k: armed, arming, disarming, 2 cycles after it disarms, a
      // register access to it, rst_n until the partition has taken it
      for (int k = 0; k < 4; k++) begin
        int gate;
        bit need_any, need_all;
        gate     = trg_gate_pkg::ENGINE + k;
        need_any = 1'b0;
        need_all = 1'b1;
        foreach (model.candidates[i]) begin
          trg_state state;
          bit       need;
          state    = model.candidates[i];
          need     = state.armed[k] || state.arm_edge[k] >= 0 || state.disarm_edge[k] >= 0;
          need_any |= need;
          need_all &= need;
        end
        if (!running || model.reset_age <= 2)
          gate_expect(gate, 1'b1, "rst_n still held at the partition");
        else if (need_all || armed_all[k][1] || armed_all[k][2])
          gate_expect(gate, 1'b1, "engine armed, arming, disarming or within 2 cycles of its disarm");
        else if (model.reset_age >= 5 && !need_any && !armed_any[k][1] && !armed_any[k][2]
                 && cycle > gate_free_until[gate])
          gate_expect(gate, 1'b0, "engine disarmed with no arm request and no access to it");
      end

      // recognizer: any engine armed or arming, and the 4 stages behind it
      any_high = 1'b0;
      all_high = 1'b0;
      for (int j = 0; j < 6; j++) begin
        any_high |= active_any[j];
        if (j < 5)
          all_high |= active_all[j];
      end
      if (running && all_high)
        gate_expect(trg_gate_pkg::RECOGNIZER, 1'b1, "an engine armed or arming within the pipeline depth");
      else if (!any_high)
        gate_expect(trg_gate_pkg::RECOGNIZER, 1'b0, "no engine armed or arming within the pipeline depth");

      // table: the recognizer's enable, or a table access
      if (trg_gate_pkg::enable[trg_gate_pkg::RECOGNIZER] === 1'b1)
        gate_expect(trg_gate_pkg::TABLE, 1'b1, "recognizer gate open");
      else if (cycle > gate_free_until[trg_gate_pkg::TABLE])
        gate_expect(trg_gate_pkg::TABLE, 1'b0, "recognizer gate closed and no table access");

      // register words: a write to them
      for (int g = trg_gate_pkg::GLOBAL; g <= trg_gate_pkg::EDGE; g++)
        if (cycle > gate_free_until[g])
          gate_expect(g, 1'b0, "no write to its registers");

      // the access's own gate, once it has been answered
      if (access_gate >= 0) begin
        if (trg_gate_pkg::enable[access_gate] === 1'b1)
          access_run++;
        else
          access_run = 0;
        if (access_run > access_run_best)
          access_run_best = access_run;
        if (!model.access_open || !running) begin
          if (running && access_okay && access_run_needed > 0)
            gate_access_checks[access_gate]++;
          if (running && access_okay && access_run_best < access_run_needed)
            fail($sformatf("clock gate %s open for %0d cycles in a row during the access to 0x%04h, not %0d",
                           trg_gate_pkg::gate_name(access_gate), access_run_best, begin_address,
                           access_run_needed));
          access_gate = -1;
        end
      end
    endtask

    // ========================================================================
    // AXI master
    // ========================================================================

    function void axi_idle_bus();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_awaddr  = rand32();
      s_axi_wdata   = rand32();
      s_axi_wstrb   = rand32();
      s_axi_araddr  = rand32();
      s_axi_awprot  = rand32();
      s_axi_arprot  = rand32();
    endfunction

    // One access; aborted is set when a reset cut it off. The model checks
    // the response, so callers only look at it where a test needs the value.
    task axi_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                    input bit [3:0] strobe, output bit [1:0] resp, output bit [31:0] rdata,
                    output bit aborted);
      int  valid_delay, data_delay, ready_delay, waited, epoch;
      bit  handshake;
      epoch   = reset_epoch;
      aborted = 1'b0;
      resp    = 2'b00;
      rdata   = '0;
      valid_delay = 0;
      data_delay  = 0;
      ready_delay = 0;
      if (axi_jitter) begin
        valid_delay = rand_range(0, 3);
        data_delay  = rand_range(0, 3);
        ready_delay = rand_range(0, 3);
      end

      axi_tick();
      got_write_handshake = 1'b0;
      got_read_handshake  = 1'b0;
      got_response        = 1'b0;
      handshake           = 1'b0;
      waited              = 0;
      while (!handshake) begin
        if (reset_epoch != epoch) begin
          axi_idle_bus();
          aborted = 1'b1;
          return;
        end
        if (write) begin
          if (waited >= valid_delay && !s_axi_awvalid) begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr  = address;
            s_axi_awprot  = rand32();
          end else if (!s_axi_awvalid)
            s_axi_awaddr = rand32();
          if (waited >= data_delay && !s_axi_wvalid) begin
            s_axi_wvalid = 1'b1;
            s_axi_wdata  = data;
            s_axi_wstrb  = strobe;
          end else if (!s_axi_wvalid) begin
            s_axi_wdata = rand32();
            s_axi_wstrb = rand32();
          end
        end else begin
          if (waited >= valid_delay && !s_axi_arvalid) begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr  = address;
            s_axi_arprot  = rand32();
          end else if (!s_axi_arvalid)
            s_axi_araddr = rand32();
        end
        axi_tick();
        handshake = write ? got_write_handshake : got_read_handshake;
        waited++;
        if (waited > 64)
          fail($sformatf("no handshake for the access to 0x%04h", address));
      end
      axi_idle_bus();

      waited = 0;
      while (!got_response) begin
        if (reset_epoch != epoch) begin
          s_axi_bready = 1'b0;
          s_axi_rready = 1'b0;
          aborted = 1'b1;
          return;
        end
        if (waited >= ready_delay) begin
          s_axi_bready = write;
          s_axi_rready = !write;
        end
        axi_tick();
        waited++;
        if (waited > 64)
          fail($sformatf("no response to the access to 0x%04h", address));
      end
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (axi_jitter) begin
        s_axi_bready = chance(30);
        s_axi_rready = chance(30);
      end
      resp  = got_resp;
      rdata = got_data;
    endtask

    task reg_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      bit [1:0]  resp;
      bit [31:0] unused;
      bit        aborted;
      axi_access(1'b1, address, data, strobe, resp, unused, aborted);
      if (aborted && !abort_ok)
        fail($sformatf("write to 0x%04h cut off by a reset", address));
    endtask

    task reg_read(bit [15:0] address, output bit [31:0] data);
      bit [1:0] resp;
      bit       aborted;
      axi_access(1'b0, address, '0, 4'h0, resp, data, aborted);
      if (aborted && !abort_ok)
        fail($sformatf("read of 0x%04h cut off by a reset", address));
    endtask

    task reg_check(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1);
      bit [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", address, data, expected));
    endtask

    task reg_resp(bit write, bit [15:0] address, bit [31:0] value, output bit [1:0] resp,
                  output bit [31:0] data);
      bit aborted;
      axi_access(write, address, value, 4'hF, resp, data, aborted);
      if (aborted)
        fail($sformatf("access to 0x%04h cut off by a reset", address));
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task assert_resets(bit subsystem, bit port);
      if (subsystem)
        rst_n = 1'b0;
      if (port)
        axi_rst_n = 1'b0;
      reset_epoch++;
    endtask

    task release_resets();
      rst_n     = 1'b1;
      axi_rst_n = 1'b1;
    endtask


    function new(virtual trg_bus connection);
      bus             = connection;
      model           = new;
      rst_n       = 1'b1;
      axi_rst_n   = 1'b1;
      samp_valid  = 1'b0;
      samp_data   = '0;
      arm_in      = 4'h0;
      scan_en     = 1'b0;
      test_mode   = 1'b0;
      scan_in     = 8'h00;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      cycle           = 0;
      checking        = 1'b0;
      core_known      = 1'b0;
      report_known    = 1'b0;
      abort_ok        = 1'b0;
      tracing         = $test$plusargs("trace");
      trace_pins      = $test$plusargs("trace_pins");
      watchdog_cycles = 200000;
      sample_mode     = SAMPLES_IDLE;
      valid_percent   = 100;
      structured      = 1'b0;
      hold_data       = '0;
      hold_valid      = 1'b0;
      axi_state       = AXI_IDLE;
      axi_handshake_edge = 0;
      axi_response_seen  = 1'b0;
      prev_bvalid_open   = 1'b0;
      prev_rvalid_open   = 1'b0;
      last_bresp      = 2'b00;
      last_rresp      = 2'b00;
      last_rdata      = '0;
      got_write_handshake = 1'b0;
      got_read_handshake  = 1'b0;
      got_response    = 1'b0;
      got_resp        = 2'b00;
      got_data        = '0;
      reset_epoch     = 0;
      begin_pending   = 1'b0;
      begin_write     = 1'b0;
      begin_address   = '0;
      begin_data      = '0;
      begin_strobe    = '0;
      axi_jitter      = 1'b1;
      gates_counted   = 1'b0;
      gates_watched   = $test$plusargs("gates");
      access_gate     = -1;
      access_run_needed = 0;
      access_run      = 0;
      access_run_best = 0;
      access_okay     = 1'b0;
      for (int g = 0; g < GATES; g++) begin
        gate_free_until[g]    = -1;
        gate_open_checks[g]   = 0;
        gate_closed_checks[g] = 0;
        gate_access_checks[g] = 0;
      end
      for (int j = 0; j < 6; j++) begin
        active_any[j] = 1'b0;
        active_all[j] = 1'b0;
      end
      bank_rst_n_last = 1'b0;
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 3; j++) begin
          armed_any[k][j] = 1'b0;
          armed_all[k][j] = 1'b0;
        end
      axi_accesses    = 0;
      response_worst  = 0;
      for (int i = 0; i < 8; i++)
        templates[i] = '0;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 9.259;
      sample_ahead_ns = period_ns / 16.0;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;

      // Both resets start released and fall only once the clocks have run.
      // A two-state start that draws a reset synchronizer low would otherwise
      // hold its reset without the falling edge that the asynchronous clears
      // and the gated clocks need, so the run would judge the draw.
      if (!$value$plusargs("start=%s", start_kind))
        start_kind = "";
      rst_n     = 1'b1;
      axi_rst_n = 1'b1;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      if (random_state == 0)
        random_state = 1;
      axi_idle_bus();
    endfunction

    task run();
      case (test_name)
        "workload":  test_workload();
        "idle":      test_idle();
        "tables":    test_tables();
        "rearm":     test_rearm();
        "arm_paths": test_arm_paths();
        "disarmed":  test_disarmed();
        "flags":     test_flags();
        "axi_reset": test_axi_reset();
        "resets":    test_resets();
        "reports":   test_reports();
        "random":    test_random();
        default:     fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  // ==========================================================================
  // trg_tb_tests.svh: directed and random runs of the testbench
  // ==========================================================================

    `include "trg_tb_tests.svh"

  endclass

  // ==========================================================================
  // Timebase
  // ==========================================================================

  // clk and axi_clk come from one loop, so every axi_clk rising edge lands
  // on a clk rising edge. Outputs are sampled sample_ahead_ns before each rising
  // edge, inputs change at the falling edge of clk, and the sample driver
  // runs 1 ps later so that a run can queue a sample in the same cycle.
  trg_env env;

  initial begin
    clk         = 1'b0;
    axi_clk     = 1'b0;
    bus.clk     = 1'b0;
    bus.axi_clk = 1'b0;
    env         = new(bus);
    rst_n           = env.rst_n;
    axi_rst_n       = env.axi_rst_n;
    samp_valid      = env.samp_valid;
    samp_data       = env.samp_data;
    arm_in          = env.arm_in;
    s_axi_awvalid   = env.s_axi_awvalid;
    s_axi_awaddr    = env.s_axi_awaddr;
    s_axi_awprot    = env.s_axi_awprot;
    s_axi_wvalid    = env.s_axi_wvalid;
    s_axi_wdata     = env.s_axi_wdata;
    s_axi_wstrb     = env.s_axi_wstrb;
    s_axi_bready    = env.s_axi_bready;
    s_axi_arvalid   = env.s_axi_arvalid;
    s_axi_araddr    = env.s_axi_araddr;
    s_axi_arprot    = env.s_axi_arprot;
    s_axi_rready    = env.s_axi_rready;
    scan_en         = env.scan_en;
    test_mode       = env.test_mode;
    scan_in         = env.scan_in;
    fork
      env.run();
    join_none
    forever begin
      real edge_ns;
      edge_ns = real'(env.cycle + 1) * env.period_ns;
      #(edge_ns - env.sample_ahead_ns - $realtime);
      env.trig_strobe     = trig_strobe;
      env.trig_engine     = trig_engine;
      env.trig_timestamp  = trig_timestamp;
      env.arm_out         = arm_out;
      env.s_axi_awready   = s_axi_awready;
      env.s_axi_wready    = s_axi_wready;
      env.s_axi_bvalid    = s_axi_bvalid;
      env.s_axi_bresp     = s_axi_bresp;
      env.s_axi_arready   = s_axi_arready;
      env.s_axi_rvalid    = s_axi_rvalid;
      env.s_axi_rdata     = s_axi_rdata;
      env.s_axi_rresp     = s_axi_rresp;
      env.scan_out        = scan_out;
      env.sample_phase();
      #(edge_ns - $realtime);
      env.cycle   = env.cycle + 1;
      clk         = 1'b1;
      axi_clk     = (env.cycle % 2 == 0);
      bus.clk     = clk;
      bus.axi_clk = axi_clk;
      #(edge_ns + env.period_ns / 2.0 - $realtime);
      clk     = 1'b0;
      bus.clk = 1'b0;
      #(0.001);
      env.apply_samples();
      rst_n           = env.rst_n;
      axi_rst_n       = env.axi_rst_n;
      samp_valid      = env.samp_valid;
      samp_data       = env.samp_data;
      arm_in          = env.arm_in;
      s_axi_awvalid   = env.s_axi_awvalid;
      s_axi_awaddr    = env.s_axi_awaddr;
      s_axi_awprot    = env.s_axi_awprot;
      s_axi_wvalid    = env.s_axi_wvalid;
      s_axi_wdata     = env.s_axi_wdata;
      s_axi_wstrb     = env.s_axi_wstrb;
      s_axi_bready    = env.s_axi_bready;
      s_axi_arvalid   = env.s_axi_arvalid;
      s_axi_araddr    = env.s_axi_araddr;
      s_axi_arprot    = env.s_axi_arprot;
      s_axi_rready    = env.s_axi_rready;
      scan_en         = env.scan_en;
      test_mode       = env.test_mode;
      scan_in         = env.scan_in;
    end
  end

endmodule
