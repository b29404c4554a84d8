diff -ruN a/tb/bench.json b/tb/bench.json
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -36,7 +36,7 @@
     "+test=flags",
     "+test=axi_reset +start=port +verilator+rand+reset+2",
     "+test=resets +start=subsystem +verilator+rand+reset+2",
-    "+test=reports",
+    "+test=reports,triggered",
     "+test=random +seed=1",
     "+test=random +seed=2 +start=both +verilator+rand+reset+2"
   ],
diff -ruN a/tb/trg_model.sv b/tb/trg_model.sv
--- a/tb/trg_model.sv
+++ b/tb/trg_model.sv
@@ -16,6 +16,10 @@
 
   typedef enum int {EXEC_NONE, EXEC_WAIT, EXEC_DONE} exec_t;
 
+  // Set while a run times reads to single cycles: candidates that executed
+  // a read in different cycles are then kept apart although their data agree.
+  bit exact_reads = 1'b0;
+
   // ==========================================================================
   // Word tables
   // ==========================================================================
@@ -101,6 +105,12 @@
     bit        trigger [ENGINES];
     bit        arm_pulse [ENGINES];
 
+    // TRIGGERED flags, and whether each engine has triggered since it was
+    // last armed, kept apart so that the reading rules do not lean on the
+    // flag's own set and clear terms
+    bit        triggered [ENGINES];
+    bit        fired [ENGINES];
+
     // arm matrix
     longint    arm_edge [ENGINES];
     longint    disarm_edge [ENGINES];
@@ -130,6 +140,7 @@
     bit [31:0] exec_data;
     bit        exec_any;
     longint    exec_edge;
+    bit [3:0]  exec_fired;
 
     // set when a decision needed a table word that was never written
     bit        unknown_used;
@@ -147,7 +158,9 @@
 
     function bit same(trg_state other);
       if (exec != other.exec || exec_resp != other.exec_resp || exec_data != other.exec_data
-          || exec_any != other.exec_any || pointer != other.pointer || strobe != other.strobe
+          || exec_any != other.exec_any || exec_fired != other.exec_fired
+          || (exact_reads && exec == EXEC_DONE && exec_edge != other.exec_edge)
+          || pointer != other.pointer || strobe != other.strobe
           || strobe_engine != other.strobe_engine || strobe_time != other.strobe_time
           || arm_out != other.arm_out || timestamp != other.timestamp
           || reset_age != other.reset_age || unknown_used != other.unknown_used
@@ -159,7 +172,8 @@
             || arm_edge[k] != other.arm_edge[k] || disarm_edge[k] != other.disarm_edge[k]
             || held[k] != other.held[k] || soft_arm[k] != other.soft_arm[k]
             || soft_disarm[k] != other.soft_disarm[k] || pending[k] != other.pending[k]
-            || pending_time[k] != other.pending_time[k] || arm_source[k] != other.arm_source[k])
+            || pending_time[k] != other.pending_time[k] || arm_source[k] != other.arm_source[k]
+            || triggered[k] != other.triggered[k] || fired[k] != other.fired[k])
           return 1'b0;
         for (int p = 0; p < NUM_PAIRS; p++)
           if (counter[k][p] != other.counter[k][p] || timer[k][p] != other.timer[k][p]
@@ -200,7 +214,8 @@
       h = (h ^ timestamp) * 64'h100_0000_01B3;
       for (int k = 0; k < ENGINES; k++) begin
         h = (h ^ {armed[k], level[k], trigger[k], arm_pulse[k], held[k], soft_arm[k], soft_disarm[k],
-                  pending[k], arm_source[k], 8'(age[k])}) * 64'h100_0000_01B3;
+                  pending[k], arm_source[k], 8'(age[k]), triggered[k], fired[k]})
+            * 64'h100_0000_01B3;
         h = (h ^ arm_edge[k] ^ (disarm_edge[k] << 20) ^ pending_time[k]) * 64'h100_0000_01B3;
         for (int p = 0; p < NUM_PAIRS; p++) begin
           h = (h ^ counter[k][p] ^ (timer[k][p] << 24)) * 64'h100_0000_01B3;
@@ -241,6 +256,8 @@
           return $sformatf("sequencer of engine %0d", k);
         if (pending[k] != other.pending[k] || pending_time[k] != other.pending_time[k])
           return $sformatf("pending report of engine %0d", k);
+        if (triggered[k] != other.triggered[k] || fired[k] != other.fired[k])
+          return $sformatf("TRIGGERED flag of engine %0d", k);
         if (arm_source[k] != other.arm_source[k])
           return $sformatf("ARM_SOURCE of engine %0d", k);
         for (int p = 0; p < NUM_PAIRS; p++) begin
@@ -292,6 +309,8 @@
         soft_disarm[k] = 1'b0;
         pending[k]     = 1'b0;
         pending_time[k] = '0;
+        triggered[k]   = 1'b0;
+        fired[k]       = 1'b0;
         for (int b = 0; b < 16; b++) begin
           cond[k][b]           = '0;
           next[k][b]           = '0;
@@ -338,6 +357,7 @@
       exec_data    = '0;
       exec_any     = 1'b0;
       exec_edge    = 0;
+      exec_fired   = '0;
       unknown_used = 1'b0;
     endfunction
 
@@ -520,10 +540,18 @@
         else if (age[k] < 8)
           age[k]++;
 
+        // TRIGGERED is set by the edge after the trigger cycle
+        if (old_trigger[k])
+          triggered[k] = 1'b1;
+        if (trigger[k])
+          fired[k] = 1'b1;
+
         // arming and disarming at edge e
         if (arm_edge[k] == e && disarm_edge[k] == e)
           arm_edge[k] = -1;
         if (arm_edge[k] == e) begin
+          triggered[k] = 1'b0;
+          fired[k]     = 1'b0;
           arm_edge[k] = -1;
           armed[k]    = 1'b1;
           level[k]    = '0;
@@ -668,6 +696,8 @@
           16'h0018: for (int k = 0; k < ENGINES; k++) begin
                       data[k]     = armed[k];
                       data[4 + k] = pending[k] || (strobe && int'(strobe_engine) == k);
+                      data[8 + k] = triggered[k] || trigger[k];
+                      exec_fired[k] = fired[k];
                     end
           16'h0040: begin
                       data      = timestamp[31:0];
@@ -747,6 +777,7 @@
       exec_edge = e;
       exec_any  = 1'b0;
       exec_data = '0;
+      exec_fired = '0;
       if (write)
         exec_resp = write_register(address, data);
       else
@@ -784,6 +815,11 @@
     bit        access_may_skip;
     bit        access_answered;
 
+    // cycles in which the last read may have sampled its data
+    longint    read_first;
+    longint    read_last;
+    longint    status_checks;
+
     function new();
       trg_state first;
       tables = new;
@@ -802,6 +838,9 @@
       failure     = "";
       widest      = 1;
       access_open = 1'b0;
+      read_first  = -1;
+      read_last   = -1;
+      status_checks = 0;
     endfunction
 
     function trg_state first_candidate();
@@ -967,6 +1006,8 @@
       kept   = candidates;
       expected = "";
       late_ok  = access_write && access_is_engine() && resp == OKAY;
+      if (!access_write && access_address == 16'h0018 && resp == OKAY)
+        check_status_rules(rdata);
       for (int i = candidates.size() - 1; i >= 0; i--) begin
         trg_state c;
         bit keep;
@@ -1024,9 +1065,20 @@
 
       access_answered = 1'b1;
       access_last     = late_ok ? edge_number + 3 : edge_number;
+      read_first      = -1;
+      read_last       = -1;
       foreach (candidates[i])
-        if (candidates[i].exec == EXEC_DONE)
-          candidates[i].exec = EXEC_NONE;
+        if (!access_write && candidates[i].exec == EXEC_DONE) begin
+          if (read_first < 0 || candidates[i].exec_edge < read_first)
+            read_first = candidates[i].exec_edge;
+          if (candidates[i].exec_edge > read_last)
+            read_last = candidates[i].exec_edge;
+        end
+      foreach (candidates[i])
+        if (candidates[i].exec == EXEC_DONE) begin
+          candidates[i].exec       = EXEC_NONE;
+          candidates[i].exec_fired = '0;
+        end
       if (!late_ok || edge_number >= access_last) begin
         foreach (candidates[i])
           candidates[i].exec = EXEC_NONE;
@@ -1036,6 +1088,36 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // STATUS reading rules
+    // ------------------------------------------------------------------------
+
+    // The DUT's data is judged against the trigger history of the candidates
+    // whose armed and pending bits agree with it. A triggered engine that has
+    // not been armed since must show as armed, pending or TRIGGERED.
+    function void check_status_rules(bit [31:0] rdata);
+      bit [3:0] must_show;
+      int       agreeing;
+      must_show = '1;
+      agreeing  = 0;
+      for (int k = 0; k < ENGINES; k++)
+        if (rdata[k] && rdata[8 + k])
+          fail($sformatf("STATUS 0x%08h shows engine %0d armed with TRIGGERED high", rdata, k));
+      foreach (candidates[i])
+        if (candidates[i].exec == EXEC_DONE && candidates[i].exec_resp == OKAY
+            && candidates[i].exec_data[7:0] == rdata[7:0]) begin
+          agreeing++;
+          must_show &= candidates[i].exec_fired;
+        end
+      if (agreeing == 0)
+        return;
+      status_checks++;
+      for (int k = 0; k < ENGINES; k++)
+        if (must_show[k] && !rdata[k] && !rdata[4 + k] && !rdata[8 + k])
+          fail($sformatf("STATUS 0x%08h shows engine %0d disarmed with no report pending and TRIGGERED low after its trigger",
+                         rdata, k));
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Outputs of the current cycle
     // ------------------------------------------------------------------------
 
@@ -1111,7 +1193,8 @@
                 || first.timer_run[k][p] != other.timer_run[k][p])
               return pair + 16'h30;
           end
-          if (first.pending[k] != other.pending[k])
+          if (first.pending[k] != other.pending[k] || first.triggered[k] != other.triggered[k]
+              || first.trigger[k] != other.trigger[k])
             return 16'h0018;
           if (first.arm_source[k] != other.arm_source[k])
             return 16'h0020 + 16'(4 * k);
diff -ruN a/tb/trg_status_tb.sv b/tb/trg_status_tb.sv
--- a/tb/trg_status_tb.sv
+++ b/tb/trg_status_tb.sv
@@ -0,0 +1,98 @@
+// ============================================================================
+// trg_status_tb.sv: testbench with a STATUS watch on trg_regs
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module trg_status_tb;
+
+  trg_tb bench ();
+
+endmodule
+
+module trg_status_watch (
+    input wire       clk,
+    input wire       rst_n,
+    input wire [3:0] eng_armed,
+    input wire [3:0] report_pending,
+    input wire [3:0] eng_trigger,
+    input wire [3:0] arm_request,
+    input wire [3:0] triggered,
+    input wire [3:0] shown
+);
+
+  int       reset_cycles;
+  bit [3:0] fired;
+  bit [3:0] armed_before;
+  bit [3:0] request_before;
+
+  initial begin
+    reset_cycles = 0;
+    trg_status_pkg::taps++;
+  end
+
+  function automatic void report(string message);
+    if (trg_status_pkg::failure == "")
+      trg_status_pkg::failure = message;
+  endfunction
+
+  // Every register of the cycle has settled at the falling edge of clk.
+  // A random start leaves the core undefined until the engines have taken
+  // their synchronous reset, so the checks start after four cycles of it.
+  always @(negedge clk) begin
+    if (rst_n !== 1'b1) begin
+      if (rst_n === 1'b0 && reset_cycles < 4)
+        reset_cycles++;
+      fired          = '0;
+      armed_before   = '0;
+      request_before = '0;
+    end else if (reset_cycles >= 4) begin
+      trg_status_pkg::cycles++;
+      if ($isunknown({eng_armed, report_pending, eng_trigger, arm_request, triggered, shown}))
+        report("status watch: armed, pending, trigger, arm request or TRIGGERED unknown");
+      for (int k = 0; k < 4; k++) begin
+        bit rose, expected;
+        rose     = eng_armed[k] && !armed_before[k];
+        expected = fired[k] && !rose;
+        fired[k] = eng_trigger[k] || expected;
+        if (eng_trigger[k])
+          trg_status_pkg::triggers++;
+        if (rose)
+          trg_status_pkg::armings++;
+
+        // reading rules on the value that a STATUS read takes
+        if (fired[k] && !eng_armed[k] && !report_pending[k] && !shown[k])
+          report($sformatf("status watch: engine %0d triggered and not armed since, but reads disarmed with no report pending and TRIGGERED low",
+                           k));
+        if (eng_armed[k] && shown[k])
+          report($sformatf("status watch: engine %0d reads armed with TRIGGERED high", k));
+
+        // the flag and the arming that clears it
+        if (triggered[k] !== expected)
+          report($sformatf("status watch: TRIGGERED of engine %0d is %b, expected %b", k, triggered[k], expected));
+        if (eng_trigger[k] && arm_request[k])
+          report($sformatf("status watch: trigger and arming of engine %0d fall on one edge", k));
+        if (rose && !request_before[k])
+          report($sformatf("status watch: engine %0d armed with no arm request in the cycle before", k));
+        if (request_before[k] && !eng_armed[k])
+          report($sformatf("status watch: arm request of engine %0d in the cycle before did not arm it", k));
+      end
+      armed_before   = eng_armed;
+      request_before = arm_request;
+    end
+  end
+
+endmodule
+
+// The sign-off command refuses a main bench that reaches inside the design,
+// and its mutation check flattens trg_regs away, so the watch is bound here.
+bind trg_regs trg_status_watch status_watch (
+  .clk            (clk),
+  .rst_n          (rst_n),
+  .eng_armed      (eng_armed),
+  .report_pending (report_pending),
+  .eng_trigger    (eng_trigger),
+  .arm_request    (arm_request),
+  .triggered      (triggered),
+  .shown          (triggered_status)
+);
diff -ruN a/tb/trg_tb.sv b/tb/trg_tb.sv
--- a/tb/trg_tb.sv
+++ b/tb/trg_tb.sv
@@ -6,6 +6,17 @@
 
 `include "trg_params.vh"
 
+// Filled by the STATUS watch of trg_status_tb, and empty in the other benches
+package trg_status_pkg;
+
+  int     taps     = 0;
+  string  failure  = "";
+  longint cycles   = 0;
+  longint triggers = 0;
+  longint armings  = 0;
+
+endpackage
+
 interface trg_bus;
   logic           clk;
   logic           axi_clk;
@@ -156,6 +167,7 @@
     bit       report_known /*verilator public*/;
     bit       abort_ok /*verilator public*/;
     bit       tracing /*verilator public*/;
+    bit       status_watched /*verilator public*/;
     bit       trace_pins /*verilator public*/;
     string    test_name /*verilator public*/;
     string    start_kind /*verilator public*/;
@@ -210,6 +222,10 @@
                                     gate_closed_checks[g], gate_access_checks[g])};
       if (gates_watched)
         $display("clock gate checks, open/closed cycles/accesses:%s", counts);
+      if (status_watched)
+        $display("status watch: %0d cycles, %0d trigger cycles, %0d armings", trg_status_pkg::cycles,
+                 trg_status_pkg::triggers, trg_status_pkg::armings);
+      $display("STATUS reads judged by the reading rules: %0d", model.status_checks);
       $display("FIGURE cycles %0d", cycle);
       $display("model: widest set of open alternatives %0d", model.widest);
       $display("BENCH PASS");
@@ -354,6 +370,14 @@
       end
       if (cycle > 0 && cycle == watchdog_cycles)
         fail("watchdog: the run did not finish in time");
+      if (status_watched && cycle == 1 && trg_status_pkg::taps != 1)
+        fail($sformatf("STATUS watch bound %0d times, not once", trg_status_pkg::taps));
+      if (trg_status_pkg::failure != "") begin
+        string message;
+        message = trg_status_pkg::failure;
+        trg_status_pkg::failure = "";
+        fail(message);
+      end
 
       if (checking && core_known) begin
         if ($isunknown({trig_strobe, arm_out}))
@@ -934,6 +958,7 @@
       report_known    = 1'b0;
       abort_ok        = 1'b0;
       tracing         = $test$plusargs("trace");
+      status_watched  = $test$plusargs("status_watch");
       trace_pins      = $test$plusargs("trace_pins");
       watchdog_cycles = 200000;
       sample_mode     = SAMPLES_IDLE;
@@ -1009,8 +1034,22 @@
       axi_idle_bus();
     endfunction
 
+    // +test may name several tests, separated by commas, which run one after
+    // the other, each from its own reset
     task run();
-      case (test_name)
+      string name;
+      name = "";
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          run_test(name);
+          name = "";
+        end else
+          name = {name, string'(test_name[i])};
+      finish_run();
+    endtask
+
+    task run_test(string name);
+      case (name)
         "workload":  test_workload();
         "idle":      test_idle();
         "tables":    test_tables();
@@ -1022,9 +1061,9 @@
         "resets":    test_resets();
         "reports":   test_reports();
         "random":    test_random();
-        default:     fail($sformatf("unknown test %s", test_name));
+        "triggered": test_triggered();
+        default:     fail($sformatf("unknown test %s", name));
       endcase
-      finish_run();
     endtask
 
   // ==========================================================================
diff -ruN a/tb/trg_tb_tests.svh b/tb/trg_tb_tests.svh
--- a/tb/trg_tb_tests.svh
+++ b/tb/trg_tb_tests.svh
@@ -366,7 +366,7 @@
     localparam int SETTLE_CYCLES = 8;
 
     task start_run(longint limit);
-      watchdog_cycles = limit;
+      watchdog_cycles = cycle + limit;
       if (start_kind != "") begin
         power_up();
         return;
@@ -441,8 +441,8 @@
         fail("no trigger of engine 0 on the samples after the reset");
       reg_check(branch_address(0, 0, 0, 0), 32'd32);
 
-      // every configuration register reads 0
-      reg_check(REG_STATUS, 32'h0);
+      // every configuration register reads 0, and STATUS shows the trigger
+      reg_check(REG_STATUS, 32'h0000_0100);
       reg_check(REG_TIME_HI, 32'h0);
       for (int k = 0; k < 4; k++)
         reg_check(arm_source_address(k), 32'h0);
@@ -2824,7 +2824,7 @@
             fail($sformatf("engine %0d reported only %0d times under continuous arming", k, counts[k]));
         $display("continuous arming, round %0d: reports %0d %0d %0d %0d",
                  round, counts[0], counts[1], counts[2], counts[3]);
-        reg_check(REG_STATUS, 32'h0);
+        reg_check(REG_STATUS, 32'h0000_0F00);
       end
 
       // a software arm request for an engine whose report waits is held
@@ -2952,3 +2952,241 @@
           reg_read(pair_address(k, p, PAIR_STATUS), data);
         end
     endtask
+
+    // ========================================================================
+    // triggered: TRIGGERED flags of STATUS
+    // ========================================================================
+
+    localparam int ARM_BY_WRITE  = 0;
+    localparam int ARM_BY_PIN    = 1;
+    localparam int ARM_BY_ENGINE = 2;
+
+    function string arm_path_name(int path);
+      case (path)
+        ARM_BY_WRITE: return "an ARM write";
+        ARM_BY_PIN:   return "arm_in";
+        default:      return "another engine's arm output";
+      endcase
+    endfunction
+
+    task expect_status(int k, bit armed, bit pending, bit flag, string what);
+      bit [31:0] data;
+      reg_read(REG_STATUS, data);
+      if (data[k] !== armed || data[4 + k] !== pending || data[8 + k] !== flag)
+        fail($sformatf("%s: STATUS 0x%08h gives engine %0d armed %b pending %b TRIGGERED %b, expected %b %b %b",
+                       what, data, k, data[k], data[4 + k], data[8 + k], armed, pending, flag));
+    endtask
+
+    // Engine (k + 1) % 4 is the source of ARM_BY_ENGINE. It triggers and
+    // pulses its arm output at its first decision.
+    task arm_by(int path, int k);
+      longint seen;
+      int     source;
+      source = (k + 1) % 4;
+      case (path)
+        ARM_BY_WRITE:
+          reg_write(REG_ARM, 32'(1 << k));
+        ARM_BY_PIN: begin
+          reg_write(arm_source_address(k), 32'(1 << (3 - k)));
+          pulse_pins(4'(1 << (3 - k)), seen);
+          next_cycle(6);
+          reg_write(arm_source_address(k), 32'h0);
+        end
+        default: begin
+          set_branch(source, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b1);
+          reg_write(arm_source_address(k), 32'(1 << (4 + source)));
+          reg_write(REG_ARM, 32'(1 << source));
+          next_cycle(10);
+          reg_write(arm_source_address(k), 32'h0);
+          reg_write(branch_address(source, 0, 0, 0), SOURCE_ZERO);
+        end
+      endcase
+      next_cycle(8);
+      settle(8);
+    endtask
+
+    // Engines k and j are armed from arm_in[0] at edge A. Engine k triggers
+    // at its first decision and engine j at its second, so STATUS differs
+    // from every nearby cycle in cycle A (k armed) and in cycle A + 1 (k
+    // triggering while j is still armed). A read whose data the model
+    // accepts for one execution cycle alone was sampled in that cycle.
+    task reads_at_edges(int k, int j, inout int arming_hits, inout int trigger_hits);
+      for (int offset = 0; offset < 12; offset++) begin
+        longint    seen, first, last;
+        bit [31:0] data;
+        axi_tick();
+        fork
+          begin
+            reg_read(REG_STATUS, data);
+            first = model.read_first;
+            last  = model.read_last;
+          end
+          begin
+            next_cycle(offset);
+            pulse_pins(4'h1, seen);
+          end
+        join
+        wait_until(seen + 10);
+        if (count_reports(k, seen + 5, seen + 5) != 1 || count_reports(j, seen + 6, seen + 6) != 1)
+          fail($sformatf("engines %0d and %0d armed at edge %0d did not report in cycles %0d and %0d",
+                         k, j, seen + 3, seen + 5, seen + 6));
+        if (tracing)
+          $display("trace %0d: STATUS read sampled in cycles %0d to %0d, arm_in[0] seen at edge %0d", cycle,
+                   first, last, seen);
+        if (first == last && first == seen + 3) begin
+          arming_hits++;
+          $display("triggered: STATUS read sampled in cycle %0d, where engines %0d and %0d arm: 0x%08h",
+                   first, k, j, data);
+          if (data[k] !== 1'b1 || data[8 + k] !== 1'b0)
+            fail($sformatf("STATUS 0x%08h in the arming cycle of engine %0d", data, k));
+        end
+        if (first == last && first == seen + 4) begin
+          trigger_hits++;
+          $display("triggered: STATUS read sampled in cycle %0d, where engine %0d triggers: 0x%08h",
+                   first, k, data);
+          if (data[k] !== 1'b0 || data[4 + k] !== 1'b0 || data[8 + k] !== 1'b1)
+            fail($sformatf("STATUS 0x%08h in the trigger cycle of engine %0d", data, k));
+        end
+        settle(8);
+      end
+    endtask
+
+    task test_triggered();
+      longint    seen, asserted;
+      bit [31:0] data;
+      int        arming_hits [4];
+      int        trigger_hits [4];
+
+      start_run(60000);
+      for (int k = 0; k < 4; k++)
+        clear_program(k);
+      reg_check(REG_STATUS, 32'h0);
+
+      // each arming path sets up a trigger and clears it again
+      for (int path = ARM_BY_WRITE; path <= ARM_BY_ENGINE; path++)
+        for (int k = 0; k < 4; k++) begin
+          string how;
+          how = arm_path_name(path);
+          set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
+          arm_by(path, k);
+          expect_status(k, 1'b0, 1'b0, 1'b1, $sformatf("trigger after arming by %s", how));
+          reg_write(REG_DISARM, 32'(1 << k));
+          next_cycle(6);
+          expect_status(k, 1'b0, 1'b0, 1'b1, "DISARM after a trigger");
+          expect_status(k, 1'b0, 1'b0, 1'b1, "second read after a trigger");
+          reg_write(branch_address(k, 0, 0, 0), SOURCE_ZERO);
+          arm_by(path, k);
+          expect_status(k, 1'b1, 1'b0, 1'b0, $sformatf("arming by %s after a trigger", how));
+          reg_write(REG_DISARM, 32'(1 << k));
+          next_cycle(6);
+          expect_status(k, 1'b0, 1'b0, 1'b0, "DISARM of an armed engine");
+        end
+
+      // four triggers in one cycle, read while their reports wait
+      for (int k = 0; k < 4; k++)
+        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
+      set_arm_sources(8'h01, 8'h01, 8'h01, 8'h01);
+      for (int offset = 0; offset < 8; offset++) begin
+        fork
+          reg_read(REG_STATUS, data);
+          begin
+            next_cycle(offset);
+            pulse_pins(4'h1, seen);
+          end
+        join
+        next_cycle(10);
+        settle(8);
+      end
+      reg_check(REG_STATUS, 32'h0000_0F00);
+
+      // a trigger that meets reports already waiting
+      set_arm_sources(8'h01, 8'h02, 8'h04, 8'h08);
+      for (int offset = 0; offset < 4; offset++) begin
+        fork
+          reg_read(REG_STATUS, data);
+          begin
+            next_cycle(offset);
+            arm_in = 4'h7;
+            next_cycle();
+            arm_in = 4'h8;
+            next_cycle();
+            arm_in = 4'h0;
+          end
+        join
+        next_cycle(12);
+        settle(8);
+      end
+      reg_check(REG_STATUS, 32'h0000_0F00);
+
+      // Arm requests from arm_in[1] meet the triggers of arm_in[0] in every
+      // cycle of the trigger and of the pending reports, where they are held.
+      // Requests up to one cycle earlier find the engines arming and are
+      // dropped.
+      set_arm_sources(8'h03, 8'h03, 8'h03, 8'h03);
+      for (int offset = 2; offset < 12; offset++) begin
+        longint marker;
+        pulse_pins(4'h1, seen);
+        next_cycle(offset);
+        pulse_pins(4'h2, marker);
+        next_cycle(16);
+        if (count_reports(-1, seen, cycle) != 8)
+          fail($sformatf("%0d reports where an arm request met pending reports %0d cycles after the pin, not 8",
+                         count_reports(-1, seen, cycle), offset));
+        settle(8);
+      end
+      reg_check(REG_STATUS, 32'h0000_0F00);
+
+      // reads in the cycle of an arming and of a trigger
+      axi_jitter  = 1'b0;
+      trg_model_pkg::exact_reads = 1'b1;
+      set_arm_sources(8'h00, 8'h00, 8'h00, 8'h00);
+      for (int k = 0; k < 4; k++) begin
+        int j;
+        j = (k + 1) % 4;
+        arming_hits[k]  = 0;
+        trigger_hits[k] = 0;
+        clear_program(j);
+        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
+        set_branch(j, 0, 0, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0);
+        set_branch(j, 1, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
+        reg_write(arm_source_address(k), 32'h01);
+        reg_write(arm_source_address(j), 32'h01);
+        reads_at_edges(k, j, arming_hits[k], trigger_hits[k]);
+        reg_write(arm_source_address(k), 32'h0);
+        reg_write(arm_source_address(j), 32'h0);
+        clear_program(j);
+      end
+      trg_model_pkg::exact_reads = 1'b0;
+      axi_jitter  = 1'b1;
+      for (int k = 0; k < 4; k++) begin
+        $display("triggered: engine %0d, %0d reads in its arming cycle and %0d in its trigger cycle", k,
+                 arming_hits[k], trigger_hits[k]);
+        if (arming_hits[k] == 0 || trigger_hits[k] == 0)
+          fail($sformatf("no STATUS read could be placed in the arming and in the trigger cycle of engine %0d", k));
+      end
+
+      // Engine 2 waits for an arm_in[3] event and triggers on it while the
+      // register port is held in reset. The flags stay through axi_rst_n.
+      set_branch(2, 0, 0, 47, 1'b0, 0, 1'b1, 1'b0);
+      reg_write(REG_ARM, 32'h4);
+      next_cycle(8);
+      reg_check(REG_STATUS, 32'h0000_0B04);
+      assert_resets(1'b0, 1'b1);
+      asserted = cycle;
+      next_cycle(8);
+      pulse_pins(4'h8, seen);
+      release_at(asserted, 1'b0, 1'b1);
+      if (count_reports(2, seen, cycle) != 1)
+        fail("engine 2 did not trigger while axi_rst_n was asserted");
+      first_access_after_release(1'b0, REG_STATUS, '0, data);
+      if (data != 32'h0000_0F00)
+        fail($sformatf("STATUS 0x%08h after axi_rst_n, expected 0x00000f00", data));
+
+      // rst_n alone clears them
+      assert_resets(1'b1, 1'b0);
+      asserted = cycle;
+      release_at(asserted, 1'b1, 1'b0);
+      first_access_after_release(1'b0, REG_STATUS, '0, data);
+      if (data != 32'h0)
+        fail($sformatf("STATUS 0x%08h after rst_n, expected 0", data));
+    endtask
