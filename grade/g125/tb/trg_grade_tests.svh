// ============================================================================
// trg_grade_tests.svh: directed runs of the grade testbench
// ============================================================================

  // ==========================================================================
  // Event watch
  // ==========================================================================

  // Engine k takes branch 0 of level 0 with ARM_OUT on one event and stays
  // at level 0, so arm_out[k] shows that event for every sample, seven
  // cycles after the sample is at the boundary.
  task automatic watch_events(int first_event);
    for (int k = 0; k < 4; k++) begin
      set_branch(k, 0, 0, first_event + k, 1'b0, 0, 1'b0, 1'b1);
      engine_write(k, branch_word(0, 1, COND), SOURCE_ZERO);
    end
    reg_write(REG_ARM, 32'hF);
    next_cycle(10);
  endtask

  bit [127:0] stream_data [$];
  bit         stream_valid [$];
  bit [3:0]   stream_expect [$];
  string      stream_note [$][4];

  task automatic stream_clear();
    stream_data.delete();
    stream_valid.delete();
    stream_expect.delete();
    stream_note.delete();
  endtask

  // the queued samples from the next cycle on, and their events
  task automatic stream_run();
    longint first;
    first = cycle + 2;
    foreach (stream_data[r]) begin
      sample_plan[first + r] = {stream_valid[r], stream_data[r]};
      arm_plan[first + r + 7] = stream_expect[r];
      for (int k = 0; k < 4; k++)
        arm_note[4 * (first + r + 7) + k] = stream_note[r][k];
    end
    wait_until(first + stream_data.size() + 9);
    stream_clear();
  endtask

  // ==========================================================================
  // ranges: the range compare at every bit and nibble position
  // ==========================================================================

  // base with bit p inverted, the bits above kept and the bits below random
  function automatic bit [31:0] flip_at(bit [31:0] base, int p);
    bit [63:0] below;
    below = (64'd1 << p) - 1;
    return (base & ~32'(below | (64'd1 << p))) | (~base & (32'd1 << p)) | (rand32() & 32'(below));
  endfunction

  bit [31:0] case_low [4];
  bit [31:0] case_high [4];
  bit [31:0] case_values [4][$];

  // bounds and sample values of case j for the recognizer that engine k watches
  task automatic range_case(int j, int k);
    bit [31:0] base, upper, mask, low, high;
    bit [31:0] values [$];
    int        n, x, y;
    base = rand32();
    if (j < 4) begin
      if (j % 2 == 1)
        base = ~base;
      low  = j < 2 ? base : 32'h0;
      high = j < 2 ? 32'hFFFF_FFFF : base;
      for (int p = 0; p < 32; p++)
        values.push_back(flip_at(base, p));
      values.push_back(base - 1);
      values.push_back(base);
      values.push_back(base + 1);
    end else if (j < 12) begin
      // bounds equal above nibble n, LOW's nibble n below HIGH's
      n     = j - 4;
      upper = rand32();
      x     = rand_range(0, 14);
      y     = rand_range(x + 1, 15);
      mask  = 32'hF << (4 * n);
      low   = (upper & ~mask) | (32'(x) << (4 * n));
      high  = (upper & ~mask) | (32'(y) << (4 * n));
      if (n > 0) begin
        low  = (low & ~((32'd1 << (4 * n)) - 1)) | (rand32() & ((32'd1 << (4 * n)) - 1));
        high = (high & ~((32'd1 << (4 * n)) - 1)) | (rand32() & ((32'd1 << (4 * n)) - 1));
      end
      values.push_back(low - 1);
      values.push_back(low);
      values.push_back(low + 1);
      values.push_back(high - 1);
      values.push_back(high);
      values.push_back(high + 1);
      for (int b = 0; b < 4; b++) begin
        values.push_back(flip_at(low, 4 * n + b));
        values.push_back(flip_at(high, 4 * n + b));
      end
    end else if (j == 12) begin
      low  = base;
      high = base;
      values = '{base - 1, base, base + 1, flip_at(base, 0), flip_at(base, 31)};
    end else if (j == 13) begin
      low    = 32'h0;
      high   = 32'h0;
      values = '{32'h0, 32'h1, 32'hFFFF_FFFF, 32'h8000_0000};
    end else if (j == 14) begin
      low    = 32'hFFFF_FFFF;
      high   = 32'hFFFF_FFFF;
      values = '{32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h0, 32'h7FFF_FFFF};
    end else begin
      // empty range
      low    = base | 32'h1;
      high   = low - 1;
      values = '{low, high, low + 1, high - 1, base};
    end
    case_low[k]    = low;
    case_high[k]   = high;
    case_values[k] = values;
  endtask

  task automatic test_ranges();
    int        group [4];
    int        rows;

    start_run(40000);
    watch_events(32);

    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++) begin
        group[k] = round == 0 ? k : 3 - k;
        reg_write(range_address(4 * round + k, 0), (rand32() & ~32'h3) | 32'(group[k]));
        if (round > 0)
          engine_write(k, branch_word(0, 0, COND), 32 + 4 * round + k);
      end

      for (int j = 0; j < 16; j++) begin
        rows = 0;
        for (int k = 0; k < 4; k++) begin
          range_case(j, k);
          reg_write(range_address(4 * round + k, 1), case_low[k]);
          reg_write(range_address(4 * round + k, 2), case_high[k]);
          if (case_values[k].size() > rows)
            rows = case_values[k].size();
        end

        // two samples that are not valid, with values that would match
        for (int r = 0; r < rows + 2; r++) begin
          bit         valid;
          bit [127:0] data;
          bit [3:0]   expect_bits;
          int         index;
          string      notes [4];
          valid = r != 3 && r != rows;
          index = r < 3 ? r : (r < rows ? r - 1 : r - 2);
          data  = rand128();
          for (int k = 0; k < 4; k++) begin
            bit [31:0] v;
            if (!valid)
              v = case_low[k] <= case_high[k] ? case_low[k] : rand32();
            else if (index < case_values[k].size())
              v = case_values[k][index];
            else
              v = rand32();
            data[32 * group[k] +: 32] = v;
            expect_bits[k] = valid && v >= case_low[k] && v <= case_high[k];
            notes[k] = $sformatf("range %0d on group %0d, value 0x%08h, LOW 0x%08h, HIGH 0x%08h",
                                 4 * round + k, group[k], v, case_low[k], case_high[k]);
            if (!valid)
              notes[k] = {notes[k], ", sample not valid"};
          end
          stream_data.push_back(data);
          stream_valid.push_back(valid);
          stream_expect.push_back(expect_bits);
          stream_note.push_back(notes);
        end
        stream_run();
      end
    end
  endtask

  // ==========================================================================
  // edges: single channels against the rising and falling masks
  // ==========================================================================

  task automatic test_edges();
    bit [127:0] rise [4], fall [4];
    bit [127:0] base, previous;
    bit         previous_valid;

    start_run(40000);
    watch_events(40);

    for (int pass = 0; pass < 4; pass++) begin
      for (int i = 0; i < 4; i++) begin
        case ((i + pass) % 4)
          0: begin
            rise[i] = '1;
            fall[i] = '0;
          end
          1: begin
            rise[i] = '0;
            fall[i] = '1;
          end
          2: begin
            // one bit of each mask in every 32-channel word
            rise[i] = '0;
            fall[i] = '0;
            for (int w = 0; w < 4; w++) begin
              int r, f;
              r = rand_range(0, 31);
              f = (r + rand_range(1, 31)) % 32;
              rise[i][32 * w + r] = 1'b1;
              fall[i][32 * w + f] = 1'b1;
            end
          end
          default: begin
            rise[i] = rand128();
            fall[i] = rand128();
          end
        endcase
        for (int w = 0; w < 4; w++) begin
          reg_write(edge_address(i, 1'b0, w), rise[i][32 * w +: 32]);
          reg_write(edge_address(i, 1'b1, w), fall[i][32 * w +: 32]);
        end
      end

      // every channel goes over and back, some after a sample that is not
      // valid, and some samples repeat the last one
      base = rand128();
      previous_valid = 1'b0;
      previous = base;
      for (int c = -1; c < 128; c++) begin
        bit         valid_list [$];
        bit [127:0] data_list [$];
        if (c < 0) begin
          valid_list = '{1'b1};
          data_list  = '{base};
        end else begin
          bit [127:0] moved;
          moved = base;
          moved[c] = !moved[c];
          if (c % 32 == (5 + 9 * pass) % 32) begin
            valid_list = '{1'b0, 1'b1};
            data_list  = '{moved, base};
          end
          valid_list.push_back(1'b1);
          data_list.push_back(moved);
          valid_list.push_back(1'b1);
          data_list.push_back(base);
          if (c % 8 == 3) begin
            valid_list.push_back(1'b1);
            data_list.push_back(base);
          end
        end
        foreach (data_list[r]) begin
          bit [3:0]   expect_bits;
          bit [127:0] rising, falling;
          string      notes [4];
          rising  = ~previous & data_list[r];
          falling = previous & ~data_list[r];
          for (int i = 0; i < 4; i++) begin
            expect_bits[i] = valid_list[r] && previous_valid && |((rise[i] & rising) | (fall[i] & falling));
            if (!valid_list[r])
              notes[i] = $sformatf("edge %0d, sample not valid", i);
            else if (!previous_valid)
              notes[i] = $sformatf("edge %0d, previous sample not valid", i);
            else if (rising != 0)
              notes[i] = $sformatf("edge %0d, channel %0d rises with RISE bit %b", i, $clog2(rising + 1) - 1,
                                   |(rise[i] & rising));
            else if (falling != 0)
              notes[i] = $sformatf("edge %0d, channel %0d falls with FALL bit %b", i, $clog2(falling + 1) - 1,
                                   |(fall[i] & falling));
            else
              notes[i] = $sformatf("edge %0d, no channel changes", i);
          end
          stream_data.push_back(data_list[r]);
          stream_valid.push_back(valid_list[r]);
          stream_expect.push_back(expect_bits);
          stream_note.push_back(notes);
          previous       = data_list[r];
          previous_valid = valid_list[r];
        end
      end
      stream_run();
    end
  endtask

  // ==========================================================================
  // reports: arbitration of triggers in one cycle and a few cycles apart
  // ==========================================================================

  // Reports of engines whose eng_trigger is high in the given cycles (-1 for
  // none), after the round-robin rule, from the pointer left by the last plan
  function automatic void plan_reports(longint trigger [4]);
    longint due [4];
    bit     waiting [4];
    int     left;
    longint first;
    left  = 0;
    first = -1;
    for (int k = 0; k < 4; k++) begin
      waiting[k] = 1'b0;
      if (trigger[k] >= 0) begin
        left++;
        if (first < 0 || trigger[k] < first)
          first = trigger[k];
      end
    end
    for (longint strobe = first + 1; left > 0; strobe++) begin
      for (int k = 0; k < 4; k++)
        if (trigger[k] == strobe - 1) begin
          waiting[k] = 1'b1;
          due[k]     = strobe;
        end
      for (int d = 0; d < 4; d++) begin
        int g;
        g = (pointer + d) % 4;
        if (waiting[g]) begin
          report_plan[strobe] = {2'(g), timestamp_at(due[g])};
          waiting[g] = 1'b0;
          pointer    = (g + 1) % 4;
          left--;
          break;
        end
      end
    end
  endfunction

  // Each engine present triggers on constant 1 from its own arm_in pin, seen
  // high at edge start + offset, so eng_trigger is high four cycles later.
  function automatic void plan_scenario(longint start, int offset [4]);
    longint trigger [4];
    for (int k = 0; k < 4; k++) begin
      trigger[k] = -1;
      if (offset[k] >= 0) begin
        plan_pins(start + offset[k], 4'(1 << k));
        trigger[k] = start + offset[k] + 4;
      end
    end
    plan_reports(trigger);
  endfunction

  task automatic test_reports();
    int     offset [4];
    int     present, earliest, scenarios;
    longint start;

    start_run(1000);
    for (int k = 0; k < 4; k++) begin
      set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
      engine_write(k, branch_word(0, 1, COND), SOURCE_ZERO);
      reg_write(16'h0020 + 16'(4 * k), 32'(1 << k));
    end

    // Offsets 0 to 4, or 5 for an engine that stays out. Scenarios are 14
    // cycles apart, so every report is out before the next arm request.
    start     = cycle + 4;
    scenarios = 0;
    for (int first = 0; first < 4; first++)
      for (int code = 0; code < 6 * 6 * 6 * 6; code++) begin
        present  = 0;
        earliest = 5;
        for (int k = 0; k < 4; k++) begin
          offset[k] = (code / (6 ** k)) % 6;
          if (offset[k] < 5) begin
            present++;
            if (offset[k] < earliest)
              earliest = offset[k];
          end else
            offset[k] = -1;
        end
        if (present < 2 || earliest != 0)
          continue;
        if (pointer != first) begin
          int single [4];
          single = '{-1, -1, -1, -1};
          single[(first + 3) % 4] = 0;
          plan_scenario(start, single);
          start += 10;
        end
        plan_scenario(start, offset);
        start += 14;
        scenarios++;
      end
    watchdog_cycles = start + 100;
    $display("reports: %0d scenarios planned up to cycle %0d", scenarios, start);
    wait_until(start + 10);
  endtask

  // ==========================================================================
  // reads: every engine word, mapped or not, and the local words
  // ==========================================================================

  // a condition that cannot be true while no sample is valid and arm_in is 0
  function automatic bit [31:0] quiet_condition(bit [31:0] data);
    int source;
    bit invert;
    source = int'(data[6:0]);
    invert = data[8];
    if ((source >= 44 && source < 48 && invert) || (source >= 48 && source < 48 + 4 * NUM_PAIRS)
        || (source >= 48 + 4 * NUM_PAIRS && source < 127 && invert) || (source == 127 && !invert))
      data[6:0] = 7'(source % 44);
    return data;
  endfunction

  bit [31:0] source_mirror [4];
  bit [1:0]  group_mirror [8];
  bit [31:0] range_low_mirror [8];
  bit [31:0] range_high_mirror [8];
  bit [31:0] mask_mirror [4][8];

  function automatic bit [31:0] local_expected(bit [15:0] address);
    bit [15:0] a;
    a = address;
    if (a == REG_ID)
      return ID_VALUE;
    if (a == REG_PARAM)
      return {24'h0, 4'd4, 4'(NUM_PAIRS)};
    if (a == REG_STATUS)
      return {28'h0, armed_model[3], armed_model[2], armed_model[1], armed_model[0]};
    if (a == REG_TIME_HI)
      return 32'h0;
    if (a >= 16'h0020 && a < 16'h0030)
      return source_mirror[(a - 16'h0020) / 4];
    if (a >= 16'h0100 && a < 16'h0180)
      case ((a % 16) / 4)
        0:       return {30'h0, group_mirror[(a - 16'h0100) / 16]};
        1:       return range_low_mirror[(a - 16'h0100) / 16];
        2:       return range_high_mirror[(a - 16'h0100) / 16];
        default: return 32'h0;
      endcase
    if (a >= 16'h0200 && a < 16'h0280)
      return mask_mirror[(a - 16'h0200) / 32][(a % 32) / 4];
    return 32'h0;
  endfunction

  task automatic test_reads();
    bit [31:0] data, table_data [8][2];
    int        table_word [8][2];
    bit [1:0]  resp;
    longint    issued;
    bit [15:0] unmapped [12] = '{16'h0008, 16'h000C, 16'h001C, 16'h0030, 16'h003C, 16'h0048, 16'h0080,
                                 16'h00FC, 16'h0180, 16'h01FC, 16'h0280, 16'h03FC};

    start_run(150000);

    // table words, while every engine is disarmed
    for (int m = 0; m < 8; m++) begin
      table_word[m][0] = rand_range(0, 255);
      table_word[m][1] = rand_range(256, 511);
      for (int t = 0; t < 2; t++) begin
        table_data[m][t] = rand32();
        reg_write(table_address(m, table_word[m][t]), table_data[m][t]);
      end
    end
    for (int m = 0; m < 8; m++)
      for (int t = 0; t < 2; t++)
        reg_check(table_address(m, table_word[m][t]), table_data[m][t], $sformatf("table %0d word %0d", m,
                  table_word[m][t]));

    // every mapped engine word, with conditions that never hold here
    for (int k = 0; k < 4; k++) begin
      for (int word = 0; word < 64; word++)
        engine_write(k, word, word % 4 == COND ? quiet_condition(rand32()) : rand32());
      for (int p = 0; p < NUM_PAIRS; p++)
        for (int word = EVENT; word <= HIGH_HI; word++) begin
          data = rand32();
          if ((word == LIMIT_LO || word == LIMIT_HI) && p % 4 == 1)
            data &= word == LIMIT_LO ? 32'h0 : 32'hFFFF_FF00;
          if ((word == HIGH_LO || word == HIGH_HI) && p % 4 == 2)
            data &= word == HIGH_LO ? 32'h0 : 32'hFFFF_FF00;
          engine_write(k, pair_word(p, word), data);
        end
    end

    // local registers, and words that hold none
    for (int k = 0; k < 4; k++) begin
      data = rand32();
      reg_write(16'h0020 + 16'(4 * k), data);
      source_mirror[k] = {24'h0, data[7:0]};
    end
    for (int i = 0; i < 8; i++) begin
      data = rand32();
      reg_write(range_address(i, 0), data);
      group_mirror[i] = data[1:0];
      range_low_mirror[i] = rand32();
      reg_write(range_address(i, 1), range_low_mirror[i]);
      range_high_mirror[i] = rand32();
      reg_write(range_address(i, 2), range_high_mirror[i]);
      reg_write(range_address(i, 3), rand32());
    end
    for (int i = 0; i < 4; i++)
      for (int w = 0; w < 8; w++) begin
        mask_mirror[i][w] = rand32();
        reg_write(edge_address(i, w >= 4, w % 4), mask_mirror[i][w]);
      end
    foreach (unmapped[i])
      reg_write(unmapped[i], rand32());

    for (int phase = 0; phase < 2; phase++) begin
      // engines 1 and 3 armed, then engines 0 and 2
      if (phase == 0) begin
        reg_write(REG_ARM, 32'hA);
        armed_model[1] = 1'b1;
        armed_model[3] = 1'b1;
      end else begin
        reg_write(REG_DISARM, 32'hA);
        reg_write(REG_ARM, 32'h5);
        armed_model = '{1'b1, 1'b0, 1'b1, 1'b0};
      end
      next_cycle(8);

      // a table access is refused while an engine is armed
      access(1'b0, table_address(phase, table_word[phase][0]), 32'h0, resp, data);
      if (resp != 2'd2 || data != 32'h0)
        fail($sformatf("table read with engines armed: response %0d data 0x%08h, expected 2 and 0", resp, data));

      for (int a = 0; a < 16'h0400; a += 4)
        if (a == REG_TIME_LO) begin
          issued = cycle;
          reg_read(16'(a), data);
          if (data < timestamp_at(issued)[31:0] || data > timestamp_at(cycle)[31:0])
            fail($sformatf("TIME_LO read 0x%08h, outside 0x%08h to 0x%08h", data, timestamp_at(issued),
                           timestamp_at(cycle)));
        end else
          reg_check(16'(a), local_expected(16'(a)));

      // every word of each engine window in the first phase, the mapped
      // ones in the second
      for (int k = 0; k < 4; k++)
        for (int word = 0; word < 1024; word++)
          if (phase == 0 || engine_expected(k, word) != 0 || word < 64
              || (word >= 'h100 && word < 'h100 + 16 * NUM_PAIRS && (word % 16) < 13 && (word % 16) != 7)
              || word == ENGINE_STATUS || word == ENGINE_PARAM)
            engine_check(k, word);
    end
  endtask

  // ==========================================================================
  // limits: counter and timer flags at their bounds
  // ==========================================================================

  // The plan is given by decision cycle, counted from the arming edge A.
  // Every counter counts valid samples (range 0 matches any value) and is
  // stopped and started with its timer by pin 1 at the decisions below.
  localparam int STOP_FIRST  = 24;
  localparam int START_AGAIN = 30;
  localparam int STOP_LAST   = 44;
  localparam int PLAN_LENGTH = STOP_LAST + 6;

  bit        plan_valid [PLAN_LENGTH + 1];
  bit        plan_pin [PLAN_LENGTH + 1];
  bit [39:0] plan_count [PLAN_LENGTH + 1];
  bit [39:0] plan_time [PLAN_LENGTH + 1];

  // Counts come singly, in pairs of cycles and after one or two empty
  // cycles, so that every counter value is held for a cycle and then left
  // with a count. Decisions 1 and 2 see samples captured before the
  // eligible ones, which must not count.
  function automatic void limits_plan();
    int rel, group;
    bit running;
    for (int r = 0; r <= PLAN_LENGTH; r++) begin
      plan_valid[r] = 1'b0;
      plan_pin[r]   = 1'b0;
    end
    plan_valid[1] = 1'b1;
    plan_valid[2] = 1'b1;
    rel   = 3;
    group = 0;
    while (rel <= PLAN_LENGTH) begin
      case (group % 3)
        0: begin
          rel++;
          if (rel <= PLAN_LENGTH)
            plan_valid[rel] = 1'b1;
          rel++;
        end
        1: begin
          plan_valid[rel] = 1'b1;
          rel++;
        end
        default: begin
          rel += 2;
          if (rel <= PLAN_LENGTH)
            plan_valid[rel] = 1'b1;
          rel++;
        end
      endcase
      group++;
    end
    plan_pin[STOP_FIRST]  = 1'b1;
    plan_pin[START_AGAIN] = 1'b1;
    plan_pin[STOP_LAST]   = 1'b1;

    // values after each decision: started at decision 0
    plan_count[0] = '0;
    plan_time[0]  = '0;
    running = 1'b1;
    for (int r = 1; r <= PLAN_LENGTH; r++) begin
      plan_count[r] = plan_count[r - 1] + 40'(running && r >= 3 && plan_valid[r]);
      plan_time[r]  = plan_time[r - 1] + 40'(running);
      if (plan_pin[r])
        running = !running;
    end
  endfunction

  function automatic bit [39:0] pick(bit [39:0] cases [$], int index);
    return cases[index % cases.size()];
  endfunction

  task automatic test_limits();
    bit [39:0] limit_cases [$], low_cases [$], high_cases [$];
    bit [39:0] count_first, count_last, time_first, time_last;
    longint    armed_at;
    int        p, flag [4], index;

    start_run(120000);
    limits_plan();
    count_first = plan_count[STOP_FIRST];
    count_last  = plan_count[PLAN_LENGTH];
    time_first  = plan_time[STOP_FIRST];
    time_last   = plan_time[PLAN_LENGTH];
    limit_cases = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, count_first, count_first + 1, count_last - 1, count_last,
                    count_last + 1, 40'h80_0000_0003, 40'h00_0001_0005};
    low_cases   = '{0, 1, 2, 3, 5, 9, time_first - 1, time_first, time_last - 1, time_last, 20, 27,
                    40'h01_0000_0000, 40'h00_0000_4002};
    high_cases  = '{0, 1, 2, 3, 4, 7, 12, time_first, time_first + 1, time_last, time_last + 1, 26,
                    40'h10_0000_0006, 40'h00_0080_0009, 40'h00_0000_0008};

    // range 0 matches every sample, arm_in[0] arms every engine
    reg_write(range_address(0, 0), 32'h0);
    reg_write(range_address(0, 1), 32'h0);
    reg_write(range_address(0, 2), 32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++) begin
      reg_write(16'h0020 + 16'(4 * k), 32'h1);
      set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0);
      set_actions(k, 0, 0, act_all(START), act_all(START));
      engine_write(k, branch_word(0, 1, COND), SOURCE_ZERO);
      set_branch(k, 1, 0, 45, 1'b0, 2, 1'b0, 1'b0);
      set_actions(k, 1, 0, act_all(STOP), act_all(STOP));
      set_branch(k, 2, 0, 45, 1'b0, 1, 1'b0, 1'b0);
      set_actions(k, 2, 0, act_all(START), act_all(START));
      engine_write(k, branch_word(1, 1, NEXT), 32'h21);
      engine_write(k, branch_word(2, 1, NEXT), 32'h22);
      for (p = 0; p < NUM_PAIRS; p++) begin
        engine_write(k, pair_word(p, EVENT), 32);
        set_bound(k, p, LIMIT_LO, pick(limit_cases, 3 * p + k));
        set_bound(k, p, LOW_LO, pick(low_cases, 5 * p + k));
        set_bound(k, p, HIGH_LO, pick(high_cases, 7 * p + k));
      end
    end

    for (int run = 0; run < 4 * NUM_PAIRS; run++) begin
      // engine k traces flag (k + run / NUM_PAIRS) of pair run % NUM_PAIRS
      p = run % NUM_PAIRS;
      for (int k = 0; k < 4; k++) begin
        flag[k] = (k + run / NUM_PAIRS) % 4;
        index   = 4 * run + k;
        engine_write(k, branch_word(1, 1, COND), flag_source(p, flag[k]));
        engine_write(k, branch_word(2, 1, COND), flag_source(p, flag[k]));
        set_bound(k, p, LIMIT_LO, pick(limit_cases, index));
        set_bound(k, p, LOW_LO, pick(low_cases, 5 * index + 1));
        set_bound(k, p, HIGH_LO, pick(high_cases, 7 * index + 2));
      end

      // arm_in[0] seen at edge armed_at - 3, decision r at armed_at + r
      armed_at = cycle + 8;
      plan_pins(armed_at - 3, 4'h1);
      for (int r = 1; r <= PLAN_LENGTH; r++) begin
        longint decision;
        bit [3:0] expect_bits;
        decision = armed_at + r;
        sample_plan[decision - 5] = {plan_valid[r], rand128()};
        if (plan_pin[r])
          plan_pins(decision - 4, 4'h2);
        for (int k = 0; k < 4; k++) begin
          bit [3:0] flags;
          flags = flags_of(k, p, plan_count[r - 1], plan_time[r - 1]);
          expect_bits[k] = !plan_pin[r] && flags[flag[k]];
          arm_note[4 * (decision + 2) + k] = $sformatf(
              "%s of engine %0d pair %0d at decision %0d after arming: counter %0d, timer %0d, LIMIT %0d, LOW %0d, HIGH %0d",
              flag_name(flag[k]), k, p, r, plan_count[r - 1], plan_time[r - 1], limit_mirror[k][p],
              low_mirror[k][p], high_mirror[k][p]);
        end
        arm_plan[decision + 2] = expect_bits;
      end
      wait_until(armed_at + PLAN_LENGTH + 2);

      // The engines stay armed and keep tracing until the disarm, whose
      // cycle the register port sets, so arm_out is not judged meanwhile.
      arm_watch = 4'h0;
      reg_write(REG_DISARM, 32'hF);
      next_cycle(8);
      arm_watch = 4'hF;
      for (int k = 0; k < 4; k++) begin
        armed_model[k] = 1'b0;
        level_model[k] = 2;
        for (int q = 0; q < NUM_PAIRS; q++) begin
          count_model[k][q]     = count_last;
          time_model[k][q]      = time_last;
          counter_running[k][q] = 1'b0;
          timer_running[k][q]   = 1'b0;
        end
        engine_check(k, ENGINE_STATUS);
        for (int word = COUNT_LO; word <= TIME_HI; word++)
          engine_check(k, pair_word(p, word));
        for (int q = 0; q < NUM_PAIRS; q++)
          engine_check(k, pair_word(q, PAIR_STATUS));
      end
    end
  endtask

  // ==========================================================================
  // actions: every branch of every level, its actions, trigger and level
  // ==========================================================================

  // Level l takes branch 0 on arm_in[1] and branch 1 on arm_in[2], both to
  // level l + 1 with ARM_OUT. Walk w draws new actions for every branch,
  // arms the engines from arm_in[0], goes once round all eight levels and
  // then up to branch w, the only one with TRIGGER. The trigger freezes the
  // counters and timers for the reads.
  task automatic test_actions();
    bit [31:0] counter_code [4][16], timer_code [4][16];
    bit        step_taken [longint];
    int        step_branch [longint];
    longint    armed_at, decision, trigger [4];
    int        target, level, branch, steps;

    start_run(120000);
    reg_write(range_address(0, 0), 32'h0);
    reg_write(range_address(0, 1), 32'h0);
    reg_write(range_address(0, 2), 32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++) begin
      reg_write(16'h0020 + 16'(4 * k), 32'h1);
      for (int b = 0; b < 16; b++)
        set_branch(k, b / 2, b % 2, 45 + b % 2, 1'b0, (b / 2 + 1) % 8, 1'b0, 1'b1);
      for (int p = 0; p < NUM_PAIRS; p++) begin
        engine_write(k, pair_word(p, EVENT), 32);
        set_bound(k, p, LIMIT_LO, 40'(rand_range(0, 12)));
        set_bound(k, p, LOW_LO, 40'(rand_range(0, 20)));
        set_bound(k, p, HIGH_LO, 40'(rand_range(0, 30)));
      end
    end

    for (int walk = 0; walk < 16; walk++) begin
      target = walk;
      for (int k = 0; k < 4; k++) begin
        if (walk > 0)
          engine_write(k, branch_word((walk - 1) / 2, (walk - 1) % 2, NEXT), 32'h20 | 32'(((walk - 1) / 2 + 1) % 8));
        engine_write(k, branch_word(target / 2, target % 2, NEXT), 32'h30 | 32'((target / 2 + 1) % 8));
        for (int b = 0; b < 16; b++) begin
          counter_code[k][b] = rand32() & ACTION_MASK;
          timer_code[k][b]   = rand32() & ACTION_MASK;
          set_actions(k, b / 2, b % 2, counter_code[k][b], timer_code[k][b]);
        end
      end

      // The path takes one step at each level, 1 to 4 cycles apart, with
      // both pins high now and then, where branch 0 wins. On the first
      // round the target's level takes the other branch.
      armed_at = cycle + 8;
      plan_pins(armed_at - 3, 4'h1);
      step_taken.delete();
      step_branch.delete();
      decision = armed_at + rand_range(1, 3);
      level    = 0;
      steps    = 0;
      forever begin
        if (steps >= 8 && level == target / 2)
          branch = target % 2;
        else if (level == target / 2)
          branch = 1 - target % 2;
        else
          branch = rand_range(0, 1);
        plan_pins(decision - 4, branch == 0 ? (rand_range(0, 3) == 0 ? 4'h6 : 4'h2) : 4'h4);
        step_taken[decision]   = 1'b1;
        step_branch[decision]  = 2 * level + branch;
        arm_plan[decision + 2] = 4'hF;
        if (steps >= 8 && level == target / 2)
          break;
        level = (level + 1) % 8;
        steps++;
        decision += rand_range(1, 4);
      end

      // samples, 70 percent valid, and the counts they give
      for (longint y = armed_at + 1; y <= decision; y++)
        sample_plan[y - 5] = {rand_range(0, 9) < 7, rand128()};
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < NUM_PAIRS; p++) begin
          count_model[k][p]     = '0;
          time_model[k][p]      = '0;
          counter_running[k][p] = 1'b0;
          timer_running[k][p]   = 1'b0;
        end
        for (longint y = armed_at; y <= decision; y++)
          for (int p = 0; p < NUM_PAIRS; p++) begin
            int counter_action, timer_action;
            counter_action = 0;
            timer_action   = 0;
            if (step_taken.exists(y)) begin
              counter_action = int'(counter_code[k][step_branch[y]] >> (2 * p)) & 3;
              timer_action   = int'(timer_code[k][step_branch[y]] >> (2 * p)) & 3;
            end
            if (counter_action == RESET)
              count_model[k][p] = '0;
            else if (counter_running[k][p] && y >= armed_at + 3 && sample_plan[y - 5][128])
              count_model[k][p]++;
            if (timer_action == RESET)
              time_model[k][p] = '0;
            else if (timer_running[k][p])
              time_model[k][p]++;
            if (counter_action == START || counter_action == STOP)
              counter_running[k][p] = counter_action == START;
            if (timer_action == START || timer_action == STOP)
              timer_running[k][p] = timer_action == START;
          end
        armed_model[k] = 1'b0;
        level_model[k] = (target / 2 + 1) % 8;
        trigger[k]     = decision + 1;
      end
      plan_reports(trigger);
      wait_until(decision + 10);

      for (int k = 0; k < 4; k++) begin
        engine_check(k, ENGINE_STATUS);
        for (int p = 0; p < NUM_PAIRS; p++) begin
          engine_check(k, pair_word(p, COUNT_LO));
          engine_check(k, pair_word(p, TIME_LO));
          engine_check(k, pair_word(p, PAIR_STATUS));
        end
      end
    end
  endtask
