// ============================================================================
// trg_tb_tests.svh: directed and random runs of the testbench
// ============================================================================

    // ========================================================================
    // Register map
    // ========================================================================

    localparam bit [15:0] REG_ID      = 16'h0000;
    localparam bit [15:0] REG_PARAM   = 16'h0004;
    localparam bit [15:0] REG_ARM     = 16'h0010;
    localparam bit [15:0] REG_DISARM  = 16'h0014;
    localparam bit [15:0] REG_STATUS  = 16'h0018;
    localparam bit [15:0] REG_TIME_LO = 16'h0040;
    localparam bit [15:0] REG_TIME_HI = 16'h0044;

    localparam int PAIR_EVENT    = 'h00;
    localparam int PAIR_LIMIT_LO = 'h04;
    localparam int PAIR_LIMIT_HI = 'h08;
    localparam int PAIR_LOW_LO   = 'h0C;
    localparam int PAIR_LOW_HI   = 'h10;
    localparam int PAIR_HIGH_LO  = 'h14;
    localparam int PAIR_HIGH_HI  = 'h18;
    localparam int PAIR_COUNT_LO = 'h20;
    localparam int PAIR_COUNT_HI = 'h24;
    localparam int PAIR_TIME_LO  = 'h28;
    localparam int PAIR_TIME_HI  = 'h2C;
    localparam int PAIR_STATUS   = 'h30;
    localparam int ENGINE_STATUS = 'hF00;
    localparam int ENGINE_PARAM  = 'hF04;

    localparam int SOURCE_ZERO = 126;
    localparam int SOURCE_ONE  = 127;
    localparam int REACHED     = 0;
    localparam int ABOVE       = 1;
    localparam int BELOW       = 2;
    localparam int WITHIN      = 3;
    localparam int START       = 1;
    localparam int STOP        = 2;
    localparam int RESET       = 3;

    function bit [15:0] arm_source_address(int k);
      return 16'h0020 + 16'(4 * k);
    endfunction

    function bit [15:0] range_address(int i, int index);
      return 16'h0100 + 16'(16 * i + 4 * index);
    endfunction

    function bit [15:0] edge_address(int i, bit fall, int w);
      return 16'h0200 + 16'(32 * i + (fall ? 16 : 0) + 4 * w);
    endfunction

    function bit [15:0] table_address(int m, int a);
      return 16'h4000 + 16'(2048 * m + 4 * a);
    endfunction

    function bit [15:0] engine_address(int k, int offset);
      return 16'h8000 + 16'(4096 * k + offset);
    endfunction

    function bit [15:0] branch_address(int k, int level, int r, int index);
      return engine_address(k, 16 * (2 * level + r) + 4 * index);
    endfunction

    function bit [15:0] pair_address(int k, int p, int offset);
      return engine_address(k, 'h400 + 64 * p + offset);
    endfunction

    function int flag_source(int p, int f);
      return 48 + 4 * p + f;
    endfunction

    function bit [127:0] sparse128();
      bit [127:0] value;
      value = rand128();
      value = value & rand128();
      return value;
    endfunction

    function bit [31:0] act(int p, int code);
      return 32'(code) << (2 * p);
    endfunction

    function bit [31:0] act_all(int code);
      bit [31:0] value;
      value = '0;
      for (int p = 0; p < NUM_PAIRS; p++)
        value |= act(p, code);
      return value;
    endfunction

    // ========================================================================
    // Waiting and expectations
    // ========================================================================

    task wait_until(longint target);
      while (cycle < target)
        next_cycle();
    endtask

    function int count_reports(int engine, longint from, longint to_cycle);
      int count;
      count = 0;
      foreach (reports[i])
        if (reports[i].at >= from && reports[i].at <= to_cycle && (engine < 0 || reports[i].engine == engine))
          count++;
      return count;
    endfunction

    task expect_report(int engine, longint at, string what);
      wait_until(at + 1);
      if (count_reports(engine, at, at) != 1)
        fail($sformatf("%s: no report of engine %0d in cycle %0d", what, engine, at));
    endtask

    task expect_quiet(longint from, longint to_cycle, string what);
      wait_until(to_cycle + 1);
      if (count_reports(-1, from, to_cycle) != 0)
        fail($sformatf("%s: report between cycles %0d and %0d", what, from, to_cycle));
    endtask

    function report_t report_at(longint at);
      report_t none;
      none.at     = -1;
      none.engine = -1;
      none.stamp  = '0;
      foreach (reports[i])
        if (reports[i].at == at)
          return reports[i];
      return none;
    endfunction

    function int count_arm_out(int k, longint from, longint to_cycle);
      int count;
      count = 0;
      foreach (arm_out_seen[k][i])
        if (arm_out_seen[k][i] >= from && arm_out_seen[k][i] <= to_cycle)
          count++;
      return count;
    endfunction

    task expect_arm_out(int k, longint at, string what);
      wait_until(at + 1);
      if (count_arm_out(k, at - 1, at + 1) != 1 || count_arm_out(k, at, at) != 1)
        fail($sformatf("%s: arm_out[%0d] not a single pulse in cycle %0d", what, k, at));
    endtask

    // Engines that trigger together: the report of engine k is due in cycle
    // due[k] and may wait up to three cycles behind the others, but it
    // carries the timestamp of cycle due[k].
    task expect_reports(longint from, longint due [4], string what);
      longint    earliest, latest;
      report_t   base;
      earliest = due[0];
      latest   = due[0];
      for (int k = 1; k < 4; k++) begin
        if (due[k] < earliest)
          earliest = due[k];
        if (due[k] > latest)
          latest = due[k];
      end
      wait_until(latest + 4);
      base = report_at(earliest);
      if (base.at < 0)
        fail($sformatf("%s: no report in cycle %0d", what, earliest));
      for (int k = 0; k < 4; k++) begin
        int found;
        found = 0;
        if (count_reports(k, from, due[k] - 1) != 0)
          fail($sformatf("%s: engine %0d reported before cycle %0d", what, k, due[k]));
        foreach (reports[i])
          if (reports[i].engine == k && reports[i].at >= due[k] && reports[i].at <= due[k] + 3) begin
            found++;
            if (reports[i].stamp != base.stamp + 48'(due[k] - earliest))
              fail($sformatf("%s: engine %0d reported timestamp %0d, expected %0d", what, k,
                             reports[i].stamp, base.stamp + 48'(due[k] - earliest)));
          end
        if (found != 1)
          fail($sformatf("%s: %0d reports of engine %0d in cycles %0d to %0d", what, found, k,
                         due[k], due[k] + 3));
      end
    endtask

    // pair count of every engine, from ENGINE_PARAM
    task read_pair_count(output int pairs);
      bit [31:0] data;
      pairs = 0;
      for (int k = 0; k < 4; k++) begin
        reg_read(engine_address(k, ENGINE_PARAM), data);
        if (k > 0 && int'(data[3:0]) != pairs)
          fail($sformatf("ENGINE_PARAM of engine %0d gives %0d pairs, engine 0 %0d", k, data[3:0], pairs));
        pairs = int'(data[3:0]);
      end
    endtask

    // reads that tell the open alternatives of the model apart
    task settle(int budget);
      bit [31:0] data;
      int        tries;
      tries = 0;
      while (!model.settled() && tries < budget) begin
        bit [15:0] telling;
        telling = model.telling_register();
        if (telling != 16'h0)
          reg_read(telling, data);
        else
          next_cycle(4);
        tries++;
      end
    endtask

    // a write whose execution cycle matters, issued only while the model
    // has few open alternatives, so that they cannot multiply
    task careful_write(bit [15:0] address, bit [31:0] data);
      if (model.candidates.size() > 2)
        settle(6);
      if (model.candidates.size() <= 2)
        reg_write(address, data);
    endtask

    task wait_settled();
      int waited;
      waited = 0;
      while (!model.settled()) begin
        next_cycle();
        waited++;
        if (waited > 400)
          fail($sformatf("the model kept %0d open alternatives, differing in %s",
                         model.candidates.size(), model.open_difference()));
      end
    endtask

    // pulse pins now; returns the edge at which they are seen high
    task pulse_pins(bit [3:0] pins, output longint seen);
      next_cycle();
      arm_in = pins;
      seen   = cycle + 1;
      next_cycle();
      arm_in = 4'h0;
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    task set_branch(int k, int level, int r, int source, bit invert, int next_level,
                              bit trigger, bit pulse, bit [31:0] counter_code = '0,
                              bit [31:0] timer_code = '0);
      reg_write(branch_address(k, level, r, 0), {23'h0, invert, 1'b0, 7'(source)});
      reg_write(branch_address(k, level, r, 1), {26'h0, pulse, trigger, 1'b0, 3'(next_level)});
      reg_write(branch_address(k, level, r, 2), counter_code);
      reg_write(branch_address(k, level, r, 3), timer_code);
    endtask

    task set_pair(int k, int p, int event_index, bit [39:0] limit, bit [39:0] low,
                            bit [39:0] high);
      reg_write(pair_address(k, p, PAIR_EVENT), 32'(event_index));
      reg_write(pair_address(k, p, PAIR_LIMIT_LO), limit[31:0]);
      reg_write(pair_address(k, p, PAIR_LIMIT_HI), {24'h0, limit[39:32]});
      reg_write(pair_address(k, p, PAIR_LOW_LO), low[31:0]);
      reg_write(pair_address(k, p, PAIR_LOW_HI), {24'h0, low[39:32]});
      reg_write(pair_address(k, p, PAIR_HIGH_LO), high[31:0]);
      reg_write(pair_address(k, p, PAIR_HIGH_HI), {24'h0, high[39:32]});
    endtask

    task clear_program(int k);
      for (int b = 0; b < 16; b++)
        reg_write(engine_address(k, 16 * b), SOURCE_ZERO);
    endtask

    task set_arm_sources(bit [7:0] s0, bit [7:0] s1, bit [7:0] s2, bit [7:0] s3);
      reg_write(arm_source_address(0), {24'h0, s0});
      reg_write(arm_source_address(1), {24'h0, s1});
      reg_write(arm_source_address(2), {24'h0, s2});
      reg_write(arm_source_address(3), {24'h0, s3});
    endtask

    task set_range(int i, int group, bit [31:0] low, bit [31:0] high);
      reg_write(range_address(i, 0), 32'(group));
      reg_write(range_address(i, 1), low);
      reg_write(range_address(i, 2), high);
    endtask

    task set_edge(int i, bit [127:0] rise, bit [127:0] fall);
      for (int w = 0; w < 4; w++) begin
        reg_write(edge_address(i, 1'b0, w), rise[32 * w +: 32]);
        reg_write(edge_address(i, 1'b1, w), fall[32 * w +: 32]);
      end
    endtask

    task disarm_all();
      reg_write(REG_DISARM, 32'hF);
      next_cycle(8);
      settle(8);
    endtask

    // ========================================================================
    // Word patterns
    // ========================================================================

    // Pattern p cares about the bits of pattern_mask in each slice. A zero
    // mask is a slice that does not care.
    bit [7:0] pattern_mask  [32][16];
    bit [7:0] pattern_value [32][16];
    bit [7:0] alphabet[$];

    function void clear_patterns();
      for (int p = 0; p < 32; p++)
        for (int s = 0; s < 16; s++) begin
          pattern_mask[p][s]  = '0;
          pattern_value[p][s] = '0;
        end
    endfunction

    function bit [31:0] table_word(int m, int a);
      bit [31:0] word;
      bit [7:0]  index;
      int        s;
      s     = 2 * m + (a >= 256 ? 1 : 0);
      index = 8'(a);
      word  = '0;
      for (int p = 0; p < 32; p++)
        word[p] = (index & pattern_mask[p][s]) == (pattern_value[p][s] & pattern_mask[p][s]);
      return word;
    endfunction

    function bit pattern_matches(int p, bit [127:0] data);
      for (int s = 0; s < 16; s++)
        if ((data[8 * s +: 8] & pattern_mask[p][s]) != (pattern_value[p][s] & pattern_mask[p][s]))
          return 1'b0;
      return 1'b1;
    endfunction

    task program_tables();
      bit jitter;
      jitter     = axi_jitter;
      axi_jitter = 1'b0;
      for (int m = 0; m < 8; m++)
        for (int a = 0; a < 512; a++)
          reg_write(table_address(m, a), table_word(m, a));
      axi_jitter = jitter;
    endtask

    // only the words that samples drawn from the alphabet can address
    task program_alphabet();
      for (int s = 0; s < 16; s++)
        foreach (alphabet[i])
          reg_write(table_address(s / 2, (s % 2) * 256 + int'(alphabet[i])),
                    table_word(s / 2, (s % 2) * 256 + int'(alphabet[i])));
    endtask

    function bit [127:0] alphabet_sample();
      bit [127:0] value;
      for (int s = 0; s < 16; s++)
        value[8 * s +: 8] = alphabet[rand_range(0, alphabet.size() - 1)];
      return value;
    endfunction

    // ========================================================================
    // Run start and end
    // ========================================================================

    // Clock cycles with both resets released before the first one falls:
    // four axi_clk edges, twice what a two-stage synchronizer needs
    localparam int SETTLE_CYCLES = 8;

    task start_run(longint limit);
      watchdog_cycles = limit;
      if (start_kind != "") begin
        power_up();
        return;
      end
      wait_until(SETTLE_CYCLES);
      assert_resets(1'b1, 1'b1);
      next_cycle(4);
      checking = 1'b1;
      next_cycle(16);
      release_resets();
      next_cycle(4);
    endtask

    // ------------------------------------------------------------------------
    // Power-up from a random start
    // ------------------------------------------------------------------------

    // Each reset is held for exactly its minimum length: rst_n for 16 rising
    // edges of clk and axi_rst_n for 16 of axi_clk. Outputs are judged from
    // the second edge after the fall, once the asynchronous resets have acted.
    task power_up();
      bit [31:0] data, value;
      longint    asserted;

      if (start_kind != "subsystem" && start_kind != "port" && start_kind != "both")
        fail($sformatf("unknown start %s", start_kind));
      structured    = 1'b1;
      sample_mode   = SAMPLES_RANDOM;
      valid_percent = 90;
      wait_until(SETTLE_CYCLES);
      assert_resets(start_kind != "port", start_kind != "subsystem");
      asserted = cycle;
      next_cycle(2);
      checking = 1'b1;

      // axi_rst_n alone: only the register port is defined afterwards
      if (start_kind == "port") begin
        release_at(asserted, 1'b0, 1'b1);
        value     = rand32();
        first_access_after_release(1'b1, range_address(5, 1), value, data);
        reg_check(range_address(5, 1), value);
        reg_check(REG_ID, 32'h5452_4701);
        next_cycle(rand_range(0, 3));
        assert_resets(1'b1, 1'b0);
        asserted = cycle;
        release_at(asserted, 1'b1, 1'b0);
      end else
        release_at(asserted, 1'b1, start_kind == "both");
      power_up_checks();

      structured    = 1'b0;
      sample_mode   = SAMPLES_IDLE;
      valid_percent = 100;
      next_cycle(10);
    endtask

    // The first access is a write in the first axi_clk cycle after the
    // reset. Engine 0 is then armed as early as three writes allow, on
    // range 0, which after reset matches a zero channel group 0, and must
    // trigger on the samples that follow the reset.
    task power_up_checks();
      bit [31:0] data;
      longint    marker;

      first_access_after_release(1'b1, branch_address(0, 0, 0, 0), 32'd32, data);
      reg_write(branch_address(0, 0, 0, 1), 32'h10);
      reg_write(branch_address(0, 0, 1, 0), SOURCE_ZERO);
      reg_write(REG_ARM, 32'h1);
      marker = cycle;
      wait_until(marker + 60);
      if (count_reports(0, marker, cycle) == 0)
        fail("no trigger of engine 0 on the samples after the reset");
      reg_check(branch_address(0, 0, 0, 0), 32'd32);

      // every configuration register reads 0
      reg_check(REG_STATUS, 32'h0);
      reg_check(REG_TIME_HI, 32'h0);
      for (int k = 0; k < 4; k++)
        reg_check(arm_source_address(k), 32'h0);
      for (int i = 0; i < 8; i++)
        for (int index = 0; index < 3; index++)
          reg_check(range_address(i, index), 32'h0);
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 4; w++) begin
          reg_check(edge_address(i, 1'b0, w), 32'h0);
          reg_check(edge_address(i, 1'b1, w), 32'h0);
        end
      for (int k = 1; k < 4; k++) begin
        reg_check(engine_address(k, ENGINE_STATUS), 32'h0);
        for (int index = 0; index < 4; index++) begin
          reg_check(branch_address(k, 0, 0, index), 32'h0);
          reg_check(branch_address(k, 7, 1, index), 32'h0);
        end
        for (int p = 0; p < NUM_PAIRS; p += NUM_PAIRS - 1) begin
          for (int offset = PAIR_EVENT; offset <= PAIR_HIGH_HI; offset += 4)
            reg_check(pair_address(k, p, offset), 32'h0);
          for (int offset = PAIR_COUNT_LO; offset <= PAIR_STATUS; offset += 4)
            reg_read(pair_address(k, p, offset), data);
        end
      end
    endtask

    task finish_run();
      sample_mode = SAMPLES_IDLE;
      arm_in      = 4'h0;
      next_cycle(30);
      settle(40);
      wait_settled();
      $display("register accesses %0d, slowest response %0d axi_clk cycles", axi_accesses, response_worst);
      pass();
    endtask

    // ========================================================================
    // workload: sustained evaluation, throughput and latency figures
    // ========================================================================

    task test_workload();
      longint     seen, first_edge, last_edge, valid_count;
      bit [31:0]  low_word, high_word;
      bit [39:0]  counted [4];
      longint     marker, latency, worst;
      longint     start_ns, end_ns;
      int         target;
      bit [127:0] value;

      start_run(150000);

      // patterns that random data hits often
      clear_patterns();
      for (int p = 1; p < 32; p++) begin
        int slices;
        slices = 1 + p % 3;
        for (int i = 0; i < slices; i++) begin
          int s;
          s = (p * 5 + i * 7) % 16;
          pattern_mask[p][s]  = 8'(1 << (p % 8)) | 8'(1 << ((p + i) % 8));
          pattern_value[p][s] = 8'(rand32());
        end
      end
      program_tables();

      set_range(0, 0, 32'h0000_0000, 32'hFFFF_FFFF);
      for (int i = 1; i < 8; i++) begin
        low_word  = rand32();
        high_word = low_word + 32'h4000_0000;
        if (high_word < low_word)
          high_word = 32'hFFFF_FFFF;
        set_range(i, i % 4, low_word, high_word);
      end
      for (int i = 0; i < 4; i++)
        begin
          bit [127:0] rise, fall;
          rise = sparse128();
          fall = sparse128();
          set_edge(i, rise, fall);
        end

      // every engine counts every sample on pair 0 and keeps its levels moving
      for (int k = 0; k < 4; k++) begin
        clear_program(k);
        set_pair(k, 0, 32, 40'hFF_FFFF_FFFF, 40'd0, 40'd0);
        for (int p = 1; p < NUM_PAIRS; p++)
          set_pair(k, p, (7 * p + k) % 48, 40'(20 + p * 3), 40'(5 + p), 40'(40 + p * 2));
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, act_all(START), act_all(START));
        set_branch(k, 1, 0, k + 1, 1'b0, 2, 1'b0, 1'b0, act(2 + k, RESET), act(3, RESET));
        set_branch(k, 1, 1, flag_source(0, REACHED), 1'b0, 7, 1'b1, 1'b0);
        set_branch(k, 2, 0, 33 + k, 1'b0, 3, 1'b0, 1'b0, act(4, STOP), act(5, RESET));
        set_branch(k, 2, 1, 40 + k, 1'b1, 1, 1'b0, 1'b0, act(4, START), '0);
        set_branch(k, 3, 0, flag_source(1, ABOVE), 1'b0, 1, 1'b0, 1'b0, act(1, RESET), act(1, RESET));
        set_branch(k, 3, 1, 8 + k, 1'b0, 1, 1'b0, 1'b0);
      end
      set_arm_sources(8'h01, 8'h01, 8'h01, 8'h01);

      // full load
      sample_mode   = SAMPLES_RANDOM;
      valid_percent = 100;
      structured    = 1'b0;
      next_cycle(10);
      pulse_pins(4'h1, seen);
      first_edge = seen + 2;
      start_ns   = longint'($realtime);
      valid_count = 0;
      wait_until(first_edge - 1);
      repeat (3000) begin
        next_cycle();
        if (samp_valid === 1'b1)
          valid_count++;
      end
      last_edge   = cycle;
      end_ns      = longint'($realtime);
      sample_mode = SAMPLES_IDLE;
      next_cycle(20);
      reg_read(REG_STATUS, low_word);
      if (low_word[3:0] != 4'hF)
        fail("an engine left the workload early");
      reg_write(REG_DISARM, 32'hF);
      next_cycle(10);
      settle(8);

      // every sample was evaluated by every engine
      for (int k = 0; k < 4; k++) begin
        reg_read(pair_address(k, 0, PAIR_COUNT_LO), low_word);
        reg_read(pair_address(k, 0, PAIR_COUNT_HI), high_word);
        counted[k] = {high_word[7:0], low_word};
        if (counted[k] != 40'(valid_count))
          fail($sformatf("engine %0d counted %0d samples of %0d", k, counted[k], valid_count));
      end
      $display("FIGURE throughput_msps %.1f",
               real'(valid_count) / (real'(last_edge - first_edge + 1) * period_ns / 1000.0));
      $display("FIGURE workload_start_ns %0d", start_ns);
      $display("FIGURE workload_end_ns %0d", end_ns);

      // latency without contention: event, counter limit, timer bound
      worst  = 0;
      target = 9;
      for (int k = 0; k < 4; k++)
        clear_program(k);
      set_arm_sources(8'h01, 8'h02, 8'h04, 8'h00);
      set_branch(0, 0, 0, target, 1'b0, 0, 1'b1, 1'b0);
      set_pair(1, 1, target, 40'd3, 40'd0, 40'd0);
      set_branch(1, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, act(1, START));
      set_branch(1, 1, 0, flag_source(1, REACHED), 1'b0, 0, 1'b1, 1'b0);
      set_pair(2, 2, 0, 40'd0, 40'd0, 40'd5);
      set_branch(2, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, '0, act(2, START));
      set_branch(2, 1, 0, flag_source(2, BELOW), 1'b1, 2, 1'b0, 1'b0);
      set_branch(2, 2, 0, flag_source(2, BELOW), 1'b0, 0, 1'b1, 1'b0);
      set_branch(2, 2, 1, target, 1'b0, 2, 1'b0, 1'b0, '0, act(2, RESET));

      for (int k = 0; k < 3; k++) begin
        sample_mode = SAMPLES_HOLD;
        hold_valid  = 1'b1;
        do
          hold_data = rand128();
        while (pattern_matches(target, hold_data));
        pulse_pins(4'(1 << k), seen);
        next_cycle(20);
        repeat (k == 1 ? 3 : 1) begin
          do
            value = rand128();
          while (!pattern_matches(target, value));
          next_cycle(4);
          marker = cycle;
          push_sample(1'b1, value);
        end
        next_cycle(12);
        if (count_reports(k, marker, cycle) != 1)
          fail($sformatf("latency case %0d gave no report", k));
        foreach (reports[i])
          if (reports[i].at > marker && reports[i].engine == k)
            latency = reports[i].at - marker;
        begin
          string kind;
          kind = "event";
          if (k == 1)
            kind = "counter-limit";
          else if (k == 2)
            kind = "timer-bound";
          $display("latency of the %s trigger: %0d cycles", kind, latency);
        end
        if (latency != (k == 0 ? 7 : 8))
          fail($sformatf("latency %0d against %0d of the specification", latency, k == 0 ? 7 : 8));
        if (latency > worst)
          worst = latency;
      end
      $display("FIGURE latency_cycles %0d", worst);
    endtask

    // ========================================================================
    // idle: engines disarmed, register port busy
    // ========================================================================

    task test_idle();
      bit [31:0] data;
      longint    start_ns;

      start_run(60000);
      sample_mode   = SAMPLES_RANDOM;
      valid_percent = 100;
      next_cycle(10);
      start_ns = longint'($realtime);
      $display("FIGURE idle_start_ns %0d", start_ns);
      for (int i = 0; i < 500; i++) begin
        int choice, k, p;
        choice = rand_range(0, 9);
        k      = rand_range(0, 3);
        p      = rand_range(0, NUM_PAIRS - 1);
        case (choice)
          0: begin
               int i, r;
               i = rand_range(0, 7);
               r = rand_range(0, 2);
               reg_write(range_address(i, r), rand32());
             end
          1: begin
               int i, w;
               bit fall;
               i    = rand_range(0, 3);
               fall = chance(50);
               w    = rand_range(0, 3);
               reg_write(edge_address(i, fall, w), rand32());
             end
          2: begin
               int level, r, index;
               level = rand_range(0, 7);
               r     = rand_range(0, 1);
               index = rand_range(0, 3);
               reg_write(branch_address(k, level, r, index), rand32());
             end
          3: begin
               int offset;
               offset = 4 * rand_range(0, 6);
               reg_write(pair_address(k, p, offset), rand32());
             end
          4: begin
               int m, a;
               m = rand_range(0, 7);
               a = rand_range(0, 511);
               if (chance(50))
                 reg_write(arm_source_address(k), rand32());
               else
                 reg_write(table_address(m, a), rand32());
             end
          5: begin
               int offset;
               offset = 4 * rand_range(0, 12);
               reg_read(pair_address(k, p, offset), data);
             end
          6: reg_read(REG_TIME_LO, data);
          7: reg_read(REG_STATUS, data);
          8: begin
               int i, r, m, a;
               i = rand_range(0, 7);
               r = rand_range(0, 3);
               m = rand_range(0, 7);
               a = rand_range(0, 511);
               if (chance(50))
                 reg_read(range_address(i, r), data);
               else
                 read_table_word(m, a);
             end
          default: reg_read(engine_address(k, ENGINE_STATUS), data);
        endcase
      end
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
    endtask

    // ========================================================================
    // tables: every table word and recognizer register, refusal while armed
    // ========================================================================

    task test_tables();
      bit [31:0] data, previous;
      bit [1:0]  resp;
      longint    seen;
      bit [15:0] unused [$];

      start_run(300000);

      // every word with its own value
      axi_jitter = 1'b0;
      for (int m = 0; m < 8; m++)
        for (int a = 0; a < 512; a++)
          reg_write(table_address(m, a), {5'(m), 9'(a), 18'(rand32())});
      for (int i = 0; i < 64; i++) begin
        int m, a, lanes;
        m     = rand_range(0, 7);
        a     = rand_range(0, 511);
        lanes = rand_range(1, 14);
        reg_write(table_address(m, a), rand32(), 4'(lanes));
      end

      // recognizers, arm sources and every engine register
      for (int i = 0; i < 8; i++)
        for (int r = 0; r < 3; r++)
          reg_write(range_address(i, r), rand32());
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 4; w++) begin
          reg_write(edge_address(i, 1'b0, w), rand32());
          reg_write(edge_address(i, 1'b1, w), rand32());
        end
      for (int k = 0; k < 4; k++)
        reg_write(arm_source_address(k), rand32());
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 16; b++)
          for (int r = 0; r < 4; r++)
            reg_write(engine_address(k, 16 * b + 4 * r), rand32());
        for (int p = 0; p < NUM_PAIRS; p++)
          for (int r = 0; r < 7; r++)
            reg_write(pair_address(k, p, 4 * r), rand32());
      end
      axi_jitter = 1'b1;

      // read everything back
      for (int m = 0; m < 8; m++)
        for (int a = 0; a < 512; a++)
          reg_read(table_address(m, a), data);
      for (int i = 0; i < 8; i++)
        for (int r = 0; r < 4; r++)
          reg_read(range_address(i, r), data);
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 4; w++) begin
          reg_read(edge_address(i, 1'b0, w), data);
          reg_read(edge_address(i, 1'b1, w), data);
        end
      for (int a = 0; a < 'h100; a += 4)
        reg_read(16'(a), data);
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 16; b++)
          for (int r = 0; r < 4; r++)
            reg_read(engine_address(k, 16 * b + 4 * r), data);
        for (int p = 0; p < 16; p++)
          for (int r = 0; r < 16; r++)
            reg_read(pair_address(k, p, 4 * r), data);
        reg_read(engine_address(k, ENGINE_STATUS), data);
        reg_read(engine_address(k, ENGINE_PARAM), data);
      end
      reg_check(REG_ID, 32'h5452_4701);
      reg_check(REG_PARAM, 32'h40 | 32'(NUM_PAIRS));

      // holes, read-only registers, byte lanes and address bits [1:0]
      unused = '{16'h0008, 16'h000C, 16'h001C, 16'h0030, 16'h0048, 16'h00FC, 16'h010C, 16'h017C,
                 16'h0180, 16'h01FC, 16'h0280, 16'h1000, 16'h3FFC, 16'h8100, 16'h83FC, 16'h8800,
                 16'h8EFC, 16'h8F08, 16'hBFFC, 16'hC000, 16'hFFFC,
                 16'h801C + 16'h400, 16'h8034 + 16'h400, 16'h8000 + 16'h400 + 16'(64 * NUM_PAIRS)};
      foreach (unused[i]) begin
        reg_write(unused[i], rand32());
        reg_check(unused[i], 32'h0);
      end
      foreach (unused[i])
        reg_check(unused[i], 32'h0);
      reg_write(REG_ID, 32'h0);
      reg_write(REG_PARAM, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'hFF);
      reg_write(REG_TIME_HI, 32'hFFFF);
      reg_write(pair_address(1, 2, PAIR_COUNT_LO), 32'h1234);
      reg_write(pair_address(1, 2, PAIR_STATUS), 32'hFF);
      reg_write(engine_address(2, ENGINE_STATUS), 32'h71);
      reg_write(engine_address(2, ENGINE_PARAM), 32'h3);
      reg_check(REG_ID, 32'h5452_4701);
      reg_read(pair_address(1, 2, PAIR_COUNT_LO), data);
      reg_read(engine_address(2, ENGINE_STATUS), data);
      reg_write(range_address(3, 1), 32'hA5A5_1234, 4'b0001);
      reg_check(range_address(3, 1), 32'hA5A5_1234);
      reg_write(range_address(4, 2) + 16'h3, 32'h1357_9BDF);
      reg_check(range_address(4, 2) + 16'h1, 32'h1357_9BDF);
      reg_write(table_address(3, 77) + 16'h2, 32'hCAFE_F00D);
      reg_check(table_address(3, 77) + 16'h1, 32'hCAFE_F00D);
      reg_write(table_address(5, 300), 32'h1111_1111);
      reg_write(table_address(5, 300), 32'h2222_2222, 4'b0101);
      reg_check(table_address(5, 300), 32'h1122_1122);

      // a write and a read presented together: the write goes first
      for (int i = 0; i < 4; i++)
        write_then_read(range_address(i, 1 + i % 2), rand32());
      write_then_read(table_address(2, 99), rand32());
      write_then_read(pair_address(1, 3, PAIR_HIGH_LO), rand32());

      // the same words in reverse order, so that a write landing in a word
      // written earlier in the first sweep is also seen
      config_sweep_reverse();

      // a table access while one engine is armed is refused
      set_arm_sources(8'h01, 8'h02, 8'h04, 8'h08);
      for (int k = 0; k < 4; k++) begin
        int m, a;
        m = rand_range(0, 7);
        a = rand_range(0, 511);
        clear_program(k);
        reg_read(table_address(m, a), previous);
        pulse_pins(4'(1 << k), seen);
        next_cycle(6);
        reg_resp(1'b0, table_address(m, a), '0, resp, data);
        if (resp != SLVERR || data != 32'h0)
          fail($sformatf("table read with engine %0d armed: resp %0d data 0x%08h", k, resp, data));
        reg_resp(1'b1, table_address(m, a), ~previous, resp, data);
        if (resp != SLVERR)
          fail($sformatf("table write with engine %0d armed: resp %0d", k, resp));
        reg_resp(1'b1, range_address(k, 1), rand32(), resp, data);
        if (resp != OKAY)
          fail("range write refused while an engine is armed");
        reg_resp(1'b1, edge_address(k, 1'b1, 2), rand32(), resp, data);
        if (resp != OKAY)
          fail("edge write refused while an engine is armed");
        reg_resp(1'b1, pair_address((k + 1) % 4, 1, PAIR_LIMIT_LO), rand32(), resp, data);
        if (resp != OKAY)
          fail("engine write refused while an engine is armed");
        reg_write(REG_DISARM, 32'(1 << k));
        next_cycle(8);
        reg_check(REG_STATUS, 32'h0, 32'hF);
        reg_check(table_address(m, a), previous);
        reg_write(table_address(m, a), ~previous);
        reg_check(table_address(m, a), ~previous);
      end

      // refused while a software arm request is on its way
      for (int k = 0; k < 4; k++) begin
        reg_write(REG_ARM, 32'(1 << k));
        reg_resp(1'b0, table_address(k, 5), '0, resp, data);
        if (resp != SLVERR)
          fail("table read accepted right after an ARM write");
        reg_write(REG_DISARM, 32'(1 << k));
        next_cycle(8);
      end
    endtask

    // ========================================================================
    // Configuration words written one by one in reverse order
    // ========================================================================

    bit [15:0] config_words [$];

    function void list_config_words();
      config_words.delete();
      for (int i = 0; i < 8; i++)
        for (int r = 0; r < 3; r++)
          config_words.push_back(range_address(i, r));
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 4; w++) begin
          config_words.push_back(edge_address(i, 1'b0, w));
          config_words.push_back(edge_address(i, 1'b1, w));
        end
      for (int k = 0; k < 4; k++)
        config_words.push_back(arm_source_address(k));
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 16; b++)
          for (int r = 0; r < 4; r++)
            config_words.push_back(engine_address(k, 16 * b + 4 * r));
        for (int p = 0; p < NUM_PAIRS; p++)
          for (int r = 0; r < 7; r++)
            config_words.push_back(pair_address(k, p, 4 * r));
      end
    endfunction

    task config_sweep_reverse();
      bit [31:0] data;
      bit        jitter;
      list_config_words();
      jitter     = axi_jitter;
      axi_jitter = 1'b0;
      for (int i = config_words.size() - 1; i >= 0; i--)
        reg_write(config_words[i], rand32());
      foreach (config_words[i])
        reg_read(config_words[i], data);
      axi_jitter = jitter;
    endtask

    // A word that no write has defined reads as unknown in a four-state
    // simulator, so it is written before it is read.
    task read_table_word(int m, int a);
      bit [31:0] data;
      if (!model.tables.known[m][a])
        reg_write(table_address(m, a), rand32());
      if (model.tables.known[m][a])
        reg_read(table_address(m, a), data);
    endtask

    // both requests raised in one cycle on one address
    task write_then_read(bit [15:0] address, bit [31:0] value);
      int waited;
      bit write_seen;
      axi_tick();
      got_write_handshake = 1'b0;
      got_read_handshake  = 1'b0;
      got_response        = 1'b0;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = address;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = value;
      s_axi_wstrb   = 4'hF;
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = address;
      s_axi_bready  = 1'b1;
      s_axi_rready  = 1'b1;
      write_seen    = 1'b0;
      waited        = 0;
      while (!got_read_handshake) begin
        axi_tick();
        if (got_write_handshake && !write_seen) begin
          write_seen    = 1'b1;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
        end
        if (got_read_handshake && !write_seen)
          fail("read taken before a write that was waiting in the same cycle");
        waited++;
        if (waited > 64)
          fail("write and read presented together were not both taken");
      end
      s_axi_arvalid = 1'b0;
      got_response  = 1'b0;
      while (!got_response)
        axi_tick();
      axi_idle_bus();
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (got_data != value)
        fail($sformatf("read presented with a write returned 0x%08h, not the written 0x%08h",
                       got_data, value));
    endtask

    // ========================================================================
    // rearm: inverted sample conditions, stale samples after a gap
    // ========================================================================

    function bit [127:0] rearm_base();
      bit [127:0] value;
      value = alphabet_sample();
      value[7:0]   = 8'h00;
      value[15:8]  = 8'h00;
      value[63:32] = 32'h0000_0000;
      value[103:96] = 8'h00;
      return value;
    endfunction

    task test_rearm();
      longint     seen, marker;
      bit [127:0] value;

      start_run(60000);
      clear_patterns();
      pattern_mask[5][0]  = 8'hFF;
      pattern_value[5][0] = 8'h5A;
      pattern_mask[7][1]  = 8'hFF;
      pattern_value[7][1] = 8'hC3;
      alphabet = '{8'h00, 8'h5A, 8'hC3, 8'h10};
      program_alphabet();
      set_range(2, 1, 32'h1234_5678, 32'h1234_5678);
      set_edge(1, 128'(1) << 100, '0);
      set_arm_sources(8'h01, 8'h02, 8'h04, 8'h00);
      for (int k = 0; k < 4; k++)
        clear_program(k);

      // R1: NOT word 5 gives no trigger without an eligible sample
      set_branch(0, 0, 0, 5, 1'b1, 0, 1'b1, 1'b0);
      sample_mode = SAMPLES_IDLE;
      pulse_pins(4'h1, seen);
      expect_quiet(seen, seen + 40, "NOT word 5 with samp_valid low");
      sample_mode = SAMPLES_HOLD;
      hold_valid  = 1'b1;
      hold_data   = rearm_base();
      hold_data[7:0] = 8'h5A;
      next_cycle(12);
      hold_valid = 1'b0;
      next_cycle(8);
      expect_quiet(seen, cycle + 8, "NOT word 5 on matching samples and a gap");
      next_cycle();
      marker = cycle;
      push_sample(1'b1, rearm_base());
      expect_report(0, marker + 7, "NOT word 5 on a missing pattern");

      // the first eligible sample is the one captured at R+2
      hold_valid     = 1'b1;
      hold_data      = rearm_base();
      next_cycle(6);
      value          = rearm_base();
      value[7:0]     = 8'h5A;
      next_cycle();
      arm_in = 4'h1;
      seen   = cycle + 1;
      push_sample(1'b1, rearm_base());
      push_sample(1'b1, rearm_base());
      repeat (20)
        push_sample(1'b1, value);
      next_cycle();
      arm_in    = 4'h0;
      hold_data = value;
      expect_quiet(seen, seen + 30, "NOT word 5 on samples older than R+2");
      next_cycle();
      marker = cycle;
      push_sample(1'b1, rearm_base());
      expect_report(0, marker + 7, "NOT word 5 after the old samples");

      // NOT range 2 behaves the same way
      set_branch(0, 0, 0, 34, 1'b1, 0, 1'b1, 1'b0);
      value           = rearm_base();
      value[63:32]    = 32'h1234_5678;
      hold_valid      = 1'b0;
      hold_data       = rearm_base();
      pulse_pins(4'h1, seen);
      next_cycle(10);
      hold_valid = 1'b1;
      hold_data  = value;
      next_cycle(10);
      hold_valid = 1'b0;
      next_cycle(4);
      expect_quiet(seen, cycle + 8, "NOT range 2 without a missing value");
      hold_valid = 1'b1;
      next_cycle();
      marker = cycle;
      push_sample(1'b1, rearm_base());
      expect_report(0, marker + 7, "NOT range 2");

      // NOT edge 1: edge events count from the sample captured at R+3
      set_branch(0, 0, 0, 41, 1'b1, 0, 1'b1, 1'b0);
      hold_valid = 1'b1;
      hold_data  = rearm_base();
      next_cycle(4);
      pulse_pins(4'h1, seen);
      expect_report(0, seen + 9, "NOT edge 1 on the first eligible edge sample");
      value       = rearm_base();
      value[100]  = 1'b1;
      next_cycle(4);
      next_cycle();
      arm_in = 4'h1;
      seen   = cycle + 1;
      push_sample(1'b1, rearm_base());
      push_sample(1'b1, rearm_base());
      push_sample(1'b1, rearm_base());
      push_sample(1'b1, value);
      hold_data = value;
      next_cycle();
      arm_in = 4'h0;
      expect_report(0, seen + 10, "NOT edge 1 after an edge at R+3");

      // DR3: a trigger, a long gap with the pattern on the bus, then re-arm
      set_branch(1, 0, 0, 7, 1'b0, 0, 1'b1, 1'b0);
      value       = rearm_base();
      value[15:8] = 8'hC3;
      hold_valid  = 1'b1;
      hold_data   = rearm_base();
      pulse_pins(4'h2, seen);
      next_cycle(8);
      marker = cycle;
      push_sample(1'b1, value);
      expect_report(1, marker + 7, "word 7 previous the gap");
      hold_data = value;
      next_cycle(200);
      next_cycle();
      arm_in = 4'h2;
      seen   = cycle + 1;
      push_sample(1'b1, value);
      push_sample(1'b1, value);
      hold_data = rearm_base();
      next_cycle();
      arm_in = 4'h0;
      expect_quiet(seen, seen + 40, "word 7 from samples held across the gap");
      marker = cycle;
      push_sample(1'b1, value);
      expect_report(1, marker + 7, "word 7 on the first new match");

      // DR3 for an edge recognizer on a level that stays high across the gap
      set_branch(2, 0, 0, 41, 1'b0, 0, 1'b1, 1'b0);
      value      = rearm_base();
      value[100] = 1'b1;
      hold_valid = 1'b1;
      hold_data  = rearm_base();
      pulse_pins(4'h4, seen);
      next_cycle(8);
      marker = cycle;
      push_sample(1'b1, value);
      expect_report(2, marker + 7, "edge 1 previous the gap");
      next_cycle(4);
      hold_data = value;
      next_cycle(200);
      pulse_pins(4'h4, seen);
      expect_quiet(seen, seen + 40, "edge 1 on a level steady across the gap");
      push_sample(1'b1, rearm_base());
      push_sample(1'b0, value);
      push_sample(1'b1, value);
      push_sample(1'b1, rearm_base());
      marker = cycle + 4;
      push_sample(1'b1, value);
      expect_report(2, marker + 7, "edge 1 after an invalid sample");
      if (count_reports(2, seen, marker + 6) != 0)
        fail("edge 1 fired across an invalid sample");

      next_cycle(10);
      disarm_all();
      first_decisions_per_branch();
    endtask

    // ========================================================================
    // First decisions on every branch of every engine
    // ========================================================================

    // Each branch in turn holds the only live condition, reached from level
    // 0 at the first decision. A word or range event fires on the sample
    // captured at R+2 and an edge event on the one captured at R+3. Sources
    // that are not sample events fire at the first decision that reaches
    // the branch: a constant or a flag at A on level 0 and at A+1 elsewhere,
    // and arm_in[0], high at the edge that arms the engine, at A+1.
    task first_decisions_per_branch();
      longint     seen;
      longint     first [4];
      bit [127:0] value, toggled;
      bit         jitter;
      int         pairs;
      jitter     = axi_jitter;
      axi_jitter = 1'b0;
      read_pair_count(pairs);
      set_arm_sources(8'h01, 8'h01, 8'h01, 8'h01);
      for (int e = 0; e < 4; e++)
        set_edge(e, 128'(1) << 100, 128'(1) << 100);
      value         = rearm_base();
      value[7:0]    = 8'h5A;
      value[63:32]  = 32'h1234_5678;
      for (int s = 4; s < 8; s++)
        reg_write(table_address(s / 2, (s % 2) * 256 + int'(value[8 * s +: 8])),
                  table_word(s / 2, (s % 2) * 256 + int'(value[8 * s +: 8])));
      sample_mode   = SAMPLES_HOLD;
      hold_valid    = 1'b1;
      hold_data     = value;

      for (int kind = 0; kind < 3; kind++)
        for (int b = 0; b < 16; b++) begin
          int level, r;
          level = b / 2;
          r     = b % 2;
          for (int k = 0; k < 4; k++) begin
            bit [31:0] source;
            int        delay;
            case (kind)
              0: begin
                   source = (k + b) % 2 == 0 ? 5 : 34;
                   delay  = 3;
                 end
              1: begin
                   source = 40 + k;
                   delay  = 4;
                 end
              default: begin
                   case ((k + b) % 4)
                     0:       source = SOURCE_ONE;
                     1:       source = 44;
                     2:       source = flag_source((k + b) % pairs, REACHED);
                     default: source = 32'h100 | SOURCE_ZERO;
                   endcase
                   delay = (level > 0 || source == 44) ? 1 : 0;
                 end
            endcase
            if (level > 0) begin
              reg_write(branch_address(k, 0, 0, 0), SOURCE_ONE);
              reg_write(branch_address(k, 0, 0, 1), 32'(level));
            end
            reg_write(branch_address(k, level, r, 0), source);
            reg_write(branch_address(k, level, 1 - r, 0), SOURCE_ZERO);
            reg_write(branch_address(k, level, r, 1), 32'h10);
            first[k] = 5 + delay;
          end

          // Channel 100 toggles in every sample from the one captured at
          // a, and the sample at R+1 is invalid in the other cases.
          next_cycle();
          arm_in = 4'h1;
          seen   = cycle + 1;
          if (kind == 1)
            for (int i = 0; i < 16; i++) begin
              toggled      = value;
              toggled[100] = i % 2;
              push_sample(1'b1, toggled);
            end
          else begin
            push_sample(1'b1, value);
            push_sample(1'b0, value);
          end
          next_cycle();
          arm_in = 4'h0;
          for (int k = 0; k < 4; k++)
            first[k] += seen;
          expect_reports(seen, first, $sformatf("source kind %0d on branch %0d", kind, b));
        end
      axi_jitter = jitter;
    endtask

    // ========================================================================
    // arm_paths: every arm source, exact latency, independence of engines
    // ========================================================================

    task test_arm_paths();
      longint     seen, marker;
      bit [127:0] quiet, hit;
      bit [31:0]  data;

      start_run(60000);
      sample_mode = SAMPLES_IDLE;
      for (int k = 0; k < 4; k++)
        clear_program(k);

      // each pin to each engine
      for (int k = 0; k < 4; k++) begin
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, k + 2, 1'b1, 1'b0);
        for (int j = 0; j < 4; j++) begin
          reg_write(arm_source_address(k), 32'(1 << j));
          pulse_pins(4'(1 << ((j + 1) % 4)), seen);
          expect_quiet(seen, seen + 10, "a pin that is not selected armed an engine");
          pulse_pins(4'(1 << j), seen);
          expect_report(k, seen + 5, $sformatf("arm_in[%0d] to engine %0d", j, k));
          if (count_reports(-1, seen, seen + 10) != 1)
            fail("more than one report from one pin pulse");
        end
        reg_write(arm_source_address(k), 32'h0);
      end

      // each engine's arm output to each other engine
      for (int j = 0; j < 4; j++) begin
        set_branch(j, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b1);
        set_branch(j, 1, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
        for (int k = 0; k < 4; k++) begin
          if (k == j)
            continue;
          set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
          reg_write(arm_source_address(j), 32'h1);
          reg_write(arm_source_address(k), 32'(1 << (4 + j)));
          pulse_pins(4'h1, seen);
          expect_arm_out(j, seen + 5, $sformatf("arm output of engine %0d", j));
          expect_report(j, seen + 6, "source engine");
          expect_report(k, seen + 9, $sformatf("engine %0d armed by engine %0d", k, j));
          if (count_arm_out(k, seen, seen + 12) != 0)
            fail("arm output of the armed engine");
          reg_write(arm_source_address(j), 32'h0);
          reg_write(arm_source_address(k), 32'h0);
        end
      end

      // each engine re-arms itself from its own arm output
      for (int k = 0; k < 4; k++) begin
        clear_program(k);
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b1);
        reg_write(arm_source_address(k), 32'(1 << (4 + k)));
        reg_write(REG_ARM, 32'(1 << k));
        marker = cycle;
        next_cycle(60);
        if (count_reports(k, marker, cycle) < 8)
          fail($sformatf("engine %0d did not keep re-arming itself", k));
        reg_write(arm_source_address(k), 32'h0);
        next_cycle(20);
        marker = cycle;
        next_cycle(20);
        if (count_reports(-1, marker, cycle) != 0)
          fail($sformatf("engine %0d kept re-arming after its source was cleared", k));
        clear_program(k);
      end

      // With arm_in[3] held high, engine 3 is armed again after every
      // report. A disarm can only drop one decision or kill one arm pulse,
      // so the reports go on.
      set_branch(3, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
      reg_write(arm_source_address(3), 32'h08);
      next_cycle();
      arm_in = 4'h8;
      for (int i = 0; i < 6; i++) begin
        next_cycle(9 + i);
        marker = cycle;
        reg_write(REG_DISARM, 32'h8);
        next_cycle(30);
        if (count_reports(3, cycle - 14, cycle) < 2)
          fail("engine 3 stopped re-arming from a pin held high after a disarm");
      end
      arm_in = 4'h0;
      reg_write(arm_source_address(3), 32'h0);
      next_cycle(12);
      clear_program(3);

      // Engine 1 requests arming of engine 2 in every cycle. A disarm at edge
      // R+3 drops the decision of cycle R+2, and the request of cycle R+3
      // arms engine 2 again at R+6, so arm_out[2] is low for four cycles.
      set_branch(1, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b0, 1'b1);
      set_branch(2, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b0, 1'b1);
      reg_write(arm_source_address(1), 32'h02);
      reg_write(arm_source_address(2), 32'h20);
      pulse_pins(4'h2, seen);
      next_cycle(12);
      marker = cycle;
      reg_write(REG_DISARM, 32'h4);
      next_cycle(20);
      begin
        int gap, longest;
        gap     = 0;
        longest = 0;
        for (longint c = marker; c <= cycle; c++)
          if (count_arm_out(2, c, c) == 0) begin
            gap++;
            if (gap > longest)
              longest = gap;
          end else
            gap = 0;
        if (longest != 4)
          fail($sformatf("a disarm met by arm requests left %0d cycles without arm_out[2], not 4", longest));
      end
      reg_write(arm_source_address(1), 32'h0);
      reg_write(arm_source_address(2), 32'h0);
      reg_write(REG_DISARM, 32'h6);
      next_cycle(10);
      reg_check(REG_STATUS, 32'h0, 32'hF);
      clear_program(1);
      clear_program(2);

      // Engine 2 triggers as soon as it is armed and is armed again from
      // engine 1 after every report, every 6 cycles. A disarm can drop one
      // trigger or kill one arm pulse, which delays the next report by a few
      // cycles but does not stop the reports.
      set_branch(1, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b0, 1'b1);
      set_branch(2, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
      reg_write(arm_source_address(1), 32'h02);
      reg_write(arm_source_address(2), 32'h20);
      pulse_pins(4'h2, seen);
      for (int i = 0; i < 6; i++) begin
        next_cycle(10 + i);
        marker = cycle;
        reg_write(REG_DISARM, 32'h4);
        next_cycle(12);
        begin
          longint last;
          last = -1;
          foreach (reports[r])
            if (reports[r].engine == 2 && reports[r].at >= marker) begin
              if (last >= 0 && (reports[r].at - last < 6 || reports[r].at - last > 12))
                fail($sformatf("reports of engine 2 %0d cycles apart around a disarm", reports[r].at - last));
              last = reports[r].at;
            end
          if (last < 0)
            fail("engine 2 stopped after a disarm while engine 1 kept requesting");
        end
      end
      reg_write(arm_source_address(1), 32'h0);
      reg_write(arm_source_address(2), 32'h0);
      reg_write(REG_DISARM, 32'h6);
      next_cycle(16);
      reg_check(REG_STATUS, 32'h0, 32'hF);
      clear_program(1);
      clear_program(2);

      // An engine that arms itself from its own arm output in every cycle
      // stops at a disarm: the decision of the last armed cycle is dropped,
      // so its last arm output comes while it is still armed.
      set_branch(2, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b0, 1'b1);
      reg_write(arm_source_address(2), 32'h44);
      pulse_pins(4'h4, seen);
      next_cycle(12);
      reg_write(REG_DISARM, 32'h4);
      marker = cycle;
      next_cycle(20);
      if (count_arm_out(2, marker + 4, cycle) != 0)
        fail("engine 2 armed itself again after a disarm");
      reg_check(REG_STATUS, 32'h0, 32'hF);
      reg_write(arm_source_address(2), 32'h0);
      clear_program(2);

      // software arming and disarming
      for (int k = 0; k < 4; k++)
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
      for (int k = 0; k < 4; k++) begin
        marker = cycle;
        reg_write(REG_ARM, 32'(1 << k) | 32'hFFFF_FFF0);
        next_cycle(12);
        if (count_reports(k, marker, cycle) != 1)
          fail($sformatf("ARM write for engine %0d", k));
      end
      marker = cycle;
      reg_write(REG_ARM, 32'hF);
      next_cycle(16);
      for (int k = 0; k < 4; k++)
        if (count_reports(k, marker, cycle) != 1)
          fail("ARM write for every engine");
      for (int k = 0; k < 4; k++)
        clear_program(k);
      reg_write(REG_ARM, 32'h5);
      next_cycle(8);
      reg_check(REG_STATUS, 32'h05, 32'hFF);
      reg_check(engine_address(0, ENGINE_STATUS), 32'h1);
      reg_write(REG_DISARM, 32'h4);
      next_cycle(8);
      reg_check(REG_STATUS, 32'h01, 32'hFF);
      reg_write(REG_DISARM, 32'hFFFF_FFF1);
      next_cycle(8);
      reg_check(REG_STATUS, 32'h00, 32'hFF);

      // an engine evaluates the same samples whether or not another is armed
      clear_patterns();
      pattern_mask[9][2]  = 8'hFF;
      pattern_value[9][2] = 8'h77;
      alphabet = '{8'h00, 8'h77, 8'h13, 8'h20};
      program_alphabet();
      set_edge(0, 128'h20, '0);
      set_branch(0, 0, 0, 9, 1'b0, 0, 1'b1, 1'b0);
      set_branch(0, 0, 1, 40, 1'b0, 0, 1'b1, 1'b0);
      set_arm_sources(8'h01, 8'h02, 8'h00, 8'h00);
      quiet = '0;
      hit   = '0;
      hit[23:16] = 8'h77;
      sample_mode = SAMPLES_HOLD;
      hold_valid  = 1'b1;
      hold_data   = quiet;
      for (int other = 0; other < 2; other++) begin
        if (other == 1) begin
          pulse_pins(4'h2, seen);
          next_cycle(10);
          reg_check(REG_STATUS, 32'h2, 32'hF);
        end

        // a match captured at R+1 is too old, one at R+2 counts
        next_cycle();
        arm_in = 4'h1;
        seen   = cycle + 1;
        push_sample(1'b1, quiet);
        push_sample(1'b1, hit);
        next_cycle();
        arm_in = 4'h0;
        expect_quiet(seen, seen + 20, "match captured at R+1");
        reg_write(REG_DISARM, 32'h1);
        next_cycle(8);
        next_cycle();
        arm_in = 4'h1;
        seen   = cycle + 1;
        push_sample(1'b1, quiet);
        push_sample(1'b1, quiet);
        push_sample(1'b1, hit);
        next_cycle();
        arm_in = 4'h0;
        expect_report(0, seen + 8, "match captured at R+2");

        // an edge between R+1 and R+2 is too old, one between R+2 and R+3 counts
        hit = quiet;
        hit[5] = 1'b1;
        next_cycle();
        arm_in = 4'h1;
        seen   = cycle + 1;
        push_sample(1'b1, quiet);
        push_sample(1'b1, quiet);
        push_sample(1'b1, hit);
        hold_data = hit;
        next_cycle();
        arm_in = 4'h0;
        expect_quiet(seen, seen + 20, "edge into R+2");
        reg_write(REG_DISARM, 32'h1);
        hold_data = quiet;
        next_cycle(8);
        next_cycle();
        arm_in = 4'h1;
        seen   = cycle + 1;
        push_sample(1'b1, quiet);
        push_sample(1'b1, quiet);
        push_sample(1'b1, quiet);
        push_sample(1'b1, hit);
        next_cycle();
        arm_in = 4'h0;
        expect_report(0, seen + 9, "edge into R+3");
        hit = '0;
        hit[23:16] = 8'h77;
      end
      reg_write(REG_DISARM, 32'hF);
      next_cycle(8);
      reg_read(REG_STATUS, data);

      disarm_near_arming();
    endtask

    // ========================================================================
    // DISARM writes around an arming edge
    // ========================================================================

    // Every engine is armed from arm_in[0] in each cycle of a window around
    // the execution of a DISARM write. A request in the cycle of the write
    // is dropped and leaves the counts of the last arming in place, and a
    // disarm one or two cycles after the arming edge stops the engine with
    // cleared counts. The model holds each execution cycle of the write.
    task disarm_near_arming();
      longint    seen;
      bit [31:0] data, held_count, final_count;
      bit [2:0]  outcomes;
      int        pairs;
      read_pair_count(pairs);
      set_range(0, 0, 32'h0, 32'hFFFF_FFFF);
      set_arm_sources(8'h01, 8'h01, 8'h01, 8'h01);
      for (int k = 0; k < 4; k++) begin
        clear_program(k);
        for (int p = 0; p < pairs; p++)
          reg_write(pair_address(k, p, PAIR_EVENT), 32'd32);
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, act_all(START), act_all(START));
        set_branch(k, 1, 0, flag_source(0, REACHED), 1'b0, 2, 1'b1, 1'b0);
      end
      sample_mode = SAMPLES_HOLD;
      hold_valid  = 1'b1;
      hold_data   = rand128();

      outcomes = '0;
      for (int offset = 0; offset < 16; offset++) begin
        // counts of a finished arming
        for (int k = 0; k < 4; k++)
          reg_write(pair_address(k, 0, PAIR_LIMIT_LO), 32'd6);
        pulse_pins(4'h1, seen);
        next_cycle(24);
        for (int k = 0; k < 4; k++)
          reg_write(pair_address(k, 0, PAIR_LIMIT_LO), 32'd1000);
        reg_read(pair_address(0, pairs - 1, PAIR_COUNT_LO), held_count);

        fork
          reg_write(REG_DISARM, 32'hF);
          begin
            next_cycle(offset);
            pulse_pins(4'h1, seen);
          end
        join
        next_cycle(6);
        settle(12);
        for (int k = 0; k < 4; k++) begin
          reg_read(engine_address(k, ENGINE_STATUS), data);
          reg_read(pair_address(k, 0, PAIR_STATUS), data);
          reg_read(pair_address(k, pairs - 1, PAIR_COUNT_LO), data);
        end
        reg_write(REG_DISARM, 32'hF);
        next_cycle(6);
        settle(12);
        wait_settled();

        // dropped, disarmed next to the arming edge, or armed until now
        reg_read(pair_address(0, pairs - 1, PAIR_COUNT_LO), final_count);
        if (final_count == held_count)
          outcomes[0] = 1'b1;
        else if (final_count == 32'h0)
          outcomes[1] = 1'b1;
        else
          outcomes[2] = 1'b1;
      end
      if (outcomes != 3'b111)
        fail($sformatf("the arming requests around DISARM writes gave outcomes %b, not all three", outcomes));
    endtask

    // ========================================================================
    // disarmed: frozen counts, fresh counts and flags at re-arming
    // ========================================================================

    task test_disarmed();
      longint     seen, marker;
      bit [31:0]  first [4][5];
      bit [31:0]  data;
      bit [127:0] value, other;

      start_run(150000);
      set_range(0, 0, 32'h0, 32'hFFFF_FFFF);
      set_range(1, 3, 32'h0000_1000, 32'h0000_1FFF);
      for (int k = 0; k < 4; k++)
        clear_program(k);
      set_arm_sources(8'h01, 8'h02, 8'h04, 8'h08);

      // DR5: counter and timer left running at a trigger
      for (int p = 4; p < NUM_PAIRS; p++)
        reg_write(pair_address(0, p, PAIR_EVENT), 32'(32 + p % 16));
      set_pair(0, 0, 32, 40'd57, 40'd0, 40'd0);
      set_pair(0, 1, 33, 40'd9, 40'd11, 40'd300);
      set_pair(0, 2, 32, 40'd1000, 40'd20, 40'd30);
      set_pair(0, 3, 44, 40'd5, 40'd0, 40'd0);
      set_branch(0, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, act_all(START), act_all(START));
      set_branch(0, 1, 0, flag_source(0, REACHED), 1'b0, 5, 1'b1, 1'b0);
      sample_mode   = SAMPLES_RANDOM;
      valid_percent = 80;
      pulse_pins(4'h1, seen);
      while (count_reports(0, seen, cycle) == 0 && cycle < seen + 300)
        next_cycle();
      if (count_reports(0, seen, cycle) != 1)
        fail("engine 0 did not trigger on its counter limit");
      next_cycle(4);
      for (int round = 0; round < 8; round++) begin
        for (int p = 0; p < 4; p++) begin
          for (int r = 0; r < 5; r++) begin
            reg_read(pair_address(0, p, PAIR_COUNT_LO + 4 * r), data);
            if (round == 0)
              first[p][r] = data;
            else if (data != first[p][r])
              fail($sformatf("pair %0d register 0x%02h moved while disarmed", p, PAIR_COUNT_LO + 4 * r));
          end
          if (first[p][4][1:0] != 2'b11)
            fail("counter or timer not left running");
        end
        reg_write(pair_address(0, 6, PAIR_LIMIT_LO), rand32());
        reg_write(branch_address(0, 7, 1, 0), SOURCE_ZERO);
        reg_check(engine_address(0, ENGINE_STATUS), 32'h50);
        next_cycle(rand_range(0, 30));
      end
      if (first[0][0] != 32'd57 && first[0][0] != 32'd58)
        fail("counter of pair 0 not at its limit");

      // R2: a counter at its limit does not carry over into a new arming
      other       = rand128();
      other[127:96] = 32'h0000_0042;
      value       = other;
      value[127:96] = 32'h0000_1234;
      sample_mode = SAMPLES_HOLD;
      hold_valid  = 1'b1;
      hold_data   = other;
      set_pair(1, 0, 33, 40'd4, 40'd0, 40'd0);
      set_branch(1, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, act(0, START));
      set_branch(1, 1, 0, flag_source(0, REACHED), 1'b0, 0, 1'b1, 1'b0);
      for (int round = 0; round < 2; round++) begin
        pulse_pins(4'h2, seen);
        next_cycle(10);
        for (int i = 0; i < 4; i++) begin
          next_cycle(3);
          marker = cycle;
          push_sample(1'b1, value);
        end
        expect_report(1, marker + 8, "counter limit of 4");
        if (count_reports(1, seen, marker + 7) != 0)
          fail("counter limit reached early");
        next_cycle(10);
      end
      set_branch(1, 0, 0, flag_source(0, REACHED), 1'b0, 0, 1'b1, 1'b0);
      pulse_pins(4'h2, seen);
      expect_quiet(seen, seen + 30, "REACHED kept from the last arming");
      reg_check(pair_address(1, 0, PAIR_STATUS), 32'h0, 32'hF3);
      reg_write(REG_DISARM, 32'h2);

      // R2: bounds written while disarmed give the right flags at arming
      set_pair(2, 0, 32, 40'd0, 40'd0, 40'd0);
      set_pair(2, 1, 32, 40'd9, 40'd0, 40'd0);
      reg_write(pair_address(2, 0, PAIR_HIGH_LO), 32'd1000);
      set_branch(2, 0, 0, flag_source(0, BELOW), 1'b1, 0, 1'b1, 1'b0);
      set_branch(2, 0, 1, flag_source(0, BELOW), 1'b0, 1, 1'b0, 1'b1);
      pulse_pins(4'h4, seen);
      expect_arm_out(2, seen + 5, "BELOW at the first armed cycle");
      expect_quiet(seen, seen + 10, "NOT BELOW with HIGH written while disarmed");
      reg_check(engine_address(2, ENGINE_STATUS), 32'h11);
      reg_write(REG_DISARM, 32'h4);
      reg_write(pair_address(2, 0, PAIR_HIGH_LO), 32'd0);
      next_cycle(6);
      pulse_pins(4'h4, seen);
      expect_report(2, seen + 5, "NOT BELOW with HIGH 0");
      set_branch(2, 0, 0, flag_source(0, REACHED), 1'b0, 0, 1'b1, 1'b0);
      set_branch(2, 0, 1, flag_source(1, REACHED), 1'b0, 0, 1'b1, 1'b1);
      pulse_pins(4'h4, seen);
      expect_report(2, seen + 5, "REACHED with LIMIT 0");
      set_branch(2, 0, 0, flag_source(1, REACHED), 1'b1, 1, 1'b0, 1'b1);
      set_branch(2, 0, 1, SOURCE_ZERO, 1'b0, 0, 1'b1, 1'b0);
      pulse_pins(4'h4, seen);
      expect_arm_out(2, seen + 5, "NOT REACHED with LIMIT 9");
      reg_write(REG_DISARM, 32'h4);
      reg_write(pair_address(2, 0, PAIR_LOW_LO), 32'd0);
      set_branch(2, 0, 0, flag_source(0, ABOVE), 1'b0, 0, 1'b1, 1'b0);
      set_branch(2, 0, 1, flag_source(0, WITHIN), 1'b1, 1, 1'b0, 1'b1);
      pulse_pins(4'h4, seen);
      expect_arm_out(2, seen + 5, "ABOVE and WITHIN 0 at arming");
      expect_quiet(seen, seen + 10, "ABOVE at arming");
      reg_write(REG_DISARM, 32'h4);
      next_cycle(6);

      // flags of a disarmed engine follow its bounds
      set_pair(3, 0, 32, 40'd3, 40'd2, 40'd8);
      set_branch(3, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, act(0, START), act(0, START));
      set_branch(3, 1, 0, flag_source(0, ABOVE), 1'b0, 0, 1'b1, 1'b0, act(0, STOP), act(0, STOP));
      sample_mode   = SAMPLES_RANDOM;
      valid_percent = 100;
      pulse_pins(4'h8, seen);
      expect_report(3, seen + 9, "ABOVE 2 on a timer");
      reg_read(pair_address(3, 0, PAIR_STATUS), data);
      reg_write(pair_address(3, 0, PAIR_LOW_LO), 32'd100);
      reg_write(pair_address(3, 0, PAIR_HIGH_LO), 32'd2);
      reg_write(pair_address(3, 0, PAIR_LIMIT_LO), 32'd1);
      reg_read(pair_address(3, 0, PAIR_STATUS), data);
      reg_write(pair_address(3, 0, PAIR_HIGH_HI), 32'd1);
      reg_write(pair_address(3, 0, PAIR_LIMIT_HI), 32'd1);
      reg_read(pair_address(3, 0, PAIR_STATUS), data);

      reg_write(REG_DISARM, 32'hF);
      next_cycle(8);
      single_bit_bounds();
    endtask

    // ========================================================================
    // Zero-count flags at arming with one bit of LIMIT and HIGH set
    // ========================================================================

    // REACHED must load 0 and BELOW 1 at arming for every single-bit LIMIT
    // and HIGH. A wrong REACHED triggers at once, a wrong BELOW delays the
    // arm output by a cycle.
    task single_bit_bounds();
      longint seen;
      longint due [4];
      bit     jitter;
      int     pairs;
      jitter     = axi_jitter;
      axi_jitter = 1'b0;
      read_pair_count(pairs);
      for (int k = 0; k < 4; k++) begin
        reg_write(arm_source_address(k), 32'h1);
        set_branch(k, 1, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
        reg_write(branch_address(k, 0, 0, 1), 32'h17);
        reg_write(branch_address(k, 0, 1, 1), 32'h21);
        reg_write(branch_address(k, 0, 0, 2), 32'h0);
        reg_write(branch_address(k, 0, 0, 3), 32'h0);
        reg_write(branch_address(k, 0, 1, 2), 32'h0);
        reg_write(branch_address(k, 0, 1, 3), 32'h0);
      end

      for (int p = 0; p < pairs; p++) begin
        for (int k = 0; k < 4; k++) begin
          reg_write(branch_address(k, 0, 0, 0), flag_source(p, REACHED));
          reg_write(branch_address(k, 0, 1, 0), flag_source(p, BELOW));
          set_pair(k, p, 32, 40'd1, 40'd0, 40'd1);
        end
        for (int i = 0; i < 40; i++) begin
          if (i > 0)
            for (int k = 0; k < 4; k++) begin
              if (i == 32) begin
                reg_write(pair_address(k, p, PAIR_LIMIT_LO), 32'h0);
                reg_write(pair_address(k, p, PAIR_HIGH_LO), 32'h0);
              end
              if (i < 32) begin
                reg_write(pair_address(k, p, PAIR_LIMIT_LO), 32'h1 << i);
                reg_write(pair_address(k, p, PAIR_HIGH_LO), 32'h1 << i);
              end else begin
                reg_write(pair_address(k, p, PAIR_LIMIT_HI), 32'h1 << (i - 32));
                reg_write(pair_address(k, p, PAIR_HIGH_HI), 32'h1 << (i - 32));
              end
            end
          pulse_pins(4'h1, seen);
          due = '{seen + 6, seen + 6, seen + 6, seen + 6};
          expect_reports(seen, due, $sformatf("pair %0d with bit %0d of LIMIT and HIGH", p, i));
          for (int k = 0; k < 4; k++)
            if (count_arm_out(k, seen, seen + 9) != 1 || count_arm_out(k, seen + 5, seen + 5) != 1)
              fail($sformatf("engine %0d pair %0d with bit %0d of LIMIT and HIGH: no arm output in cycle %0d",
                             k, p, i, seen + 5));
        end
      end
      axi_jitter = jitter;
    endtask

    // ========================================================================
    // flags: flag timing, actions, levels, bounds, event kinds
    // ========================================================================

    task test_flags();
      longint     seen, marker;
      bit [31:0]  data;
      bit [127:0] value;
      int         k;

      start_run(90000);
      set_range(0, 0, 32'h0, 32'hFFFF_FFFF);
      set_range(5, 2, 32'h8000_0000, 32'hFFFF_FFFF);
      for (int e = 0; e < 4; e++)
        set_edge(e, 128'(32'h1) << (e * 33), 128'(32'h2) << (e * 31));
      for (int e = 0; e < 4; e++)
        clear_program(e);
      set_arm_sources(8'h01, 8'h02, 8'h04, 8'h08);
      sample_mode   = SAMPLES_HOLD;
      hold_valid    = 1'b1;
      hold_data     = '0;

      // REACHED of every pair: trigger in cycle a + LIMIT + 8
      k = 0;
      set_branch(k, 1, 1, SOURCE_ZERO, 1'b0, 0, 1'b0, 1'b0);
      for (int p = 0; p < NUM_PAIRS; p++) begin
        set_pair(k, p, 32, 40'(3 + p), 40'd0, 40'd0);
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, act(p, START), act(p, START));
        set_branch(k, 1, 0, flag_source(p, REACHED), 1'b0, 0, 1'b1, 1'b0);
        pulse_pins(4'h1, seen);
        expect_report(k, seen + 3 + p + 8, $sformatf("REACHED of pair %0d", p));
      end

      // ABOVE of every pair: trigger in cycle a + LOW + 7
      k = 1;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        set_pair(k, p, 0, 40'd0, 40'(5 + p), 40'd0);
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, '0, act(p, START));
        set_branch(k, 1, 0, flag_source(p, ABOVE), 1'b0, 0, 1'b1, 1'b0);
        pulse_pins(4'h2, seen);
        expect_report(k, seen + 5 + p + 7, $sformatf("ABOVE of pair %0d", p));
      end

      // BELOW of every pair turns false: trigger in cycle a + HIGH + 6
      k = 2;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        set_pair(k, p, 0, 40'd0, 40'd0, 40'(4 + p));
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, '0, act(p, START));
        set_branch(k, 1, 0, flag_source(p, BELOW), 1'b1, 0, 1'b1, 1'b0);
        pulse_pins(4'h4, seen);
        expect_report(k, seen + 4 + p + 6, $sformatf("BELOW of pair %0d", p));
      end

      // WITHIN of every pair: arm output on entry, trigger on exit
      k = 3;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        set_pair(k, p, 0, 40'd0, 40'd3, 40'd9);
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, '0, act(p, START));
        set_branch(k, 1, 0, flag_source(p, WITHIN), 1'b0, 2, 1'b0, 1'b1);
        set_branch(k, 2, 0, flag_source(p, WITHIN), 1'b1, 0, 1'b1, 1'b0);
        pulse_pins(4'h8, seen);
        expect_arm_out(k, seen + 3 + 7, $sformatf("WITHIN of pair %0d on entry", p));
        expect_report(k, seen + 3 + 12, $sformatf("WITHIN of pair %0d on exit", p));
      end

      // a walk through all levels with every action code, read back at the end
      for (int e = 0; e < 4; e++) begin
        clear_program(e);
        for (int p = 0; p < NUM_PAIRS; p++)
          set_pair(e, p, 32, 40'(5 + e), 40'(3 + p % 3), 40'(6 + p % 4));
        set_branch(e, 0, 0, SOURCE_ONE, 1'b1, 7, 1'b1, 1'b0);
        set_branch(e, 0, 1, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b1,
                   act(1, START) | act(3, START), act(1, START) | act(2, START));
        set_branch(e, 1, 0, flag_source(1, ABOVE), 1'b0, 2, 1'b0, 1'b1,
                   act(1, STOP), act(1, STOP) | act(4, START));
        set_branch(e, 1, 1, flag_source(2, REACHED), 1'b0, 7, 1'b1, 1'b0);
        set_branch(e, 2, 0, SOURCE_ZERO, 1'b1, 3, 1'b0, 1'b1,
                   act(0, START), act(2, RESET) | act(3, START));
        set_branch(e, 3, 0, flag_source(3, WITHIN), 1'b0, 4, 1'b0, 1'b1,
                   act(1, RESET) | act(0, STOP), act(3, RESET) | act(5, START));
        set_branch(e, 4, 0, flag_source(3, BELOW), 1'b1, 5, 1'b0, 1'b1,
                   act(5, START) | act(3, RESET), act(2, STOP));
        set_branch(e, 5, 0, flag_source(5, REACHED), 1'b0, 6, 1'b0, 1'b1,
                   act(5, STOP) | act(0, RESET), act(4, RESET));
        set_branch(e, 6, 0, 48 + 4 * NUM_PAIRS, 1'b0, 0, 1'b1, 1'b0);
        set_branch(e, 6, 1, 48 + 4 * NUM_PAIRS, 1'b1, 7, 1'b0, 1'b1, '0, act(4, STOP));
        set_branch(e, 7, 0, flag_source(NUM_PAIRS - 1, BELOW), 1'b1, 7, 1'b0, 1'b0);
        set_branch(e, 7, 1, SOURCE_ONE, 1'b0, 3, 1'b1, 1'b1, act_all(STOP), act_all(STOP));
        reg_write(pair_address(e, NUM_PAIRS - 1, PAIR_HIGH_HI), 32'h1);
      end
      sample_mode   = SAMPLES_RANDOM;
      valid_percent = 75;
      marker        = cycle;
      pulse_pins(4'hF, seen);
      next_cycle(120);
      for (int e = 0; e < 4; e++) begin
        if (count_reports(e, marker, cycle) != 1)
          fail($sformatf("engine %0d did not finish its level walk", e));
        if (count_arm_out(e, marker, cycle) != 8)
          fail($sformatf("engine %0d gave %0d arm outputs in its level walk",
                         e, count_arm_out(e, marker, cycle)));
        reg_check(engine_address(e, ENGINE_STATUS), 32'h30);
        for (int p = 0; p < 6; p++)
          for (int r = 8; r < 13; r++)
            reg_read(pair_address(e, p, 4 * r), data);
      end

      // 40-bit bounds: the upper words count
      k = 0;
      set_pair(k, 2, 32, 40'h01_0000_0000, 40'h01_0000_0000, 40'h01_0000_0000);
      set_branch(k, 0, 0, flag_source(2, REACHED), 1'b0, 0, 1'b1, 1'b0);
      set_branch(k, 0, 1, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b1, act(2, START), act(2, START));
      set_branch(k, 1, 0, flag_source(2, ABOVE), 1'b0, 0, 1'b1, 1'b0);
      set_branch(k, 1, 1, flag_source(2, BELOW), 1'b0, 2, 1'b0, 1'b1);
      set_branch(k, 2, 0, flag_source(2, WITHIN), 1'b0, 0, 1'b1, 1'b0);
      set_branch(k, 2, 1, SOURCE_ZERO, 1'b0, 0, 1'b1, 1'b0);
      pulse_pins(4'h1, seen);
      wait_until(seen + 8);
      if (count_arm_out(k, seen + 5, seen + 6) != 2 || count_arm_out(k, seen, seen + 4) != 0
          || count_arm_out(k, seen + 7, seen + 7) != 0)
        fail("REACHED false with LIMIT_HI set, then BELOW true with HIGH_HI set");
      expect_quiet(seen, seen + 30, "ABOVE or WITHIN with LOW_HI set");

      // a bound written while armed moves the flag
      marker = cycle;
      reg_write(pair_address(k, 2, PAIR_LOW_HI), 32'h0);
      reg_write(pair_address(k, 2, PAIR_LOW_LO), 32'd4);
      next_cycle(20);
      if (count_reports(k, marker, cycle) != 1)
        fail("WITHIN after LOW was lowered while armed");

      // counters of every event kind
      k = 1;
      alphabet = '{8'h00, 8'h81, 8'h7E};
      clear_patterns();
      for (int p = 0; p < 32; p++)
        for (int s = 0; s < 16; s++)
          if ((p + s) % 5 == 0) begin
            pattern_mask[p][s]  = 8'h81;
            pattern_value[p][s] = 8'(p + s);
          end
      program_alphabet();
      for (int group = 0; group * NUM_PAIRS < 48; group++) begin
        for (int p = 0; p < NUM_PAIRS; p++) begin
          int selected;
          selected = (group * NUM_PAIRS + p) % 48;
          set_pair(k, p, selected, 40'hFF_FFFF_FFFF, 40'd0, 40'd0);
        end
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, act_all(START), act_all(START));
        set_branch(k, 1, 0, 47, 1'b0, 2, 1'b0, 1'b1);
        set_branch(k, 2, 0, 46, 1'b1, 1, 1'b1, 1'b0, act_all(STOP));
        sample_mode = SAMPLES_IDLE;
        next_cycle(6);
        sample_mode = SAMPLES_ALPHABET;
        next_cycle(6);
        pulse_pins(4'h2, seen);
        for (int i = 0; i < 80; i++) begin
          arm_in = 4'(rand32()) & 4'h5;
          next_cycle();
        end
        arm_in = 4'h8;
        next_cycle();
        arm_in = 4'h0;
        next_cycle(3);
        arm_in = 4'h8;
        next_cycle();
        arm_in = 4'h0;
        next_cycle(20);
        for (int p = 0; p < NUM_PAIRS; p++) begin
          reg_read(pair_address(k, p, PAIR_COUNT_LO), data);
          reg_read(pair_address(k, p, PAIR_STATUS), data);
        end
      end

      // start and stop act from the next cycle, reset replaces the count
      k = 2;
      clear_program(k);
      set_pair(k, 0, 32, 40'd100, 40'd100, 40'd100);
      set_pair(k, 1, 32, 40'd100, 40'd100, 40'd100);
      set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b1, act(0, START), act(0, START));
      set_branch(k, 1, 0, SOURCE_ONE, 1'b0, 2, 1'b0, 1'b1,
                 act(0, STOP) | act(1, START), act(0, STOP) | act(1, START));
      set_branch(k, 2, 0, SOURCE_ONE, 1'b0, 3, 1'b0, 1'b1, act(1, RESET), act(1, RESET));
      set_branch(k, 3, 0, SOURCE_ONE, 1'b0, 4, 1'b0, 1'b1,
                 act(0, RESET) | act(1, STOP), act(0, START) | act(1, STOP));
      set_branch(k, 4, 0, SOURCE_ONE, 1'b0, 5, 1'b1, 1'b0, act(0, START), act(0, RESET));
      sample_mode   = SAMPLES_HOLD;
      hold_valid    = 1'b1;
      hold_data     = rand128();
      pulse_pins(4'h4, seen);
      expect_report(k, seen + 9, "action chain");
      reg_check(pair_address(k, 0, PAIR_COUNT_LO), 32'd0);
      reg_check(pair_address(k, 0, PAIR_TIME_LO), 32'd0);
      reg_check(pair_address(k, 0, PAIR_STATUS), 32'h03, 32'h03);
      reg_check(pair_address(k, 1, PAIR_COUNT_LO), 32'd1);
      reg_check(pair_address(k, 1, PAIR_TIME_LO), 32'd1);
      reg_check(pair_address(k, 1, PAIR_STATUS), 32'h00, 32'h03);

      reg_write(REG_DISARM, 32'hF);
      next_cycle(8);
      next_field_walk();
      action_matrix();
    endtask

    // ========================================================================
    // NEXT of every branch: level, trigger and arm output, all engines
    // ========================================================================

    // Branch b = 2l + r triggers after l pass-through branches that each
    // raise an arm output, so each trigger bit is seen on its own.
    task next_field_walk();
      longint seen, first;
      longint due [4];
      bit     jitter;
      jitter     = axi_jitter;
      axi_jitter = 1'b0;
      for (int k = 0; k < 4; k++) begin
        clear_program(k);
        reg_write(arm_source_address(k), 32'h1);
      end

      for (int b = 0; b < 16; b++) begin
        int level, r;
        level = b / 2;
        r     = b % 2;
        for (int k = 0; k < 4; k++) begin
          if (r == 0 && level > 0) begin
            reg_write(branch_address(k, level - 1, 0, 0), SOURCE_ONE);
            reg_write(branch_address(k, level - 1, 0, 1), {26'h0, 1'b1, 1'b0, 1'b0, 3'(level)});
          end
          if (r == 0)
            reg_write(branch_address(k, level, 0, 0), SOURCE_ONE);
          else begin
            reg_write(branch_address(k, level, 0, 0), SOURCE_ZERO);
            reg_write(branch_address(k, level, 1, 0), SOURCE_ONE);
          end
          reg_write(branch_address(k, level, r, 1), {26'h0, 1'(r), 1'b1, 1'b0, 3'(7 - level)});
        end

        pulse_pins(4'h1, seen);
        first = seen + 5 + level;
        due   = '{first, first, first, first};
        expect_reports(seen, due, $sformatf("trigger of branch %0d", b));
        for (int k = 0; k < 4; k++) begin
          if (count_arm_out(k, seen, first + 1) != level + r)
            fail($sformatf("branch %0d of engine %0d: %0d arm outputs, expected %0d",
                           b, k, count_arm_out(k, seen, first + 1), level + r));
          reg_check(engine_address(k, ENGINE_STATUS), 32'((7 - level) << 4));
        end
      end
      axi_jitter = jitter;
    endtask

    // ========================================================================
    // Every action code on both branches, every pair, counter and timer
    // ========================================================================

    // A pair's case is its code with the running state before it: 0 none
    // while stopped, 1 none while running, 2 start while stopped, 3 stop
    // while running, 4 reset while running.
    function int case_code(int index);
      return index == 0 ? 0 : index - 1;
    endfunction

    function bit case_running(int index);
      return index == 1 || index >= 3;
    endfunction

    // Running pairs start at decision A and the branch under test acts at
    // A + 8. Counters see eligible samples from A + 3 on, timers count
    // from A + 1, and the trigger decision comes three cycles later.
    function bit [7:0] case_status(int counter_case, int timer_case);
      int        counted, timed;
      bit        counter_run, timer_run;
      bit [3:0]  flags;
      case (counter_case)
        0:       counted = 0;
        1:       counted = 9;
        3:       counted = 6;
        default: counted = 3;
      endcase
      case (timer_case)
        0:       timed = 0;
        1:       timed = 11;
        3:       timed = 8;
        default: timed = 3;
      endcase
      counter_run = counter_case == 1 || counter_case == 2 || counter_case == 4;
      timer_run   = timer_case == 1 || timer_case == 2 || timer_case == 4;
      flags[REACHED] = counted >= 4;
      flags[ABOVE]   = timed > 5;
      flags[BELOW]   = timed < 10;
      flags[WITHIN]  = flags[ABOVE] && flags[BELOW];
      return {flags, 2'b00, timer_run, counter_run};
    endfunction

    task action_matrix();
      longint    seen;
      longint    due [4];
      bit [31:0] data;
      bit        jitter;
      int        pairs;
      jitter     = axi_jitter;
      axi_jitter = 1'b0;
      read_pair_count(pairs);
      set_range(0, 0, 32'h0, 32'hFFFF_FFFF);
      for (int k = 0; k < 4; k++) begin
        reg_write(arm_source_address(k), 32'h1);
        reg_write(branch_address(k, 0, 0, 0), SOURCE_ONE);
        for (int p = 0; p < pairs; p++)
          set_pair(k, p, 32, 40'd4, 40'd5, 40'd10);
      end
      sample_mode = SAMPLES_HOLD;
      hold_valid  = 1'b1;
      hold_data   = rand128();

      for (int r = 0; r < 2; r++)
        for (int shift = 0; shift < 5; shift++) begin
          int counter_case [4][16];
          int timer_case [4][16];

          // level 0 starts, the level under test acts on arm_in[3], the
          // next level triggers on it
          for (int k = 0; k < 4; k++) begin
            int        level, after;
            bit [31:0] counter_start, timer_start, counter_code, timer_code;
            level = 1 + (5 * r + shift + 2 * k) % 7;
            after = level % 7 + 1;
            counter_start = '0;
            timer_start   = '0;
            counter_code  = '0;
            timer_code    = '0;
            for (int p = 0; p < pairs; p++) begin
              counter_case[k][p] = (p + shift + k) % 5;
              timer_case[k][p]   = (p + 2 * shift + k + 3) % 5;
              if (case_running(counter_case[k][p]))
                counter_start |= act(p, START);
              if (case_running(timer_case[k][p]))
                timer_start |= act(p, START);
              counter_code |= act(p, case_code(counter_case[k][p]));
              timer_code   |= act(p, case_code(timer_case[k][p]));
            end
            reg_write(branch_address(k, 0, 0, 1), 32'(level));
            reg_write(branch_address(k, 0, 0, 2), counter_start);
            reg_write(branch_address(k, 0, 0, 3), timer_start);
            reg_write(branch_address(k, level, r, 0), 47);
            reg_write(branch_address(k, level, 1 - r, 0), SOURCE_ZERO);
            reg_write(branch_address(k, level, r, 1), 32'(after));
            reg_write(branch_address(k, level, r, 2), counter_code);
            reg_write(branch_address(k, level, r, 3), timer_code);
            reg_write(branch_address(k, after, 0, 0), 47);
            reg_write(branch_address(k, after, 0, 1), 32'h10);
            reg_write(branch_address(k, after, 0, 2), 32'h0);
            reg_write(branch_address(k, after, 0, 3), 32'h0);
            reg_write(branch_address(k, after, 1, 0), SOURCE_ZERO);
          end

          // armed at A = a + 3, arm_in[3] seen at a + 7 and a + 10
          pulse_pins(4'h1, seen);
          wait_until(seen + 6);
          arm_in = 4'h8;
          next_cycle();
          arm_in = 4'h0;
          wait_until(seen + 9);
          arm_in = 4'h8;
          next_cycle();
          arm_in = 4'h0;
          due = '{seen + 16, seen + 16, seen + 16, seen + 16};
          expect_reports(seen, due, $sformatf("action cases, side %0d shift %0d", r, shift));

          for (int k = 0; k < 4; k++)
            for (int p = 0; p < pairs; p++) begin
              bit [7:0] expected;
              expected = case_status(counter_case[k][p], timer_case[k][p]);
              reg_read(pair_address(k, p, PAIR_STATUS), data);
              if (data[7:0] != expected)
                fail($sformatf("engine %0d branch side %0d pair %0d, cases %0d and %0d: PAIR_STATUS 0x%02h, expected 0x%02h",
                               k, r, p, counter_case[k][p], timer_case[k][p], data[7:0], expected));
            end
        end
      axi_jitter = jitter;
    endtask

    // ========================================================================
    // axi_reset: axi_rst_n in each cycle of a write and of a read
    // ========================================================================

    // Engine 3 re-arms itself throughout, so the reports show that the
    // engines keep running while the register port is in reset.
    task axi_reset_background();
      clear_program(3);
      set_branch(3, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, '0, act(0, START));
      set_branch(3, 1, 0, flag_source(0, ABOVE), 1'b0, 0, 1'b1, 1'b1);
      set_pair(3, 0, 0, 40'd0, 40'd6, 40'd0);
      reg_write(arm_source_address(3), 32'h80);
      reg_write(REG_ARM, 32'h8);
    endtask

    task first_access_after_release(bit write, bit [15:0] address, bit [31:0] value,
                                              output bit [31:0] data);
      bit [1:0] resp;
      bit       aborted, jitter;
      longint   first_edge, accepted;

      // valid from the first axi_clk cycle on, so no delay of the master's
      jitter     = axi_jitter;
      axi_jitter = 1'b0;
      first_edge = cycle + 1 + ((cycle + 1) % 2);
      got_write_handshake = 1'b0;
      got_read_handshake  = 1'b0;
      fork
        axi_access(write, address, value, 4'hF, resp, data, aborted);
        begin
          while (!(got_write_handshake || got_read_handshake))
            next_cycle();
          accepted = cycle;
        end
      join
      axi_jitter = jitter;
      if (aborted || resp != OKAY)
        fail("first access after a reset failed");
      if ((accepted - first_edge) / 2 > 4)
        fail($sformatf("first access after a reset accepted after %0d axi_clk cycles",
                       (accepted - first_edge) / 2));
    endtask

    task test_axi_reset();
      bit [15:0] target;
      bit [31:0] old_value, new_value, data;
      bit [1:0]  resp;
      bit        aborted;
      longint    marker, samples_from;

      start_run(60000);
      axi_reset_background();
      target = pair_address(2, 1, PAIR_LIMIT_LO);

      // engine 1 triggers on samples throughout, port resets included
      set_range(6, 1, 32'h4000_0000, 32'hBFFF_FFFF);
      clear_program(1);
      set_branch(1, 0, 0, 38, 1'b0, 0, 1'b1, 1'b1);
      reg_write(arm_source_address(1), 32'h20);
      reg_write(REG_ARM, 32'h2);
      sample_mode   = SAMPLES_RANDOM;
      valid_percent = 80;
      samples_from  = cycle;

      for (int write_case = 1; write_case >= 0; write_case--)
        for (int offset = 0; offset < 34; offset++) begin
          old_value = rand32();
          new_value = rand32();
          axi_jitter = offset % 3 == 2;
          reg_write(target, old_value);
          axi_tick();
          marker = cycle;
          fork
            axi_access(write_case, target, new_value, 4'hF, resp, data, aborted);
            begin
              next_cycle(2 + offset);
              assert_resets(1'b0, 1'b1);
            end
          join_any
          wait fork;
          wait_until(marker + 2 + offset + 32);
          axi_rst_n = 1'b1;
          if (write_case == 0 && !aborted && data != old_value)
            fail("read completed with the wrong value");
          axi_jitter = 1'b0;
          if (offset % 4 == 3) begin
            first_access_after_release(1'b1, target, 32'h600D_0000 | 32'(offset), data);
            reg_check(target, 32'h600D_0000 | 32'(offset));
          end else begin
            first_access_after_release(1'b0, target, '0, data);
            if (data != old_value && !(write_case == 1 && data == new_value))
              fail($sformatf("register holds 0x%08h after axi_rst_n, not 0x%08h or 0x%08h",
                             data, old_value, new_value));
          end
        end

      // with the response held back by bready
      for (int offset = 0; offset < 8; offset++) begin
        old_value = rand32();
        reg_write(target, old_value);
        s_axi_bready = 1'b0;
        axi_tick();
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        s_axi_awaddr  = target;
        s_axi_wdata   = ~old_value;
        s_axi_wstrb   = 4'hF;
        got_write_handshake = 1'b0;
        while (!got_write_handshake)
          axi_tick();
        axi_idle_bus();
        repeat (offset + 13)
          axi_tick();
        if (s_axi_bvalid !== 1'b1)
          fail("write response not waiting for bready");
        next_cycle(offset % 2);
        assert_resets(1'b0, 1'b1);
        next_cycle(32);
        axi_rst_n = 1'b1;
        first_access_after_release(1'b0, target, '0, data);
        if (data != ~old_value)
          fail("write lost although its response was waiting");
      end
      axi_jitter = 1'b1;
      if (count_reports(1, samples_from, cycle) < 100)
        fail($sformatf("engine 1 reported only %0d times on samples", count_reports(1, samples_from, cycle)));
      reg_write(arm_source_address(1), 32'h0);
      reg_write(arm_source_address(3), 32'h0);
      next_cycle(30);
    endtask

    // ========================================================================
    // resets: each reset alone and together, at minimum length
    // ========================================================================

    // mostly a small bound, sometimes any 40-bit one
    function bit [39:0] small_or_wide(int largest, bit [7:0] upper_mask);
      bit [39:0] value;
      if (chance(80))
        return 40'(rand_range(0, largest));
      value[31:0]  = rand32();
      value[39:32] = 8'(rand32()) & upper_mask;
      return value;
    endfunction

    task random_arm_sources();
      for (int k = 0; k < 4; k++)
        careful_write(arm_source_address(k), rand32());
    endtask

    task random_program(int k, bit words);
      for (int level = 0; level < 8; level++)
        for (int r = 0; r < 2; r++) begin
          int  kind, source;
          kind = rand_range(0, 9);
          case (kind)
            0, 1, 2: source = rand_range(words ? 0 : 32, 43);
            3:       source = rand_range(44, 47);
            4, 5, 6: begin
                       int pair;
                       pair   = rand_range(0, NUM_PAIRS - 1);
                       source = flag_source(pair, rand_range(0, 3));
                     end
            7:       source = SOURCE_ONE;
            8:       source = rand_range(48 + 4 * NUM_PAIRS, 126);
            default: source = rand_range(32, 39);
          endcase
          begin
            bit        invert, trigger, pulse;
            int        next_level;
            bit [31:0] counter_code, timer_code;
            invert       = chance(25);
            next_level   = rand_range(0, 7);
            trigger      = chance(15);
            pulse        = chance(20);
            counter_code = rand32() & rand32() & model.first_candidate().action_mask();
            timer_code   = rand32() & rand32() & model.first_candidate().action_mask();
            set_branch(k, level, r, source, invert, next_level, trigger, pulse, counter_code, timer_code);
          end
        end
      for (int p = 0; p < NUM_PAIRS; p++) begin
        bit [39:0] limit, low, high;
        limit = small_or_wide(40, 8'hFF);
        low   = small_or_wide(60, 8'h01);
        high  = small_or_wide(90, 8'hFF);
        set_pair(k, p, rand_range(words ? 0 : 32, 63), limit, low, high);
      end
    endtask

    task random_traffic(int accesses, bit words);
      bit [31:0] data;
      for (int i = 0; i < accesses; i++) begin
        int choice, k, p;
        choice = rand_range(0, 19);
        k      = rand_range(0, 3);
        p      = rand_range(0, NUM_PAIRS - 1);
        if (chance(30))
          arm_in = 4'(rand32());
        else
          arm_in = 4'h0;

        // One write of free timing at a time, and no read of a moving value
        // on top of open alternatives, so that they stay few.
        if ((model.candidates.size() > 2 && choice >= 7 && choice <= 16)
            || (model.candidates.size() > 4 && choice <= 5)) begin
          bit [15:0] telling;
          telling = model.telling_register();
          if (telling != 16'h0)
            reg_read(telling, data);
          else
            next_cycle(4);
          continue;
        end

        case (choice)
          0, 1, 2:  reg_read(pair_address(k, p, 4 * rand_range(8, 12)), data);
          3:        reg_read(engine_address(k, ENGINE_STATUS), data);
          4:        reg_read(REG_STATUS, data);
          5:        reg_read(REG_TIME_LO, data);
          6:        reg_read(REG_TIME_HI, data);
          7:        begin
                      reg_write(REG_ARM, 32'(rand32() & rand32()));
                      settle(2);
                    end
          8:        begin
                      reg_write(REG_DISARM, 32'(rand32() & rand32() & rand32()));
                      next_cycle(4);
                      settle(4);
                    end
          9:        begin
                      int offset;
                      offset = 4 * rand_range(1, 6);
                      reg_write(pair_address(k, p, offset), 32'(rand_range(0, 50)));
                    end
          10:       reg_write(arm_source_address(k), rand32() & rand32());
          11:       begin
                      int m, a;
                      m = rand_range(0, 7);
                      a = rand_range(0, 511);
                      read_table_word(m, a);
                    end
          12:       begin
                      int i, r;
                      i = rand_range(0, 7);
                      r = rand_range(1, 2);
                      reg_write(range_address(i, r), rand32());
                    end
          13:       begin
                      int level, r, index;
                      level = rand_range(0, 7);
                      r     = rand_range(0, 1);
                      index = rand_range(0, 3);
                      reg_read(branch_address(k, level, r, index), data);
                    end
          14:       begin
                      int level, r;
                      level = rand_range(0, 7);
                      r     = rand_range(0, 1);
                      reg_write(branch_address(k, level, r, 1), rand32());
                    end
          15:       reg_read(pair_address(k, p, 4 * rand_range(0, 6)), data);
          16:       reg_write(pair_address(k, p, PAIR_EVENT), 32'(rand_range(words ? 0 : 32, 63)));
          default:  next_cycle(rand_range(1, 12));
        endcase
      end
      arm_in = 4'h0;
    endtask

    task reset_check_cleared();
      reg_check(arm_source_address(1), 32'h0);
      reg_check(range_address(6, 2), 32'h0);
      reg_check(edge_address(2, 1'b1, 3), 32'h0);
      reg_check(edge_address(2, 1'b0, 0), 32'h0);
      reg_check(branch_address(2, 3, 1, 1), 32'h0);
      reg_check(pair_address(1, 2, PAIR_LIMIT_LO), 32'h0);
      reg_check(pair_address(1, 2, PAIR_COUNT_LO), 32'h0);
      reg_check(REG_STATUS, 32'h0);
    endtask

    task reset_configure();
      set_range(0, 0, 32'h0, 32'hFFFF_FFFF);
      set_range(6, 1, 32'h4000_0000, 32'hBFFF_FFFF);
      begin
        bit [127:0] rise, fall;
        rise = sparse128();
        fall = sparse128();
        set_edge(2, rise, fall);
      end
      reg_write(edge_address(2, 1'b1, 3), 32'h5EED_0001);
      for (int k = 0; k < 4; k++)
        random_program(k, 1'b0);
      reg_write(branch_address(2, 3, 1, 1), 32'h15);
      reg_write(pair_address(1, 2, PAIR_LIMIT_LO), 32'd7);
      set_arm_sources(8'h31, 8'h12, 8'h84, 8'h48);
    endtask

    // each reset held for exactly its minimum length from the given cycle
    task release_at(longint asserted, bit subsystem, bit port);
      if (subsystem) begin
        wait_until(asserted + 16);
        rst_n = 1'b1;
      end
      if (port) begin
        wait_until(asserted + 32);
        axi_rst_n = 1'b1;
      end
    endtask

    // Engine 1 triggers on range 6 and re-arms itself from its own arm
    // output. Engine 2 counts every valid sample on range 0 from its arming
    // on and stays armed, so both evaluate the samples around a reset.
    task sample_engines();
      set_range(0, 0, 32'h0, 32'hFFFF_FFFF);
      set_range(6, 1, 32'h4000_0000, 32'hBFFF_FFFF);
      clear_program(1);
      set_branch(1, 0, 0, 38, 1'b0, 0, 1'b1, 1'b1);
      clear_program(2);
      set_branch(2, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0, act(0, START));
      set_pair(2, 0, 32, 40'd0, 40'd0, 40'd0);
      reg_write(arm_source_address(1), 32'h20);
      reg_write(REG_ARM, 32'h6);
      settle(8);
    endtask

    // accesses that leave engines 1 and 2 running
    task engine_side_traffic(int accesses);
      bit [31:0] data;
      for (int i = 0; i < accesses; i++)
        case (rand_range(0, 7))
          0:       reg_read(pair_address(2, 0, PAIR_COUNT_LO), data);
          1:       reg_read(engine_address(rand_range(1, 2), ENGINE_STATUS), data);
          2:       reg_read(REG_STATUS, data);
          3:       reg_write(range_address(7, rand_range(0, 2)), rand32());
          4:       reg_write(edge_address(rand_range(0, 3), chance(50), rand_range(0, 3)), rand32());
          5:       reg_write(pair_address(3, rand_range(0, NUM_PAIRS - 1), PAIR_LIMIT_LO), rand32());
          6:       read_table_word(rand_range(0, 7), rand_range(0, 511));
          default: next_cycle(rand_range(1, 8));
        endcase
    endtask

    // One reset kind in the middle of register and sample traffic while
    // engines 1 and 2 evaluate samples, then a write in the first axi_clk
    // cycle after it. rst_n must clear both domains, and axi_rst_n alone
    // must leave the engines running.
    task reset_in_traffic(bit subsystem, bit port);
      bit [31:0] data, value;
      longint    asserted, released;

      set_arm_sources(8'h00, 8'h00, 8'h00, 8'h00);
      disarm_all();
      sample_engines();
      engine_side_traffic(30);
      foreach (model.candidates[i])
        if (!model.candidates[i].armed[2])
          fail("engine 2 not armed before the reset");

      abort_ok = 1'b1;
      fork
        engine_side_traffic(1);
        begin
          next_cycle(rand_range(0, 6));
          assert_resets(subsystem, port);
          asserted = cycle;
        end
      join_any
      wait fork;
      abort_ok = 1'b0;
      release_at(asserted, subsystem, port);
      released = cycle;

      value = rand32();
      first_access_after_release(1'b1, range_address(7, 1), value, data);
      reg_check(range_address(7, 1), value);
      if (subsystem) begin
        if (count_reports(-1, asserted + 1, released) != 0)
          fail("report while rst_n was asserted");
        reg_check(engine_address(2, ENGINE_STATUS), 32'h0);
        reg_check(REG_STATUS, 32'h0);
        reset_check_cleared();
      end else begin
        if (count_reports(1, asserted + 1, released) == 0)
          fail("engine 1 gave no report while axi_rst_n was asserted");
        reg_check(engine_address(2, ENGINE_STATUS), 32'h1, 32'h1);
        reg_read(pair_address(2, 0, PAIR_COUNT_LO), data);
        if (data == 32'h0)
          fail("engine 2 counted no sample through axi_rst_n");
        reg_check(arm_source_address(1), 32'h20);
      end
      set_arm_sources(8'h00, 8'h00, 8'h00, 8'h00);
      disarm_all();
    endtask

    task test_resets();
      bit [31:0] data, table_value, old_value, new_value, other_value;
      bit [1:0]  resp;
      bit        aborted;
      longint    marker;
      int        hold;

      start_run(150000);
      table_value = 32'h0BAD_CAFE;
      reg_write(table_address(6, 400), table_value);
      reset_configure();
      sample_mode   = SAMPLES_RANDOM;
      valid_percent = 90;

      // each reset in mid-traffic, alone and together
      for (int kind = 0; kind < 3; kind++) begin
        bit subsystem, port;
        subsystem = kind != 1;
        port      = kind != 0;
        random_traffic(40, 1'b0);
        abort_ok = 1'b1;
        fork
          random_traffic(1, 1'b0);
          begin
            next_cycle(rand_range(0, 6));
            assert_resets(subsystem, port);
            marker = cycle;
          end
        join_any
        wait fork;
        abort_ok = 1'b0;
        arm_in   = 4'h0;
        release_at(marker, subsystem, port);
        first_access_after_release(1'b0, REG_ID, '0, data);
        if (data != 32'h5452_4701)
          fail("ID after a reset");
        reg_read(REG_TIME_LO, data);
        if (subsystem)
          reset_check_cleared();
        else
          reg_check(edge_address(2, 1'b1, 3), 32'h5EED_0001);
        set_arm_sources(8'h00, 8'h00, 8'h00, 8'h00);
        disarm_all();
        settle(8);
        reg_check(table_address(6, 400), table_value);
        reset_configure();
      end

      // each reset alone, and both, while engines evaluate samples
      sample_mode   = SAMPLES_RANDOM;
      valid_percent = 80;
      for (int kind = 0; kind < 3; kind++)
        reset_in_traffic(kind != 1, kind != 0);
      reset_configure();

      // rst_n, alone and with axi_rst_n, in each clk cycle of one write and
      // of one read of an engine register, from before the handshake to
      // after the response
      for (int kind = 0; kind < 2; kind++)
        for (int write_case = 1; write_case >= 0; write_case--) begin
          bit [15:0] target;
          int        cut, answered;
          target   = pair_address(2, 1, PAIR_LIMIT_LO);
          cut      = 0;
          answered = 0;
          axi_jitter = 1'b0;
          for (int offset = 0; offset < 34; offset++) begin
            old_value = rand32();
            new_value = rand32();
            reg_write(target, old_value);
            axi_tick();
            marker = cycle;
            fork
              axi_access(write_case, target, new_value, 4'hF, resp, data, aborted);
              begin
                next_cycle(2 + offset);
                assert_resets(1'b1, kind == 1);
              end
            join_any
            wait fork;
            if (aborted)
              cut++;
            else
              answered++;
            release_at(marker + 2 + offset, 1'b1, kind == 1);
            first_access_after_release(1'b0, target, '0, data);
            if (data != 32'h0)
              fail("engine register kept through rst_n");
          end
          if (cut == 0 || answered == 0)
            fail($sformatf("the reset cut %0d and missed %0d of the transfers", cut, answered));
        end
      axi_jitter = 1'b1;

      // a reset in each clk cycle of a register transfer
      sample_mode = SAMPLES_RANDOM;
      for (int kind = 0; kind < 3; kind++) begin
        bit subsystem, port;
        subsystem = kind != 1;
        port      = kind != 0;
        for (int offset = 0; offset < 30; offset++) begin
          bit [15:0] target;
          bit        table_case, engine_case;
          table_case  = subsystem && offset % 5 == 4;
          engine_case = !table_case && (offset % 6 == 1 || offset % 6 == 2);
          target = table_case  ? table_address(offset % 8, 17 + offset) :
                   engine_case ? pair_address(2, 1, PAIR_LIMIT_LO) :
                   (offset % 2 == 0 ? range_address(6, 2) : arm_source_address(1));
          old_value = rand32();
          new_value = rand32();
          if (target == arm_source_address(1)) begin
            old_value &= 32'h0F;
            new_value &= 32'h0F;
          end
          reg_write(target, old_value);
          axi_jitter = offset % 4 == 1;
          axi_tick();
          marker = cycle;
          fork
            axi_access(offset % 3 != 2, target, new_value, 4'hF, resp, data, aborted);
            begin
              next_cycle(2 + offset);
              assert_resets(subsystem, port);
            end
          join_any
          wait fork;
          release_at(marker + 2 + offset, subsystem, port);
          axi_jitter = 1'b0;

          // every fourth time the first access is a write to another register
          if (offset % 4 == 3) begin
            other_value = rand32();
            first_access_after_release(1'b1, range_address(7, 1), other_value, data);
            reg_read(target, data);
            reg_check(range_address(7, 1), other_value);
          end else
            first_access_after_release(1'b0, target, '0, data);
          if (table_case) begin
            if (data != old_value && data != new_value)
              fail("table word corrupted by a reset during its write");
          end else if (subsystem) begin
            if (data != 32'h0)
              fail("configuration kept through rst_n");
          end else if (data != old_value && data != new_value)
            fail("register corrupted by axi_rst_n during its write");
        end
      end
      axi_jitter = 1'b1;
    endtask

    // ========================================================================
    // reports: simultaneous triggers, round robin, continuous re-arming
    // ========================================================================

    task expect_order(longint from, int first, int second, int third, int fourth,
                                int count, string what);
      int order [4];
      bit [47:0] stamp;
      order = '{first, second, third, fourth};
      wait_until(from + count + 1);
      stamp = report_at(from).stamp;
      for (int i = 0; i < count; i++) begin
        report_t seen;
        seen = report_at(from + i);
        if (seen.engine != order[i])
          fail($sformatf("%s: report %0d from engine %0d, expected %0d", what, i, seen.engine, order[i]));
        if (seen.stamp != stamp)
          fail($sformatf("%s: report %0d carries timestamp %0d, expected %0d", what, i, seen.stamp, stamp));
      end
      if (count_reports(-1, from, from + 10) != count)
        fail($sformatf("%s: %0d reports, expected %0d", what, count_reports(-1, from, from + 10), count));
    endtask

    task test_reports();
      longint seen, marker, last [4];
      int     counts [4];
      bit [31:0] data;

      start_run(60000);
      for (int k = 0; k < 4; k++) begin
        clear_program(k);
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, k, 1'b1, 1'b0);
      end

      // four triggers in one cycle
      set_arm_sources(8'h01, 8'h01, 8'h01, 8'h01);
      pulse_pins(4'h1, seen);
      expect_order(seen + 5, 0, 1, 2, 3, 4, "four engines in one cycle");

      // the pointer follows the last report
      set_arm_sources(8'h01, 8'h02, 8'h04, 8'h08);
      pulse_pins(4'h2, seen);
      expect_order(seen + 5, 1, 0, 0, 0, 1, "engine 1 alone");
      pulse_pins(4'hB, seen);
      expect_order(seen + 5, 3, 0, 1, 0, 3, "engines 0, 1 and 3 after engine 1");
      pulse_pins(4'h4, seen);
      expect_order(seen + 5, 2, 0, 0, 0, 1, "engine 2 alone");
      pulse_pins(4'hF, seen);
      expect_order(seen + 5, 3, 0, 1, 2, 4, "four engines after engine 2");
      pulse_pins(4'h6, seen);
      expect_order(seen + 5, 1, 2, 0, 0, 2, "engines 1 and 2 after engine 2");

      // a trigger that meets reports already waiting keeps its own timestamp
      next_cycle();
      arm_in = 4'h7;
      seen   = cycle + 1;
      next_cycle();
      arm_in = 4'h8;
      next_cycle();
      arm_in = 4'h0;
      wait_until(seen + 12);
      if (report_at(seen + 5).engine != 0 || report_at(seen + 6).engine != 1
          || report_at(seen + 7).engine != 2 || report_at(seen + 8).engine != 3)
        fail("order of staggered triggers");
      if (report_at(seen + 8).stamp != report_at(seen + 5).stamp + 1
          || report_at(seen + 7).stamp != report_at(seen + 5).stamp)
        fail("timestamps of staggered triggers");

      // status of waiting reports
      for (int i = 0; i < 6; i++) begin
        fork
          reg_read(REG_STATUS, data);
          begin
            next_cycle(i);
            arm_in = 4'hF;
            next_cycle();
            arm_in = 4'h0;
          end
        join
        next_cycle(10);
      end

      // continuous re-arming from a pin held high
      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < 4; k++) begin
          counts[k] = 0;
          last[k]   = 0;
        end
        if (round == 1)
          for (int k = 0; k < 4; k++) begin
            set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0);
            for (int level = 1; level < k + 1; level++)
              set_branch(k, level, 0, SOURCE_ONE, 1'b0, level + 1, 1'b0, 1'b0);
            set_branch(k, k + 1, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
          end
        set_arm_sources(8'h01, 8'h01, 8'h01, 8'h01);
        next_cycle();
        arm_in = 4'h1;
        marker = cycle;
        next_cycle(400);
        arm_in = 4'h0;
        next_cycle(20);
        foreach (reports[i])
          if (reports[i].at > marker) begin
            int k;
            k = reports[i].engine;
            if (counts[k] > 0 && reports[i].at - last[k] < 5)
              fail("one engine reported twice within 5 cycles");
            counts[k]++;
            last[k] = reports[i].at;
          end
        for (int k = 0; k < 4; k++)
          if (counts[k] < 40)
            fail($sformatf("engine %0d reported only %0d times under continuous arming", k, counts[k]));
        $display("continuous arming, round %0d: reports %0d %0d %0d %0d",
                 round, counts[0], counts[1], counts[2], counts[3]);
        reg_check(REG_STATUS, 32'h0);
      end

      // a software arm request for an engine whose report waits is held
      set_arm_sources(8'h00, 8'h00, 8'h00, 8'h00);
      for (int k = 0; k < 4; k++) begin
        clear_program(k);
        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
      end
      for (int i = 0; i < 6; i++) begin
        reg_write(REG_ARM, 32'hF);
        next_cycle(i);
        reg_write(REG_ARM, 32'h5);
        next_cycle(20);
      end
    endtask

    // ========================================================================
    // random: random configuration and traffic against the model
    // ========================================================================

    task test_random();
      bit [31:0] data;

      start_run(120000);
      clear_patterns();
      for (int t = 0; t < 8; t++)
        templates[t] = rand128();
      for (int p = 0; p < 32; p++) begin
        int t, slices;
        t      = rand_range(0, 7);
        slices = rand_range(0, 3);
        for (int i = 0; i < slices; i++) begin
          int s;
          s = rand_range(0, 15);
          pattern_mask[p][s]  = 8'(rand32() | rand32());
          pattern_value[p][s] = templates[t][8 * s +: 8];
        end
      end
      program_tables();
      for (int i = 0; i < 8; i++) begin
        bit [31:0] low, high;
        int        group;
        group = rand_range(0, 3);
        low   = templates[rand_range(0, 7)][32 * group +: 32];
        low   = low - 32'(rand_range(0, 1000));
        high  = low + 32'(rand_range(0, 3000));
        set_range(i, group, low, chance(20) ? 32'hFFFF_FFFF : high);
      end
      for (int i = 0; i < 4; i++)
        begin
          bit [127:0] rise, fall;
          rise = sparse128() & rand128();
          fall = sparse128() & rand128();
          set_edge(i, rise, fall);
        end
      for (int k = 0; k < 4; k++)
        random_program(k, 1'b1);
      random_arm_sources();

      structured    = 1'b1;
      sample_mode   = SAMPLES_RANDOM;
      valid_percent = 85;
      for (int phase = 0; phase < 6; phase++) begin
        random_traffic(150, 1'b1);

        // reprogram some of the configuration while engines run
        for (int i = 0; i < 3; i++) begin
          int        k, level, r, source, next_level;
          bit        invert, trigger, pulse;
          bit [31:0] counter_code, timer_code;
          k            = rand_range(0, 3);
          level        = rand_range(0, 7);
          r            = rand_range(0, 1);
          source       = rand_range(0, 127);
          invert       = chance(30);
          next_level   = rand_range(0, 7);
          trigger      = chance(20);
          pulse        = chance(20);
          counter_code = rand32() & model.first_candidate().action_mask();
          timer_code   = rand32() & model.first_candidate().action_mask();
          careful_write(branch_address(k, level, r, 0), {23'h0, invert, 1'b0, 7'(source)});
          careful_write(branch_address(k, level, r, 1), {26'h0, pulse, trigger, 1'b0, 3'(next_level)});
          careful_write(branch_address(k, level, r, 2), counter_code);
          careful_write(branch_address(k, level, r, 3), timer_code);
        end

        // a quiet spell for table writes, with the port reset once
        if (phase % 2 == 1) begin
          for (int k = 0; k < 4; k++)
            careful_write(arm_source_address(k), 32'h0);
          settle(6);
          disarm_all();
          next_cycle(20);
          for (int i = 0; i < 12; i++) begin
            int m, a;
            m = rand_range(0, 7);
            a = rand_range(0, 511);
            reg_write(table_address(m, a), table_word(m, a) ^ (32'h1 << rand_range(0, 31)));
            reg_read(table_address(m, a), data);
            reg_write(table_address(m, a), table_word(m, a));
          end
          if (phase == 3) begin
            abort_ok = 1'b1;
            fork
              random_traffic(2, 1'b1);
              begin
                next_cycle(rand_range(0, 10));
                assert_resets(1'b0, 1'b1);
                next_cycle(32);
                axi_rst_n = 1'b1;
              end
            join
            abort_ok = 1'b0;
          end
          random_arm_sources();
        end
      end
      set_arm_sources(8'h00, 8'h00, 8'h00, 8'h00);
      disarm_all();
      next_cycle(20);
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < NUM_PAIRS; p++) begin
          reg_read(pair_address(k, p, PAIR_COUNT_LO), data);
          reg_read(pair_address(k, p, PAIR_TIME_LO), data);
          reg_read(pair_address(k, p, PAIR_STATUS), data);
        end
    endtask
