// ============================================================================
// trg_grade_tb.sv: directed testbench for the 125 MHz grade
// ============================================================================

`timescale 1ns/1ps

`include "trg_params.vh"

module trg_grade_tb;

  localparam int NUM_PAIRS = `TRG_NUM_PAIRS;

  // ==========================================================================
  // DUT
  // ==========================================================================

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

  wire            trig_strobe;
  wire [1:0]      trig_engine;
  wire [47:0]     trig_timestamp;
  wire [3:0]      arm_out;
  wire            s_axi_awready;
  wire            s_axi_wready;
  wire            s_axi_bvalid;
  wire [1:0]      s_axi_bresp;
  wire            s_axi_arready;
  wire            s_axi_rvalid;
  wire [31:0]     s_axi_rdata;
  wire [1:0]      s_axi_rresp;
  wire [7:0]      scan_out;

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
  // Register map
  // ==========================================================================

  localparam bit [15:0] REG_ID      = 16'h0000;
  localparam bit [15:0] REG_PARAM   = 16'h0004;
  localparam bit [15:0] REG_ARM     = 16'h0010;
  localparam bit [15:0] REG_DISARM  = 16'h0014;
  localparam bit [15:0] REG_STATUS  = 16'h0018;
  localparam bit [15:0] REG_TIME_LO = 16'h0040;
  localparam bit [15:0] REG_TIME_HI = 16'h0044;
  localparam bit [31:0] ID_VALUE    = 32'h5452_4701;

  // pair words, in 32-bit words from the pair's base
  localparam int EVENT        = 0;
  localparam int LIMIT_LO     = 1;
  localparam int LIMIT_HI     = 2;
  localparam int LOW_LO       = 3;
  localparam int LOW_HI       = 4;
  localparam int HIGH_LO      = 5;
  localparam int HIGH_HI      = 6;
  localparam int COUNT_LO     = 8;
  localparam int COUNT_HI     = 9;
  localparam int TIME_LO      = 10;
  localparam int TIME_HI      = 11;
  localparam int PAIR_STATUS  = 12;

  // engine words, in 32-bit words from the engine's base
  localparam int ENGINE_STATUS = 'h3C0;
  localparam int ENGINE_PARAM  = 'h3C1;

  // branch fields
  localparam int COND           = 0;
  localparam int NEXT           = 1;
  localparam int COUNTER_ACTION = 2;
  localparam int TIMER_ACTION   = 3;

  localparam int SOURCE_ZERO = 126;
  localparam int SOURCE_ONE  = 127;
  localparam int START       = 1;
  localparam int STOP        = 2;
  localparam int RESET       = 3;

  localparam bit [31:0] ACTION_MASK = (32'd1 << (2 * NUM_PAIRS)) - 1;

  function automatic bit [15:0] engine_address(int k, int word);
    return 16'h8000 + 16'(4096 * k + 4 * word);
  endfunction

  function automatic int branch_word(int level, int r, int field);
    return 4 * (2 * level + r) + field;
  endfunction

  function automatic int pair_word(int p, int word);
    return 'h100 + 16 * p + word;
  endfunction

  function automatic bit [15:0] range_address(int i, int word);
    return 16'h0100 + 16'(16 * i + 4 * word);
  endfunction

  function automatic bit [15:0] edge_address(int i, bit fall, int w);
    return 16'h0200 + 16'(32 * i + (fall ? 16 : 0) + 4 * w);
  endfunction

  function automatic bit [15:0] table_address(int m, int a);
    return 16'h4000 + 16'(2048 * m + 4 * a);
  endfunction

  function automatic int flag_source(int p, int f);
    return 48 + 4 * p + f;
  endfunction

  function automatic bit [31:0] act_all(int code);
    bit [31:0] value;
    value = '0;
    for (int p = 0; p < NUM_PAIRS; p++)
      value |= 32'(code) << (2 * p);
    return value;
  endfunction

  function automatic string flag_name(int f);
    case (f)
      0:       return "REACHED";
      1:       return "ABOVE";
      2:       return "BELOW";
      default: return "WITHIN";
    endcase
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================

  real       period_ns;
  longint    cycle;
  longint    watchdog_cycles;
  longint    release_cycle;
  string     test_name;
  bit        failed;
  bit [63:0] random_state;
  event      tick;

  // per-cycle plans, keyed by the clk cycle in which they apply
  bit [128:0] sample_plan [longint];
  bit [3:0]   pin_plan [longint];
  bit [3:0]   arm_plan [longint];
  string      arm_note [longint];
  bit [49:0]  report_plan [longint];

  // what the monitor judges in every cycle
  bit        checking;
  bit [3:0]  arm_watch;
  bit        reports_strict;
  bit [1:0]  last_engine;
  bit [47:0] last_stamp;
  longint    reports_seen;
  longint    arm_judged;
  longint    arm_pulses;

  // round-robin pointer of the report unit as the rule gives it
  int        pointer;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    failed = 1'b1;
    $finish;
  endtask

  function automatic bit [31:0] rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // Idle samples draw from a generator of their own, so that the values of
  // a run do not move when the number of idle cycles changes.
  bit [63:0] idle_state;

  function automatic bit [127:0] idle_sample();
    for (int w = 0; w < 4; w++) begin
      idle_state = idle_state ^ (idle_state << 13);
      idle_state = idle_state ^ (idle_state >> 7);
      idle_state = idle_state ^ (idle_state << 17);
      idle_sample[32 * w +: 32] = idle_state[63:32];
    end
  endfunction

  // timestamp counter in a given cycle, from the release of rst_n
  function automatic bit [47:0] timestamp_at(longint at);
    return 48'(at - release_cycle - 2);
  endfunction

  // ==========================================================================
  // Monitor, once per cycle at the falling edge of clk
  // ==========================================================================

  // Outputs registered at edge n are judged here as the values of cycle n.
  // Inputs set here are seen at edge n + 1.
  task automatic monitor();
    bit [3:0] expected;

    if (checking) begin
      if ($isunknown({trig_strobe, trig_engine, trig_timestamp, arm_out}))
        fail("trig_strobe, trig_engine, trig_timestamp or arm_out unknown");

      if (trig_strobe) begin
        reports_seen++;
        if (reports_strict && !report_plan.exists(cycle))
          fail($sformatf("report of engine %0d with timestamp %0d, none expected", trig_engine, trig_timestamp));
        else if (reports_strict && report_plan[cycle] != {trig_engine, trig_timestamp})
          fail($sformatf("report of engine %0d with timestamp %0d, expected engine %0d with timestamp %0d",
                         trig_engine, trig_timestamp, report_plan[cycle][49:48], report_plan[cycle][47:0]));
        last_engine = trig_engine;
        last_stamp  = trig_timestamp;
      end else begin
        if (reports_strict && report_plan.exists(cycle))
          fail($sformatf("no report, expected engine %0d with timestamp %0d", report_plan[cycle][49:48],
                         report_plan[cycle][47:0]));
        if (trig_engine !== last_engine || trig_timestamp !== last_stamp)
          fail($sformatf("trig_engine %0d and trig_timestamp %0d changed without trig_strobe, last report engine %0d timestamp %0d",
                         trig_engine, trig_timestamp, last_engine, last_stamp));
      end
      report_plan.delete(cycle);

      expected = arm_plan.exists(cycle) ? arm_plan[cycle] : 4'h0;
      for (int k = 0; k < 4; k++)
        if (arm_watch[k]) begin
          arm_judged++;
          arm_pulses += arm_out[k];
        end
      for (int k = 0; k < 4; k++)
        if (arm_watch[k] && arm_out[k] !== expected[k]) begin
          if (arm_note.exists(4 * cycle + k))
            fail($sformatf("arm_out[%0d] is %b, expected %b: %s", k, arm_out[k], expected[k], arm_note[4 * cycle + k]));
          else
            fail($sformatf("arm_out[%0d] is %b, expected %b", k, arm_out[k], expected[k]));
        end
      arm_plan.delete(cycle);
      for (int k = 0; k < 4; k++)
        arm_note.delete(4 * cycle + k);
    end

    if (sample_plan.exists(cycle)) begin
      {samp_valid, samp_data} = sample_plan[cycle];
      sample_plan.delete(cycle);
    end else begin
      samp_valid = 1'b0;
      samp_data  = idle_sample();
    end
    if (pin_plan.exists(cycle)) begin
      arm_in = pin_plan[cycle];
      pin_plan.delete(cycle);
    end else
      arm_in = 4'h0;

    if (cycle >= watchdog_cycles)
      fail("watchdog: the run did not finish in time");
  endtask

  task automatic next_cycle(int count = 1);
    repeat (count)
      @(tick);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(tick);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // One access with bready and rready held high. A handshake or response is
  // taken at the next rising edge of axi_clk, which follows the odd cycles.
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data,
                        output bit [1:0] resp, output bit [31:0] rdata);
    longint started;
    started = cycle;
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = address;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hF;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = address;
    end

    forever begin
      @(tick);
      if (cycle % 2 == 1 && (write ? (s_axi_awready && s_axi_wready) : s_axi_arready))
        break;
      if (cycle - started > 64)
        fail($sformatf("no handshake for the access to 0x%04h", address));
    end
    @(tick);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr  = rand32();
    s_axi_araddr  = rand32();
    s_axi_wdata   = rand32();

    forever begin
      if (cycle % 2 == 1 && (write ? s_axi_bvalid : s_axi_rvalid))
        break;
      if (cycle - started > 64)
        fail($sformatf("no response to the access to 0x%04h", address));
      @(tick);
    end
    resp  = write ? s_axi_bresp : s_axi_rresp;
    rdata = write ? 32'h0 : s_axi_rdata;
    @(tick);
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [1:0]  resp;
    bit [31:0] unused;
    access(1'b1, address, data, resp, unused);
    if (resp != 2'd0)
      fail($sformatf("write to 0x%04h answered with response %0d", address, resp));
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit [1:0] resp;
    access(1'b0, address, '0, resp, data);
    if (resp != 2'd0)
      fail($sformatf("read of 0x%04h answered with response %0d", address, resp));
  endtask

  task automatic reg_check(bit [15:0] address, bit [31:0] expected, string what = "");
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected && what == "")
      fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", address, data, expected));
    else if (data !== expected)
      fail($sformatf("read of 0x%04h (%s) gave 0x%08h, expected 0x%08h", address, what, data, expected));
  endtask

  // ==========================================================================
  // Engine registers and their expected contents
  // ==========================================================================

  bit [31:0] branch_mirror [4][16][4];
  bit [5:0]  event_mirror [4][NUM_PAIRS];
  bit [39:0] limit_mirror [4][NUM_PAIRS];
  bit [39:0] low_mirror [4][NUM_PAIRS];
  bit [39:0] high_mirror [4][NUM_PAIRS];

  // counter and timer state as the rules give it
  bit [39:0] count_model [4][NUM_PAIRS];
  bit [39:0] time_model [4][NUM_PAIRS];
  bit        counter_running [4][NUM_PAIRS];
  bit        timer_running [4][NUM_PAIRS];
  bit        armed_model [4];
  int        level_model [4];

  function automatic bit [3:0] flags_of(int k, int p, bit [39:0] count, bit [39:0] time_value);
    bit reached, above, below;
    reached = count >= limit_mirror[k][p];
    above   = time_value > low_mirror[k][p];
    below   = time_value < high_mirror[k][p];
    return {above && below, below, above, reached};
  endfunction

  // Writes go through here so that the mirrors follow. Bits that the map
  // does not list are dropped, as the register drops them.
  task automatic engine_write(int k, int word, bit [31:0] data);
    reg_write(engine_address(k, word), data);
    if (word < 64) begin
      case (word % 4)
        COND:           branch_mirror[k][word / 4][COND] = data & 32'h17F;
        NEXT:           branch_mirror[k][word / 4][NEXT] = data & 32'h37;
        default:        branch_mirror[k][word / 4][word % 4] = data & ACTION_MASK;
      endcase
    end else if (word >= 'h100 && word < 'h100 + 16 * NUM_PAIRS) begin
      int p;
      p = (word - 'h100) / 16;
      case ((word - 'h100) % 16)
        EVENT:    event_mirror[k][p] = data[5:0];
        LIMIT_LO: limit_mirror[k][p][31:0] = data;
        LIMIT_HI: limit_mirror[k][p][39:32] = data[7:0];
        LOW_LO:   low_mirror[k][p][31:0] = data;
        LOW_HI:   low_mirror[k][p][39:32] = data[7:0];
        HIGH_LO:  high_mirror[k][p][31:0] = data;
        HIGH_HI:  high_mirror[k][p][39:32] = data[7:0];
        default: ;
      endcase
    end
  endtask

  function automatic bit [31:0] engine_expected(int k, int word);
    if (word < 64)
      return branch_mirror[k][word / 4][word % 4];
    if (word >= 'h100 && word < 'h100 + 16 * NUM_PAIRS) begin
      int p;
      p = (word - 'h100) / 16;
      case ((word - 'h100) % 16)
        EVENT:       return {26'h0, event_mirror[k][p]};
        LIMIT_LO:    return limit_mirror[k][p][31:0];
        LIMIT_HI:    return {24'h0, limit_mirror[k][p][39:32]};
        LOW_LO:      return low_mirror[k][p][31:0];
        LOW_HI:      return {24'h0, low_mirror[k][p][39:32]};
        HIGH_LO:     return high_mirror[k][p][31:0];
        HIGH_HI:     return {24'h0, high_mirror[k][p][39:32]};
        COUNT_LO:    return count_model[k][p][31:0];
        COUNT_HI:    return {24'h0, count_model[k][p][39:32]};
        TIME_LO:     return time_model[k][p][31:0];
        TIME_HI:     return {24'h0, time_model[k][p][39:32]};
        PAIR_STATUS: return {24'h0, flags_of(k, p, count_model[k][p], time_model[k][p]), 2'b00,
                             timer_running[k][p], counter_running[k][p]};
        default:     return 32'h0;
      endcase
    end
    if (word == ENGINE_STATUS)
      return {25'h0, 3'(level_model[k]), 3'h0, armed_model[k]};
    if (word == ENGINE_PARAM)
      return 32'(NUM_PAIRS);
    return 32'h0;
  endfunction

  function automatic string engine_word_name(int k, int word);
    if (word < 64)
      return $sformatf("engine %0d level %0d branch %0d word %0d", k, word / 8, (word / 4) % 2, word % 4);
    if (word >= 'h100 && word < 'h200)
      return $sformatf("engine %0d pair %0d word %0d", k, (word - 'h100) / 16, (word - 'h100) % 16);
    return $sformatf("engine %0d word 0x%03h", k, word);
  endfunction

  task automatic engine_check(int k, int word);
    reg_check(engine_address(k, word), engine_expected(k, word), engine_word_name(k, word));
  endtask

  task automatic set_branch(int k, int level, int r, int source, bit invert, int next_level,
                            bit trigger, bit pulse);
    engine_write(k, branch_word(level, r, COND), {23'h0, invert, 1'b0, 7'(source)});
    engine_write(k, branch_word(level, r, NEXT), {26'h0, pulse, trigger, 1'b0, 3'(next_level)});
  endtask

  task automatic set_actions(int k, int level, int r, bit [31:0] counter_code, bit [31:0] timer_code);
    engine_write(k, branch_word(level, r, COUNTER_ACTION), counter_code);
    engine_write(k, branch_word(level, r, TIMER_ACTION), timer_code);
  endtask

  // a 40-bit bound in two words, each written only when it changes
  task automatic set_bound(int k, int p, int word, bit [39:0] value);
    bit [39:0] now;
    case (word)
      LIMIT_LO: now = limit_mirror[k][p];
      LOW_LO:   now = low_mirror[k][p];
      default:  now = high_mirror[k][p];
    endcase
    if (now[31:0] != value[31:0])
      engine_write(k, pair_word(p, word), value[31:0]);
    if (now[39:32] != value[39:32])
      engine_write(k, pair_word(p, word + 1), (rand32() & 32'hFFFF_FF00) | 32'(value[39:32]));
  endtask

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================

  task automatic start_run(longint limit);
    watchdog_cycles = limit;
    wait_until(8);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    next_cycle(40);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle;
    next_cycle(2);
    checking       = 1'b1;
    arm_watch      = 4'hF;
    reports_strict = 1'b1;
    next_cycle(8);
  endtask

  task automatic finish_run();
    next_cycle(20);
    if (report_plan.size() != 0 || arm_plan.size() != 0 || sample_plan.size() != 0 || pin_plan.size() != 0)
      fail($sformatf("plans left at the end: %0d reports, %0d arm_out values, %0d samples, %0d pin values",
                     report_plan.size(), arm_plan.size(), sample_plan.size(), pin_plan.size()));
    if (!failed) begin
      $display("reports %0d, arm_out judged %0d times with %0d pulses, cycles %0d", reports_seen, arm_judged,
               arm_pulses, cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // arm_in pins seen high at edge seen
  function automatic void plan_pins(longint seen, bit [3:0] pins);
    if (pin_plan.exists(seen - 1))
      pin_plan[seen - 1] |= pins;
    else
      pin_plan[seen - 1] = pins;
  endfunction

  `include "trg_grade_tests.svh"

  // ==========================================================================
  // Run selection and clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ranges";
    random_state = 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + 64'(test_name[i]);
    idle_state   = 64'h9E37_79B9_7F4A_7C15;
    cycle           = 0;
    watchdog_cycles = 1000;
    release_cycle   = 0;
    failed          = 1'b0;
    checking        = 1'b0;
    arm_watch       = 4'h0;
    reports_strict  = 1'b0;
    last_engine     = 2'd0;
    last_stamp      = 48'd0;
    reports_seen    = 0;
    arm_judged      = 0;
    arm_pulses      = 0;
    pointer         = 0;
    rst_n           = 1'b1;
    axi_rst_n       = 1'b1;
    samp_valid      = 1'b0;
    samp_data       = '0;
    arm_in          = 4'h0;
    s_axi_awvalid   = 1'b0;
    s_axi_awaddr    = '0;
    s_axi_awprot    = '0;
    s_axi_wvalid    = 1'b0;
    s_axi_wdata     = '0;
    s_axi_wstrb     = 4'hF;
    s_axi_bready    = 1'b1;
    s_axi_arvalid   = 1'b0;
    s_axi_araddr    = '0;
    s_axi_arprot    = '0;
    s_axi_rready    = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 8'h00;
    for (int k = 0; k < 4; k++) begin
      armed_model[k] = 1'b0;
      level_model[k] = 0;
      for (int b = 0; b < 16; b++)
        for (int f = 0; f < 4; f++)
          branch_mirror[k][b][f] = '0;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        event_mirror[k][p]    = '0;
        limit_mirror[k][p]    = '0;
        low_mirror[k][p]      = '0;
        high_mirror[k][p]     = '0;
        count_model[k][p]     = '0;
        time_model[k][p]      = '0;
        counter_running[k][p] = 1'b0;
        timer_running[k][p]   = 1'b0;
      end
    end

    // axi_clk rises at every second rising edge of clk, on the even cycles
    clk     = 1'b0;
    axi_clk = 1'b0;
    fork
      begin
        case (test_name)
          "ranges":  test_ranges();
          "edges":   test_edges();
          "reports": test_reports();
          "reads":   test_reads();
          "limits":  test_limits();
          "actions": test_actions();
          default:   fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
      end
    join_none
    forever begin
      #(period_ns / 2.0);
      cycle   = cycle + 1;
      clk     = 1'b1;
      axi_clk = (cycle % 2 == 0);
      #(period_ns / 2.0);
      clk = 1'b0;
      monitor();
      -> tick;
    end
  end

endmodule
