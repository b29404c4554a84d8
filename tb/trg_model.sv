// ============================================================================
// trg_model.sv: cycle reference model of the trigger subsystem
// ============================================================================

`include "trg_params.vh"

package trg_model_pkg;

  localparam int NUM_PAIRS      = `TRG_NUM_PAIRS;
  localparam int ENGINES        = 4;
  localparam int DEPTH          = 6;
  localparam int MAX_CANDIDATES = 512;

  localparam bit [1:0] OKAY   = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  typedef enum int {EXEC_NONE, EXEC_WAIT, EXEC_DONE} exec_t;

  // ==========================================================================
  // Word tables
  // ==========================================================================

  // One copy of the tables serves every candidate: a table access is refused
  // while an engine is armed, so no candidate can see a different table.
  class trg_tables;
    bit [31:0] word [8][512];
    bit        known [8][512];

    function bit [31:0] slice_bits(int slice, bit [7:0] index);
      return word[slice / 2][(slice % 2) * 256 + int'(index)];
    endfunction

    function bit slice_known(int slice, bit [7:0] index);
      return known[slice / 2][(slice % 2) * 256 + int'(index)];
    endfunction

    // bit p set when pattern p matches, with the bits that are known
    function void lookup(bit [127:0] data, output bit [31:0] match, output bit [31:0] sure);
      bit [31:0] hits;
      bit [31:0] missed;
      bit        complete;
      hits     = '1;
      missed   = '0;
      complete = 1'b1;
      for (int s = 0; s < 16; s++) begin
        bit [7:0]  index;
        bit [31:0] bits;
        index = data[8 * s +: 8];
        bits  = slice_bits(s, index);
        if (slice_known(s, index)) begin
          hits   = hits & bits;
          missed = missed | ~bits;
        end else
          complete = 1'b0;
      end
      if (complete) begin
        match = hits;
        sure  = '1;
      end else begin
        match = '0;
        sure  = missed;
      end
    endfunction
  endclass

  // ==========================================================================
  // One candidate state of the subsystem
  // ==========================================================================

  class trg_state;
    trg_tables tables;

    // global configuration
    bit [7:0]  arm_source [ENGINES];
    bit [1:0]  range_group [8];
    bit [31:0] range_low [8];
    bit [31:0] range_high [8];
    bit [31:0] edge_rise [4][4];
    bit [31:0] edge_fall [4][4];
    bit [15:0] time_high;

    // engine configuration
    bit [8:0]  cond [ENGINES][16];
    bit [5:0]  next [ENGINES][16];
    bit [31:0] counter_action [ENGINES][16];
    bit [31:0] timer_action [ENGINES][16];
    bit [5:0]  event_select [ENGINES][NUM_PAIRS];
    bit [39:0] limit [ENGINES][NUM_PAIRS];
    bit [39:0] low [ENGINES][NUM_PAIRS];
    bit [39:0] high [ENGINES][NUM_PAIRS];

    // engine state
    bit        armed [ENGINES];
    bit [2:0]  level [ENGINES];
    int        age [ENGINES];
    bit [39:0] counter [ENGINES][NUM_PAIRS];
    bit [39:0] timer [ENGINES][NUM_PAIRS];
    bit        counter_run [ENGINES][NUM_PAIRS];
    bit        timer_run [ENGINES][NUM_PAIRS];
    bit [3:0]  flags [ENGINES][NUM_PAIRS];
    bit        trigger [ENGINES];
    bit        arm_pulse [ENGINES];

    // arm matrix
    longint    arm_edge [ENGINES];
    longint    disarm_edge [ENGINES];
    bit        held [ENGINES];
    bit        soft_arm [ENGINES];
    bit        soft_disarm [ENGINES];

    // report unit
    bit        pending [ENGINES];
    bit [47:0] pending_time [ENGINES];
    bit [1:0]  pointer;
    bit        strobe;
    bit [1:0]  strobe_engine;
    bit [47:0] strobe_time;
    bit [3:0]  arm_out;
    bit [47:0] timestamp;
    int        reset_age;

    // captured samples, newest first
    bit        sample_valid [DEPTH];
    bit [47:0] sample_events [DEPTH];
    bit [31:0] sample_sure [DEPTH];

    // access being resolved
    exec_t     exec;
    bit [1:0]  exec_resp;
    bit [31:0] exec_data;
    bit        exec_any;
    longint    exec_edge;

    // set when a decision needed a table word that was never written
    bit        unknown_used;

    function new(trg_tables common);
      tables = common;
      clear();
    endfunction

    function trg_state copy();
      trg_state twin;
      twin = new this;
      return twin;
    endfunction

    function bit same(trg_state other);
      if (exec != other.exec || exec_resp != other.exec_resp || exec_data != other.exec_data
          || exec_any != other.exec_any || pointer != other.pointer || strobe != other.strobe
          || strobe_engine != other.strobe_engine || strobe_time != other.strobe_time
          || arm_out != other.arm_out || timestamp != other.timestamp
          || reset_age != other.reset_age || unknown_used != other.unknown_used
          || time_high != other.time_high)
        return 1'b0;
      for (int k = 0; k < ENGINES; k++) begin
        if (armed[k] != other.armed[k] || level[k] != other.level[k] || age[k] != other.age[k]
            || trigger[k] != other.trigger[k] || arm_pulse[k] != other.arm_pulse[k]
            || arm_edge[k] != other.arm_edge[k] || disarm_edge[k] != other.disarm_edge[k]
            || held[k] != other.held[k] || soft_arm[k] != other.soft_arm[k]
            || soft_disarm[k] != other.soft_disarm[k] || pending[k] != other.pending[k]
            || pending_time[k] != other.pending_time[k] || arm_source[k] != other.arm_source[k])
          return 1'b0;
        for (int p = 0; p < NUM_PAIRS; p++)
          if (counter[k][p] != other.counter[k][p] || timer[k][p] != other.timer[k][p]
              || counter_run[k][p] != other.counter_run[k][p] || timer_run[k][p] != other.timer_run[k][p]
              || flags[k][p] != other.flags[k][p] || event_select[k][p] != other.event_select[k][p]
              || limit[k][p] != other.limit[k][p] || low[k][p] != other.low[k][p]
              || high[k][p] != other.high[k][p])
            return 1'b0;
        for (int b = 0; b < 16; b++)
          if (cond[k][b] != other.cond[k][b] || next[k][b] != other.next[k][b]
              || counter_action[k][b] != other.counter_action[k][b]
              || timer_action[k][b] != other.timer_action[k][b])
            return 1'b0;
      end
      for (int j = 0; j < DEPTH; j++)
        if (sample_valid[j] != other.sample_valid[j] || sample_events[j] != other.sample_events[j]
            || sample_sure[j] != other.sample_sure[j])
          return 1'b0;
      for (int i = 0; i < 8; i++)
        if (range_group[i] != other.range_group[i] || range_low[i] != other.range_low[i]
            || range_high[i] != other.range_high[i])
          return 1'b0;
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 4; w++)
          if (edge_rise[i][w] != other.edge_rise[i][w] || edge_fall[i][w] != other.edge_fall[i][w])
            return 1'b0;
      return 1'b1;
    endfunction

    // hash of the whole state, so that merging compares only likely twins
    function longint unsigned signature();
      longint unsigned h;
      h = 64'hCBF2_9CE4_8422_2325;
      h = (h ^ longint'(exec)) * 64'h100_0000_01B3;
      h = (h ^ {exec_any, exec_resp, exec_data}) * 64'h100_0000_01B3;
      h = (h ^ {pointer, strobe, strobe_engine, arm_out, time_high}) * 64'h100_0000_01B3;
      h = (h ^ strobe_time) * 64'h100_0000_01B3;
      h = (h ^ timestamp) * 64'h100_0000_01B3;
      for (int k = 0; k < ENGINES; k++) begin
        h = (h ^ {armed[k], level[k], trigger[k], arm_pulse[k], held[k], soft_arm[k], soft_disarm[k],
                  pending[k], arm_source[k], 8'(age[k])}) * 64'h100_0000_01B3;
        h = (h ^ arm_edge[k] ^ (disarm_edge[k] << 20) ^ pending_time[k]) * 64'h100_0000_01B3;
        for (int p = 0; p < NUM_PAIRS; p++) begin
          h = (h ^ counter[k][p] ^ (timer[k][p] << 24)) * 64'h100_0000_01B3;
          h = (h ^ {flags[k][p], counter_run[k][p], timer_run[k][p], event_select[k][p]}
                 ^ limit[k][p] ^ (low[k][p] << 8) ^ (high[k][p] << 16)) * 64'h100_0000_01B3;
        end
        for (int b = 0; b < 16; b++)
          h = (h ^ {cond[k][b], next[k][b]} ^ (counter_action[k][b] << 16) ^ (64'(timer_action[k][b]) << 32))
              * 64'h100_0000_01B3;
      end
      for (int j = 0; j < DEPTH; j++)
        h = (h ^ sample_events[j] ^ (64'(sample_valid[j]) << 63) ^ (64'(sample_sure[j]) << 16))
            * 64'h100_0000_01B3;
      for (int i = 0; i < 8; i++)
        h = (h ^ range_low[i] ^ (64'(range_high[i]) << 32) ^ range_group[i]) * 64'h100_0000_01B3;
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 4; w++)
          h = (h ^ edge_rise[i][w] ^ (64'(edge_fall[i][w]) << 32)) * 64'h100_0000_01B3;
      return h;
    endfunction

    // first field in which two states differ, for failure messages
    function string difference(trg_state other);
      if (exec != other.exec || exec_resp != other.exec_resp || exec_data != other.exec_data)
        return "access result";
      if (pointer != other.pointer || strobe != other.strobe || strobe_time != other.strobe_time
          || strobe_engine != other.strobe_engine || arm_out != other.arm_out)
        return "report outputs";
      if (timestamp != other.timestamp || time_high != other.time_high)
        return "timestamp";
      for (int k = 0; k < ENGINES; k++) begin
        if (armed[k] != other.armed[k] || arm_edge[k] != other.arm_edge[k] || held[k] != other.held[k]
            || disarm_edge[k] != other.disarm_edge[k] || soft_arm[k] != other.soft_arm[k]
            || soft_disarm[k] != other.soft_disarm[k])
          return $sformatf("arming of engine %0d", k);
        if (level[k] != other.level[k] || age[k] != other.age[k] || trigger[k] != other.trigger[k]
            || arm_pulse[k] != other.arm_pulse[k])
          return $sformatf("sequencer of engine %0d", k);
        if (pending[k] != other.pending[k] || pending_time[k] != other.pending_time[k])
          return $sformatf("pending report of engine %0d", k);
        if (arm_source[k] != other.arm_source[k])
          return $sformatf("ARM_SOURCE of engine %0d", k);
        for (int p = 0; p < NUM_PAIRS; p++) begin
          if (counter[k][p] != other.counter[k][p] || counter_run[k][p] != other.counter_run[k][p])
            return $sformatf("counter %0d of engine %0d", p, k);
          if (timer[k][p] != other.timer[k][p] || timer_run[k][p] != other.timer_run[k][p])
            return $sformatf("timer %0d of engine %0d", p, k);
          if (flags[k][p] != other.flags[k][p])
            return $sformatf("flags %0d of engine %0d", p, k);
          if (event_select[k][p] != other.event_select[k][p] || limit[k][p] != other.limit[k][p]
              || low[k][p] != other.low[k][p] || high[k][p] != other.high[k][p])
            return $sformatf("pair %0d registers of engine %0d", p, k);
        end
        for (int b = 0; b < 16; b++)
          if (cond[k][b] != other.cond[k][b] || next[k][b] != other.next[k][b]
              || counter_action[k][b] != other.counter_action[k][b]
              || timer_action[k][b] != other.timer_action[k][b])
            return $sformatf("branch %0d of engine %0d", b, k);
      end
      for (int i = 0; i < 8; i++)
        if (range_group[i] != other.range_group[i] || range_low[i] != other.range_low[i]
            || range_high[i] != other.range_high[i])
          return $sformatf("range recognizer %0d", i);
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 4; w++)
          if (edge_rise[i][w] != other.edge_rise[i][w] || edge_fall[i][w] != other.edge_fall[i][w])
            return $sformatf("edge recognizer %0d", i);
      if (!same(other))
        return "captured samples";
      return "nothing";
    endfunction

    // ------------------------------------------------------------------------
    // Reset by rst_n
    // ------------------------------------------------------------------------

    function void clear();
      for (int k = 0; k < ENGINES; k++) begin
        arm_source[k]  = '0;
        armed[k]       = 1'b0;
        level[k]       = '0;
        age[k]         = 0;
        trigger[k]     = 1'b0;
        arm_pulse[k]   = 1'b0;
        arm_edge[k]    = -1;
        disarm_edge[k] = -1;
        held[k]        = 1'b0;
        soft_arm[k]    = 1'b0;
        soft_disarm[k] = 1'b0;
        pending[k]     = 1'b0;
        pending_time[k] = '0;
        for (int b = 0; b < 16; b++) begin
          cond[k][b]           = '0;
          next[k][b]           = '0;
          counter_action[k][b] = '0;
          timer_action[k][b]   = '0;
        end
        for (int p = 0; p < NUM_PAIRS; p++) begin
          event_select[k][p] = '0;
          limit[k][p]        = '0;
          low[k][p]          = '0;
          high[k][p]         = '0;
          counter[k][p]      = '0;
          timer[k][p]        = '0;
          counter_run[k][p]  = 1'b0;
          timer_run[k][p]    = 1'b0;
          flags[k][p]        = '0;
        end
      end
      for (int i = 0; i < 8; i++) begin
        range_group[i] = '0;
        range_low[i]   = '0;
        range_high[i]  = '0;
      end
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 4; w++) begin
          edge_rise[i][w] = '0;
          edge_fall[i][w] = '0;
        end
      time_high     = '0;
      pointer       = '0;
      strobe        = 1'b0;
      strobe_engine = '0;
      strobe_time   = '0;
      arm_out       = '0;
      timestamp     = '0;
      reset_age     = 0;
      for (int j = 0; j < DEPTH; j++) begin
        sample_valid[j]  = 1'b0;
        sample_events[j] = '0;
        sample_sure[j]   = '1;
      end
      exec         = EXEC_NONE;
      exec_resp    = OKAY;
      exec_data    = '0;
      exec_any     = 1'b0;
      exec_edge    = 0;
      unknown_used = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Flags and conditions
    // ------------------------------------------------------------------------

    function bit [3:0] flag_value(int k, int p, bit [39:0] count, bit [39:0] time_value);
      bit reached, above, below;
      reached = count >= limit[k][p];
      above   = time_value > low[k][p];
      below   = time_value < high[k][p];
      return {above & below, below, above, reached};
    endfunction

    function bit eligible(int k, int source, bit valid);
      if (source >= 40 && source < 44)
        return valid && age[k] >= 4;
      return valid && age[k] >= 3;
    endfunction

    function bit condition(int k, int branch, bit valid, bit [47:0] events, bit [31:0] sure);
      int source;
      bit invert;
      source = int'(cond[k][branch][6:0]);
      invert = cond[k][branch][8];
      if (source < 44) begin
        if (!eligible(k, source, valid))
          return 1'b0;
        if (source < 32 && !sure[source])
          unknown_used = 1'b1;
        return events[source] ^ invert;
      end
      if (source < 48)
        return events[source] ^ invert;
      if (source < 48 + 4 * NUM_PAIRS)
        return flags[k][(source - 48) / 4][(source - 48) % 4] ^ invert;
      if (source == 127)
        return !invert;
      return invert;
    endfunction

    // ------------------------------------------------------------------------
    // One rising edge of clk: state of cycle e from the state of cycle e-1
    // ------------------------------------------------------------------------

    function void step(longint e, bit valid, bit [127:0] data, bit prev_valid,
                       bit [127:0] prev_data, bit [3:0] pins, bit [31:0] words, bit [31:0] words_sure);
      bit [3:0]  old_trigger, old_pulse, old_pending, waiting;
      bit [47:0] stamp;
      bit [47:0] events;

      if (reset_age < 16)
        reset_age++;
      if (reset_age <= 2)
        stamp = '0;
      else
        stamp = timestamp + 48'd1;
      timestamp = stamp;

      for (int k = 0; k < ENGINES; k++) begin
        old_trigger[k] = trigger[k];
        old_pulse[k]   = arm_pulse[k];
        old_pending[k] = pending[k];
      end

      // arm matrix, requests of cycle e-1
      for (int k = 0; k < ENGINES; k++) begin
        bit request;
        request = soft_arm[k]
                | |(sample_events[0][47:44] & arm_source[k][3:0])
                | |(old_pulse & arm_source[k][7:4]);
        if (soft_disarm[k]) begin
          disarm_edge[k] = e + 2;
          held[k]        = 1'b0;
          request        = 1'b0;
        end
        if (request || held[k]) begin
          // a report on the port in this cycle has not been sent yet
          if (old_trigger[k] || old_pending[k] || (strobe && int'(strobe_engine) == k))
            held[k] = 1'b1;
          else begin
            held[k] = 1'b0;
            if (!armed[k] && arm_edge[k] < 0)
              arm_edge[k] = e + 2;
          end
        end
        soft_arm[k]    = 1'b0;
        soft_disarm[k] = 1'b0;
      end

      // report unit, triggers of cycle e-1
      waiting = old_trigger | old_pending;
      if (waiting != '0) begin
        int winner;
        winner = -1;
        for (int i = 0; i < ENGINES; i++) begin
          int k;
          k = (int'(pointer) + i) % ENGINES;
          if (winner < 0 && waiting[k])
            winner = k;
        end
        strobe        = 1'b1;
        strobe_engine = 2'(winner);
        strobe_time   = old_pending[winner] ? pending_time[winner] : stamp;
        pointer       = 2'(winner + 1);
        for (int k = 0; k < ENGINES; k++)
          if (waiting[k] && k != winner && !old_pending[k]) begin
            pending[k]      = 1'b1;
            pending_time[k] = stamp;
          end
        pending[winner] = 1'b0;
      end else
        strobe = 1'b0;
      arm_out = old_pulse;

      // engines, decisions of cycle e-1 on the sample captured at edge e-5
      for (int k = 0; k < ENGINES; k++) begin
        int taken;
        bit deciding;
        taken    = -1;
        deciding = armed[k] && disarm_edge[k] != e;
        if (deciding) begin
          if (condition(k, 2 * int'(level[k]), sample_valid[4], sample_events[4], sample_sure[4]))
            taken = 2 * int'(level[k]);
          else if (condition(k, 2 * int'(level[k]) + 1, sample_valid[4], sample_events[4], sample_sure[4]))
            taken = 2 * int'(level[k]) + 1;
        end

        for (int p = 0; p < NUM_PAIRS; p++) begin
          bit [1:0] counter_code, timer_code;
          bit       counted;
          int       selected;
          counter_code = '0;
          timer_code   = '0;
          if (taken >= 0) begin
            counter_code = counter_action[k][taken][2 * p +: 2];
            timer_code   = timer_action[k][taken][2 * p +: 2];
          end
          if (deciding) begin
            selected = int'(event_select[k][p]);
            counted  = 1'b0;
            if (counter_run[k][p] && selected < 48 && eligible(k, selected, sample_valid[4])) begin
              if (selected < 32 && !sample_sure[4][selected])
                unknown_used = 1'b1;
              counted = sample_events[4][selected];
            end
            if (counter_code == 2'd3)
              counter[k][p] = '0;
            else if (counted)
              counter[k][p] = counter[k][p] + 40'd1;
            if (timer_code == 2'd3)
              timer[k][p] = '0;
            else if (timer_run[k][p])
              timer[k][p] = timer[k][p] + 40'd1;
            if (counter_code == 2'd1)
              counter_run[k][p] = 1'b1;
            else if (counter_code == 2'd2)
              counter_run[k][p] = 1'b0;
            if (timer_code == 2'd1)
              timer_run[k][p] = 1'b1;
            else if (timer_code == 2'd2)
              timer_run[k][p] = 1'b0;
          end
          flags[k][p] = flag_value(k, p, counter[k][p], timer[k][p]);
        end

        trigger[k]   = 1'b0;
        arm_pulse[k] = 1'b0;
        if (taken >= 0) begin
          level[k]     = next[k][taken][2:0];
          trigger[k]   = next[k][taken][4];
          arm_pulse[k] = next[k][taken][5];
          if (next[k][taken][4])
            armed[k] = 1'b0;
        end
        // the age matters only while armed, so a disarmed engine keeps none
        if (!armed[k])
          age[k] = 0;
        else if (age[k] < 8)
          age[k]++;

        // arming and disarming at edge e
        if (arm_edge[k] == e && disarm_edge[k] == e)
          arm_edge[k] = -1;
        if (arm_edge[k] == e) begin
          arm_edge[k] = -1;
          armed[k]    = 1'b1;
          level[k]    = '0;
          age[k]      = 0;
          for (int p = 0; p < NUM_PAIRS; p++) begin
            counter[k][p]     = '0;
            timer[k][p]       = '0;
            counter_run[k][p] = 1'b0;
            timer_run[k][p]   = 1'b0;
            flags[k][p]       = flag_value(k, p, '0, '0);
          end
        end
        if (disarm_edge[k] == e) begin
          disarm_edge[k] = -1;
          armed[k]       = 1'b0;
          age[k]         = 0;
        end
      end

      // sample captured at edge e
      events = '0;
      if (valid) begin
        events[31:0] = words;
        for (int i = 0; i < 8; i++) begin
          bit [31:0] value;
          value = data[32 * int'(range_group[i]) +: 32];
          events[32 + i] = value >= range_low[i] && value <= range_high[i];
        end
        if (prev_valid)
          for (int i = 0; i < 4; i++) begin
            bit hit;
            hit = 1'b0;
            for (int w = 0; w < 4; w++)
              hit |= |((edge_rise[i][w] & ~prev_data[32 * w +: 32] & data[32 * w +: 32])
                     | (edge_fall[i][w] & prev_data[32 * w +: 32] & ~data[32 * w +: 32]));
            events[40 + i] = hit;
          end
      end
      events[47:44] = pins;
      for (int j = DEPTH - 1; j > 0; j--) begin
        sample_valid[j]  = sample_valid[j - 1];
        sample_events[j] = sample_events[j - 1];
        sample_sure[j]   = sample_sure[j - 1];
      end
      sample_valid[0]  = valid;
      sample_events[0] = events;
      sample_sure[0]   = valid ? words_sure : '1;
    endfunction

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    function bit table_open();
      for (int k = 0; k < ENGINES; k++)
        if (armed[k] || arm_edge[k] >= 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit [31:0] action_mask();
      return (NUM_PAIRS >= 16) ? 32'hFFFF_FFFF : ((32'd1 << (2 * NUM_PAIRS)) - 32'd1);
    endfunction

    function bit [1:0] write_register(bit [15:0] address, bit [31:0] data);
      bit [15:0] a;
      a = {address[15:2], 2'b00};
      if (a < 16'h0100) begin
        if (a == 16'h0010)
          for (int k = 0; k < ENGINES; k++)
            soft_arm[k] |= data[k];
        else if (a == 16'h0014)
          for (int k = 0; k < ENGINES; k++)
            soft_disarm[k] |= data[k];
        else if (a >= 16'h0020 && a < 16'h0030)
          arm_source[(a - 16'h0020) / 4] = data[7:0];
      end else if (a < 16'h0180) begin
        int i;
        i = int'((a - 16'h0100) >> 4);
        case (a[3:2])
          2'd0: range_group[i] = data[1:0];
          2'd1: range_low[i]   = data;
          2'd2: range_high[i]  = data;
          default: ;
        endcase
      end else if (a >= 16'h0200 && a < 16'h0280) begin
        int i;
        i = int'((a - 16'h0200) >> 5);
        if (a[4])
          edge_fall[i][a[3:2]] = data;
        else
          edge_rise[i][a[3:2]] = data;
      end else if (a >= 16'h4000 && a < 16'h8000) begin
        return table_open() ? OKAY : SLVERR;
      end else if (a >= 16'h8000 && a < 16'hC000) begin
        int k, offset;
        k      = int'(a[13:12]);
        offset = int'(a[11:0]);
        if (offset < 16'h100) begin
          int b;
          b = offset / 16;
          case (a[3:2])
            2'd0: cond[k][b]           = data[8:0] & 9'h17F;
            2'd1: next[k][b]           = data[5:0] & 6'h37;
            2'd2: counter_action[k][b] = data & action_mask();
            2'd3: timer_action[k][b]   = data & action_mask();
          endcase
        end else if (offset >= 16'h400 && offset < 16'h800) begin
          int p;
          p = (offset - 16'h400) / 64;
          if (p < NUM_PAIRS)
            case (offset % 64)
              16'h00: event_select[k][p]  = data[5:0];
              16'h04: limit[k][p][31:0]   = data;
              16'h08: limit[k][p][39:32]  = data[7:0];
              16'h0C: low[k][p][31:0]     = data;
              16'h10: low[k][p][39:32]    = data[7:0];
              16'h14: high[k][p][31:0]    = data;
              16'h18: high[k][p][39:32]   = data[7:0];
              default: ;
            endcase
        end
      end
      return OKAY;
    endfunction

    // result in exec_resp, exec_data and exec_any
    function void read_register(bit [15:0] address);
      bit [15:0] a;
      bit [1:0]  resp;
      bit [31:0] data;
      bit        any;
      a    = {address[15:2], 2'b00};
      resp = OKAY;
      data = '0;
      any  = 1'b0;
      if (a < 16'h0100) begin
        case (a)
          16'h0000: data = 32'h5452_4701;
          16'h0004: data = 32'h40 | 32'(NUM_PAIRS);
          // a report counts as pending until the cycle that sends it has ended
          16'h0018: for (int k = 0; k < ENGINES; k++) begin
                      data[k]     = armed[k];
                      data[4 + k] = pending[k] || (strobe && int'(strobe_engine) == k);
                    end
          16'h0040: begin
                      data      = timestamp[31:0];
                      time_high = timestamp[47:32];
                    end
          16'h0044: data = {16'h0, time_high};
          default:  if (a >= 16'h0020 && a < 16'h0030)
                      data = {24'h0, arm_source[(a - 16'h0020) / 4]};
        endcase
      end else if (a < 16'h0180) begin
        int i;
        i = int'((a - 16'h0100) >> 4);
        case (a[3:2])
          2'd0: data = {30'h0, range_group[i]};
          2'd1: data = range_low[i];
          2'd2: data = range_high[i];
          default: ;
        endcase
      end else if (a >= 16'h0200 && a < 16'h0280) begin
        int i;
        i = int'((a - 16'h0200) >> 5);
        data = a[4] ? edge_fall[i][a[3:2]] : edge_rise[i][a[3:2]];
      end else if (a >= 16'h4000 && a < 16'h8000) begin
        if (!table_open())
          resp = SLVERR;
        else begin
          int m, w;
          m    = int'(a[13:11]);
          w    = int'(a[10:2]);
          data = tables.word[m][w];
          any  = !tables.known[m][w];
        end
      end else if (a >= 16'h8000 && a < 16'hC000) begin
        int k, offset;
        k      = int'(a[13:12]);
        offset = int'(a[11:0]);
        if (offset < 16'h100) begin
          int b;
          b = offset / 16;
          case (a[3:2])
            2'd0: data = {23'h0, cond[k][b]};
            2'd1: data = {26'h0, next[k][b]};
            2'd2: data = counter_action[k][b];
            2'd3: data = timer_action[k][b];
          endcase
        end else if (offset >= 16'h400 && offset < 16'h800) begin
          int p;
          p = (offset - 16'h400) / 64;
          if (p < NUM_PAIRS)
            case (offset % 64)
              16'h00: data = {26'h0, event_select[k][p]};
              16'h04: data = limit[k][p][31:0];
              16'h08: data = {24'h0, limit[k][p][39:32]};
              16'h0C: data = low[k][p][31:0];
              16'h10: data = {24'h0, low[k][p][39:32]};
              16'h14: data = high[k][p][31:0];
              16'h18: data = {24'h0, high[k][p][39:32]};
              16'h20: data = counter[k][p][31:0];
              16'h24: data = {24'h0, counter[k][p][39:32]};
              16'h28: data = timer[k][p][31:0];
              16'h2C: data = {24'h0, timer[k][p][39:32]};
              16'h30: data = {24'h0, flags[k][p], 2'b00, timer_run[k][p], counter_run[k][p]};
              default: ;
            endcase
        end else if (offset == 16'hF00)
          data = {25'h0, level[k], 3'b000, armed[k]};
        else if (offset == 16'hF04)
          data = 32'(NUM_PAIRS);
      end
      exec_resp = resp;
      exec_data = data;
      exec_any  = any;
    endfunction

    function void execute(bit write, bit [15:0] address, bit [31:0] data, longint e);
      exec      = EXEC_DONE;
      exec_edge = e;
      exec_any  = 1'b0;
      exec_data = '0;
      if (write)
        exec_resp = write_register(address, data);
      else
        read_register(address);
    endfunction
  endclass

  // ==========================================================================
  // Model: the set of candidates that agree with everything seen so far
  // ==========================================================================

  // The register bus executes an access in a cycle that the specification
  // leaves free. Each access therefore forks the state once per cycle of
  // its window, and the DUT's outputs and responses prune the forks. Forks
  // that end in the same state are merged again.
  class trg_model;
    trg_tables tables;
    trg_state  candidates[$];
    longint    edge_number;
    int        reset_age;
    bit        in_reset;
    bit [127:0] prev_data;
    bit         prev_valid;
    string      failure;
    int         widest;

    // access in flight
    bit        access_open;
    bit        access_write;
    bit [15:0] access_address;
    bit [31:0] access_data;
    bit [3:0]  access_strobe;
    longint    access_first;
    longint    access_last;
    bit        access_may_skip;
    bit        access_answered;

    function new();
      trg_state first;
      tables = new;
      for (int m = 0; m < 8; m++)
        for (int w = 0; w < 512; w++) begin
          tables.word[m][w]  = '0;
          tables.known[m][w] = 1'b0;
        end
      first = new(tables);
      candidates.push_back(first);
      edge_number        = 0;
      reset_age   = 0;
      in_reset    = 1'b1;
      prev_data   = '0;
      prev_valid  = 1'b0;
      failure     = "";
      widest      = 1;
      access_open = 1'b0;
    endfunction

    function trg_state first_candidate();
      return candidates[0];
    endfunction

    function bit ok();
      return failure == "";
    endfunction

    function void fail(string message);
      if (failure == "")
        failure = message;
    endfunction

    function bit access_is_table();
      return access_address >= 16'h4000 && access_address < 16'h8000;
    endfunction

    function bit access_is_engine();
      return access_address >= 16'h8000 && access_address < 16'hC000;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void subsystem_reset();
      trg_state only;
      if (access_open && access_write && access_is_table())
        forget_table_word();
      only = candidates[0];
      only.clear();
      candidates.delete();
      candidates.push_back(only);
      access_open = 1'b0;
      in_reset    = 1'b1;
      reset_age   = 0;
      prev_valid  = 1'b0;
    endfunction

    // axi_rst_n with an access in flight: it may still execute, or never
    function void access_abort();
      if (!access_open || access_answered)
        return;
      if (access_write && access_is_table())
        forget_table_word();
      access_may_skip = 1'b1;
      access_answered = 1'b1;
      if (access_last > access_first + 30)
        access_last = access_first + 30;
    endfunction

    function void forget_table_word();
      int m, w;
      m = int'(access_address[13:11]);
      w = int'(access_address[10:2]);
      tables.known[m][w] = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Clock edge
    // ------------------------------------------------------------------------

    function void step(bit reset_low, bit samp_valid, bit [127:0] samp_data, bit [3:0] pins);
      bit        valid;
      bit [31:0] words, sure;
      edge_number++;
      if (reset_low) begin
        subsystem_reset();
        return;
      end
      in_reset = 1'b0;
      if (reset_age < 16)
        reset_age++;
      valid = samp_valid && reset_age >= 6;
      words = '0;
      sure  = '1;
      if (valid)
        tables.lookup(samp_data, words, sure);
      foreach (candidates[i])
        candidates[i].step(edge_number, valid, samp_data, prev_valid, prev_data, pins, words, sure);
      prev_valid = valid;
      prev_data  = samp_data;
      fork_access();
      foreach (candidates[i])
        if (candidates[i].unknown_used)
          fail($sformatf("model: a decision at edge %0d used a table word that was never written",
                         edge_number));
      merge();
    endfunction

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------

    // handshake at edge h, and a read may sample the state of cycle h
    function void access_begin(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      access_open     = 1'b1;
      access_write    = write;
      access_address  = {address[15:2], 2'b00};
      access_data     = data;
      access_strobe   = strobe;
      access_first    = write ? edge_number + 1 : edge_number;
      access_last     = edge_number + 40;
      access_may_skip = 1'b0;
      access_answered = 1'b0;
      foreach (candidates[i])
        candidates[i].exec = EXEC_WAIT;
      fork_access();
      merge();
    endfunction

    function void fork_access();
      int count;
      if (!access_open)
        return;
      count = candidates.size();
      if (edge_number >= access_first && edge_number <= access_last)
        for (int i = 0; i < count; i++)
          if (candidates[i].exec == EXEC_WAIT) begin
            trg_state twin;
            twin = candidates[i].copy();
            twin.execute(access_write, access_address, access_data, edge_number);
            candidates.push_back(twin);
          end
      if (edge_number >= access_last) begin
        trg_state kept[$];
        kept = candidates;
        for (int i = candidates.size() - 1; i >= 0; i--)
          if (candidates[i].exec == EXEC_WAIT) begin
            if (access_may_skip)
              candidates[i].exec = EXEC_NONE;
            else
              candidates.delete(i);
          end
        foreach (candidates[i])
          candidates[i].exec = EXEC_NONE;
        access_open = 1'b0;
        if (candidates.size() == 0) begin
          fail($sformatf("model: no execution cycle of the access to 0x%04h fits the DUT", access_address));
          candidates = kept;
          foreach (candidates[i])
            candidates[i].exec = EXEC_NONE;
        end
      end
      if (candidates.size() > widest)
        widest = candidates.size();
      if (candidates.size() > MAX_CANDIDATES)
        fail($sformatf("model: %0d open alternatives after the access to 0x%04h, differing in %s",
                       candidates.size(), access_address, candidates[0].difference(candidates[1])));
    endfunction

    // response seen in the cycle after edge r, with the model at cycle r
    function void access_response(bit [1:0] resp, bit [31:0] rdata);
      string    expected;
      bit       late_ok;
      trg_state kept[$];
      if (!access_open) begin
        fail("model: response with no access in flight");
        return;
      end
      kept   = candidates;
      expected = "";
      late_ok  = access_write && access_is_engine() && resp == OKAY;
      for (int i = candidates.size() - 1; i >= 0; i--) begin
        trg_state c;
        bit keep;
        c = candidates[i];
        if (c.exec == EXEC_DONE) begin
          keep = c.exec_resp == resp && (access_write || c.exec_any || c.exec_data == rdata);
          if (expected.len() < 200)
            expected = {expected, $sformatf(" %0d/0x%08h@%0d", c.exec_resp, c.exec_data, c.exec_edge)};
        end else
          keep = late_ok;
        if (!keep)
          candidates.delete(i);
      end
      if (candidates.size() == 0) begin
        string kind;
        kind = "read";
        if (access_write)
          kind = "write";
        if (expected == "")
          expected = " nothing";
        fail($sformatf("%s to 0x%04h: response %0d data 0x%08h, model allows%s",
                       kind, access_address, resp, rdata, expected));
        candidates = kept;
        foreach (candidates[i])
          candidates[i].exec = EXEC_NONE;
        access_open = 1'b0;
        return;
      end

      // learn a table word that no write has defined yet
      if (!access_write && access_is_table() && resp == OKAY) begin
        int m, w;
        m = int'(access_address[13:11]);
        w = int'(access_address[10:2]);
        if (!tables.known[m][w]) begin
          tables.word[m][w]  = rdata;
          tables.known[m][w] = 1'b1;
        end
      end
      if (access_write && access_is_table() && resp == OKAY) begin
        int m, w;
        bit [31:0] old;
        m   = int'(access_address[13:11]);
        w   = int'(access_address[10:2]);
        old = tables.word[m][w];
        for (int b = 0; b < 4; b++)
          if (access_strobe[b])
            old[8 * b +: 8] = access_data[8 * b +: 8];
        tables.word[m][w] = old;
        if (access_strobe != 4'hF && !tables.known[m][w])
          tables.known[m][w] = 1'b0;
        else
          tables.known[m][w] = 1'b1;
      end

      access_answered = 1'b1;
      access_last     = late_ok ? edge_number + 3 : edge_number;
      foreach (candidates[i])
        if (candidates[i].exec == EXEC_DONE)
          candidates[i].exec = EXEC_NONE;
      if (!late_ok || edge_number >= access_last) begin
        foreach (candidates[i])
          candidates[i].exec = EXEC_NONE;
        access_open = 1'b0;
      end
      merge();
    endfunction

    // ------------------------------------------------------------------------
    // Outputs of the current cycle
    // ------------------------------------------------------------------------

    function void check_outputs(bit strobe, bit [1:0] engine, bit [47:0] stamp, bit [3:0] arm_out,
                                bit report_values, string where);
      string expected;
      trg_state first;
      if (failure != "")
        return;
      first = candidates[0];
      for (int i = candidates.size() - 1; i >= 0; i--) begin
        trg_state c;
        c = candidates[i];
        if (c.strobe !== strobe || c.arm_out !== arm_out
            || (report_values && (c.strobe_engine !== engine || c.strobe_time !== stamp)))
          candidates.delete(i);
      end
      if (candidates.size() == 0) begin
        fail($sformatf("%s: trig_strobe %b trig_engine %0d trig_timestamp %0d arm_out %b, model %b %0d %0d %b",
                       where, strobe, engine, stamp, arm_out,
                       first.strobe, first.strobe_engine, first.strobe_time, first.arm_out));
        candidates.push_back(first);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Merge candidates that reached the same state
    // ------------------------------------------------------------------------

    function void merge();
      longint unsigned signatures[$];
      if (candidates.size() < 2)
        return;
      foreach (candidates[i])
        signatures.push_back(candidates[i].signature());
      for (int i = candidates.size() - 1; i > 0; i--)
        for (int j = 0; j < i; j++)
          if (signatures[j] == signatures[i] && candidates[j].same(candidates[i])) begin
            candidates.delete(i);
            signatures.delete(i);
            break;
          end
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the bench
    // ------------------------------------------------------------------------

    // a register whose value differs between the open alternatives, or 0
    function bit [15:0] telling_register();
      trg_state first;
      first = candidates[0];
      for (int i = 1; i < candidates.size(); i++) begin
        trg_state other;
        other = candidates[i];
        for (int k = 0; k < ENGINES; k++) begin
          bit [15:0] base;
          base = 16'h8000 + 16'(4096 * k);
          if (first.armed[k] != other.armed[k] || first.level[k] != other.level[k])
            return base + 16'hF00;
          for (int p = 0; p < NUM_PAIRS; p++) begin
            bit [15:0] pair;
            pair = base + 16'h400 + 16'(64 * p);
            if (first.counter[k][p][31:0] != other.counter[k][p][31:0])
              return pair + 16'h20;
            if (first.counter[k][p][39:32] != other.counter[k][p][39:32])
              return pair + 16'h24;
            if (first.timer[k][p][31:0] != other.timer[k][p][31:0])
              return pair + 16'h28;
            if (first.timer[k][p][39:32] != other.timer[k][p][39:32])
              return pair + 16'h2C;
            if (first.flags[k][p] != other.flags[k][p] || first.counter_run[k][p] != other.counter_run[k][p]
                || first.timer_run[k][p] != other.timer_run[k][p])
              return pair + 16'h30;
          end
          if (first.pending[k] != other.pending[k])
            return 16'h0018;
          if (first.arm_source[k] != other.arm_source[k])
            return 16'h0020 + 16'(4 * k);
          for (int b = 0; b < 16; b++) begin
            if (first.cond[k][b] != other.cond[k][b])
              return base + 16'(16 * b);
            if (first.next[k][b] != other.next[k][b])
              return base + 16'(16 * b + 4);
            if (first.counter_action[k][b] != other.counter_action[k][b])
              return base + 16'(16 * b + 8);
            if (first.timer_action[k][b] != other.timer_action[k][b])
              return base + 16'(16 * b + 12);
          end
          for (int p = 0; p < NUM_PAIRS; p++) begin
            bit [15:0] pair;
            pair = base + 16'h400 + 16'(64 * p);
            if (first.event_select[k][p] != other.event_select[k][p])
              return pair;
            if (first.limit[k][p] != other.limit[k][p])
              return pair + (first.limit[k][p][31:0] != other.limit[k][p][31:0] ? 16'h04 : 16'h08);
            if (first.low[k][p] != other.low[k][p])
              return pair + (first.low[k][p][31:0] != other.low[k][p][31:0] ? 16'h0C : 16'h10);
            if (first.high[k][p] != other.high[k][p])
              return pair + (first.high[k][p][31:0] != other.high[k][p][31:0] ? 16'h14 : 16'h18);
          end
        end
        for (int i = 0; i < 8; i++) begin
          if (first.range_group[i] != other.range_group[i])
            return 16'h0100 + 16'(16 * i);
          if (first.range_low[i] != other.range_low[i])
            return 16'h0104 + 16'(16 * i);
          if (first.range_high[i] != other.range_high[i])
            return 16'h0108 + 16'(16 * i);
        end
        for (int i = 0; i < 4; i++)
          for (int w = 0; w < 4; w++) begin
            if (first.edge_rise[i][w] != other.edge_rise[i][w])
              return 16'h0200 + 16'(32 * i + 4 * w);
            if (first.edge_fall[i][w] != other.edge_fall[i][w])
              return 16'h0210 + 16'(32 * i + 4 * w);
          end
      end
      return 16'h0000;
    endfunction

    function string open_difference();
      if (candidates.size() < 2)
        return "nothing";
      return candidates[0].difference(candidates[candidates.size() - 1]);
    endfunction

    function bit settled();
      return candidates.size() == 1 && !access_open;
    endfunction

  endclass

endpackage
