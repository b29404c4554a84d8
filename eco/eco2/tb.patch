diff -ruN a/tb/bench.json b/tb/bench.json
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -36,7 +36,7 @@
     "+test=flags",
     "+test=axi_reset +start=port +verilator+rand+reset+2",
     "+test=resets +start=subsystem +verilator+rand+reset+2",
-    "+test=reports,triggered",
+    "+test=reports,triggered,acknowledge",
     "+test=random +seed=1",
     "+test=random +seed=2 +start=both +verilator+rand+reset+2"
   ],
diff -ruN a/tb/trg_model.sv b/tb/trg_model.sv
--- a/tb/trg_model.sv
+++ b/tb/trg_model.sv
@@ -106,11 +106,19 @@
     bit        arm_pulse [ENGINES];
 
     // TRIGGERED flags, and whether each engine has triggered since it was
-    // last armed, kept apart so that the reading rules do not lean on the
+    // last armed or acknowledged, kept apart so that the reading rules do not lean on the
     // flag's own set and clear terms
     bit        triggered [ENGINES];
     bit        fired [ENGINES];
 
+    // SEEN, a STATUS read or write carried to the edge after it executed,
+    // and a trigger that no read has returned yet, on which the reading
+    // rules lean instead of SEEN
+    bit        seen [ENGINES];
+    bit        returned [ENGINES];
+    bit        clear_strobe [ENGINES];
+    bit        unreturned [ENGINES];
+
     // arm matrix
     longint    arm_edge [ENGINES];
     longint    disarm_edge [ENGINES];
@@ -173,7 +181,9 @@
             || held[k] != other.held[k] || soft_arm[k] != other.soft_arm[k]
             || soft_disarm[k] != other.soft_disarm[k] || pending[k] != other.pending[k]
             || pending_time[k] != other.pending_time[k] || arm_source[k] != other.arm_source[k]
-            || triggered[k] != other.triggered[k] || fired[k] != other.fired[k])
+            || triggered[k] != other.triggered[k] || fired[k] != other.fired[k]
+            || seen[k] != other.seen[k] || returned[k] != other.returned[k]
+            || clear_strobe[k] != other.clear_strobe[k] || unreturned[k] != other.unreturned[k])
           return 1'b0;
         for (int p = 0; p < NUM_PAIRS; p++)
           if (counter[k][p] != other.counter[k][p] || timer[k][p] != other.timer[k][p]
@@ -214,7 +224,8 @@
       h = (h ^ timestamp) * 64'h100_0000_01B3;
       for (int k = 0; k < ENGINES; k++) begin
         h = (h ^ {armed[k], level[k], trigger[k], arm_pulse[k], held[k], soft_arm[k], soft_disarm[k],
-                  pending[k], arm_source[k], 8'(age[k]), triggered[k], fired[k]})
+                  pending[k], arm_source[k], 8'(age[k]), triggered[k], fired[k], seen[k], returned[k],
+                  clear_strobe[k], unreturned[k]})
             * 64'h100_0000_01B3;
         h = (h ^ arm_edge[k] ^ (disarm_edge[k] << 20) ^ pending_time[k]) * 64'h100_0000_01B3;
         for (int p = 0; p < NUM_PAIRS; p++) begin
@@ -258,6 +269,9 @@
           return $sformatf("pending report of engine %0d", k);
         if (triggered[k] != other.triggered[k] || fired[k] != other.fired[k])
           return $sformatf("TRIGGERED flag of engine %0d", k);
+        if (seen[k] != other.seen[k] || returned[k] != other.returned[k]
+            || clear_strobe[k] != other.clear_strobe[k] || unreturned[k] != other.unreturned[k])
+          return $sformatf("acknowledge of engine %0d", k);
         if (arm_source[k] != other.arm_source[k])
           return $sformatf("ARM_SOURCE of engine %0d", k);
         for (int p = 0; p < NUM_PAIRS; p++) begin
@@ -311,6 +325,10 @@
         pending_time[k] = '0;
         triggered[k]   = 1'b0;
         fired[k]       = 1'b0;
+        seen[k]        = 1'b0;
+        returned[k]    = 1'b0;
+        clear_strobe[k] = 1'b0;
+        unreturned[k]  = 1'b0;
         for (int b = 0; b < 16; b++) begin
           cond[k][b]           = '0;
           next[k][b]           = '0;
@@ -540,11 +558,22 @@
         else if (age[k] < 8)
           age[k]++;
 
-        // TRIGGERED is set by the edge after the trigger cycle
+        // TRIGGERED is set by the edge after the trigger cycle. A STATUS
+        // write clears it one edge after it executed if a read has returned
+        // it since, and a trigger at that edge wins.
+        if (clear_strobe[k] && seen[k])
+          triggered[k] = 1'b0;
         if (old_trigger[k])
           triggered[k] = 1'b1;
-        if (trigger[k])
-          fired[k] = 1'b1;
+        seen[k] = !clear_strobe[k] && (returned[k] || (seen[k] && !old_trigger[k]));
+        if (clear_strobe[k] && !unreturned[k])
+          fired[k] = 1'b0;
+        returned[k]     = 1'b0;
+        clear_strobe[k] = 1'b0;
+        if (trigger[k]) begin
+          fired[k]      = 1'b1;
+          unreturned[k] = 1'b1;
+        end
 
         // arming and disarming at edge e
         if (arm_edge[k] == e && disarm_edge[k] == e)
@@ -552,6 +581,8 @@
         if (arm_edge[k] == e) begin
           triggered[k] = 1'b0;
           fired[k]     = 1'b0;
+          seen[k]      = 1'b0;
+          unreturned[k] = 1'b0;
           arm_edge[k] = -1;
           armed[k]    = 1'b1;
           level[k]    = '0;
@@ -626,6 +657,9 @@
         else if (a == 16'h0014)
           for (int k = 0; k < ENGINES; k++)
             soft_disarm[k] |= data[k];
+        else if (a == 16'h0018)
+          for (int k = 0; k < ENGINES; k++)
+            clear_strobe[k] = data[8 + k];
         else if (a >= 16'h0020 && a < 16'h0030)
           arm_source[(a - 16'h0020) / 4] = data[7:0];
       end else if (a < 16'h0180) begin
@@ -698,6 +732,9 @@
                       data[4 + k] = pending[k] || (strobe && int'(strobe_engine) == k);
                       data[8 + k] = triggered[k] || trigger[k];
                       exec_fired[k] = fired[k];
+                      returned[k]   = data[8 + k];
+                      if (data[8 + k])
+                        unreturned[k] = 1'b0;
                     end
           16'h0040: begin
                       data      = timestamp[31:0];
diff -ruN a/tb/trg_status_tb.sv b/tb/trg_status_tb.sv
--- a/tb/trg_status_tb.sv
+++ b/tb/trg_status_tb.sv
@@ -11,21 +11,44 @@
 endmodule
 
 module trg_status_watch (
-    input wire       clk,
-    input wire       rst_n,
-    input wire [3:0] eng_armed,
-    input wire [3:0] report_pending,
-    input wire [3:0] eng_trigger,
-    input wire [3:0] arm_request,
-    input wire [3:0] triggered,
-    input wire [3:0] shown
+    input wire        clk,
+    input wire        rst_n,
+    input wire [3:0]  eng_armed,
+    input wire [3:0]  report_pending,
+    input wire [3:0]  eng_trigger,
+    input wire [3:0]  arm_request,
+    input wire [3:0]  triggered,
+    input wire [3:0]  shown,
+    input wire        start,
+    input wire        write,
+    input wire [15:2] address,
+    input wire [11:8] write_data,
+    input wire        short_access,
+    input wire [3:0]  clear,
+    input wire [3:0]  seen
 );
 
+  localparam bit [15:2] STATUS_WORD = 14'h0006;
+
   int       reset_cycles;
-  bit [3:0] fired;
   bit [3:0] armed_before;
   bit [3:0] request_before;
 
+  // expected flag, SEEN and clear strobe
+  bit [3:0] flag;
+  bit [3:0] seen_expected;
+  bit [3:0] strobe_expected;
+  bit [3:0] strobe_before;
+  bit [3:0] returned_before;
+  bit [3:0] trigger_before;
+  bit [3:0] trigger_two_before;
+  bit       read_before;
+
+  // triggers that no read has returned, and triggers that no
+  // acknowledged clear has removed
+  bit [3:0] unreturned;
+  bit [3:0] owed;
+
   initial begin
     reset_cycles = 0;
     trg_status_pkg::taps++;
@@ -43,42 +66,115 @@
     if (rst_n !== 1'b1) begin
       if (rst_n === 1'b0 && reset_cycles < 4)
         reset_cycles++;
-      fired          = '0;
-      armed_before   = '0;
-      request_before = '0;
+      armed_before       = '0;
+      request_before     = '0;
+      flag               = '0;
+      seen_expected      = '0;
+      strobe_expected    = '0;
+      strobe_before      = '0;
+      returned_before    = '0;
+      trigger_before     = '0;
+      trigger_two_before = '0;
+      read_before        = 1'b0;
+      unreturned         = '0;
+      owed               = '0;
     end else if (reset_cycles >= 4) begin
+      bit status_read;
       trg_status_pkg::cycles++;
       if ($isunknown({eng_armed, report_pending, eng_trigger, arm_request, triggered, shown}))
         report("status watch: armed, pending, trigger, arm request or TRIGGERED unknown");
+      if ($isunknown({start, short_access, clear, seen}))
+        report("status watch: access start, short access, clear strobe or SEEN unknown");
+
+      // The write's type, address and data hold no reset and are only
+      // looked at while an access starts.
+      status_read = short_access === 1'b1 && write === 1'b0 && address === STATUS_WORD;
+      if (clear !== strobe_expected)
+        report($sformatf("status watch: clear strobe %b, expected %b", clear, strobe_expected));
+      if (read_before)
+        trg_status_pkg::read_ns = $realtime;
+
       for (int k = 0; k < 4; k++) begin
-        bit rose, expected;
-        rose     = eng_armed[k] && !armed_before[k];
-        expected = fired[k] && !rose;
-        fired[k] = eng_trigger[k] || expected;
+        bit rose, acknowledged, refused;
+        rose = eng_armed[k] && !armed_before[k];
         if (eng_trigger[k])
           trg_status_pkg::triggers++;
         if (rose)
           trg_status_pkg::armings++;
 
+        // flag and SEEN of this cycle from the events at its edge
+        acknowledged = strobe_before[k] && seen_expected[k];
+        refused      = strobe_before[k] && flag[k] && !seen_expected[k] && !rose;
+        flag[k] = trigger_before[k] || (flag[k] && !acknowledged);
+        if (rose)
+          flag[k] = 1'b0;
+        seen_expected[k] = !rose && !strobe_before[k]
+                         && (returned_before[k] || (seen_expected[k] && !trigger_before[k]));
+
         // reading rules on the value that a STATUS read takes
-        if (fired[k] && !eng_armed[k] && !report_pending[k] && !shown[k])
-          report($sformatf("status watch: engine %0d triggered and not armed since, but reads disarmed with no report pending and TRIGGERED low",
+        if (strobe_before[k] && !unreturned[k])
+          owed[k] = 1'b0;
+        if (rose)
+          owed[k] = 1'b0;
+        if (eng_trigger[k])
+          owed[k] = 1'b1;
+        if (unreturned[k] && !rose && !triggered[k])
+          report($sformatf("status watch: TRIGGERED of engine %0d cleared before a read returned its trigger", k));
+        if (owed[k] && !eng_armed[k] && !report_pending[k] && !shown[k])
+          report($sformatf("status watch: engine %0d triggered and not armed or acknowledged since, but reads disarmed with no report pending and TRIGGERED low",
                            k));
         if (eng_armed[k] && shown[k])
           report($sformatf("status watch: engine %0d reads armed with TRIGGERED high", k));
 
-        // the flag and the arming that clears it
-        if (triggered[k] !== expected)
-          report($sformatf("status watch: TRIGGERED of engine %0d is %b, expected %b", k, triggered[k], expected));
+        // the flag, SEEN and the arming that clears both
+        if (triggered[k] !== flag[k])
+          report($sformatf("status watch: TRIGGERED of engine %0d is %b, expected %b", k, triggered[k], flag[k]));
+        if (seen[k] !== seen_expected[k])
+          report($sformatf("status watch: SEEN of engine %0d is %b, expected %b", k, seen[k], seen_expected[k]));
         if (eng_trigger[k] && arm_request[k])
           report($sformatf("status watch: trigger and arming of engine %0d fall on one edge", k));
         if (rose && !request_before[k])
           report($sformatf("status watch: engine %0d armed with no arm request in the cycle before", k));
         if (request_before[k] && !eng_armed[k])
           report($sformatf("status watch: arm request of engine %0d in the cycle before did not arm it", k));
+
+        // events around each clear edge
+        if (strobe_before[k]) begin
+          trg_status_pkg::clear_edges++;
+          if (acknowledged && !trigger_before[k])
+            trg_status_pkg::clears_taken++;
+          if (refused)
+            trg_status_pkg::clears_refused++;
+          if (trigger_before[k])
+            trg_status_pkg::trigger_at_clear++;
+          if (trigger_two_before[k])
+            trg_status_pkg::trigger_before_clear++;
+          if (eng_trigger[k])
+            trg_status_pkg::trigger_after_clear++;
+          if (rose)
+            trg_status_pkg::arming_at_clear++;
+          trg_status_pkg::clear_ns[k] = $realtime;
+        end
+        if (rose && returned_before[k])
+          trg_status_pkg::read_at_arming++;
+        if (trigger_before[k] && returned_before[k])
+          trg_status_pkg::read_at_trigger++;
+
+        if (returned_before[k] || rose)
+          unreturned[k] = 1'b0;
+        if (eng_trigger[k])
+          unreturned[k] = 1'b1;
       end
-      armed_before   = eng_armed;
-      request_before = arm_request;
+
+      // history for the next cycle
+      armed_before       = eng_armed;
+      request_before     = arm_request;
+      strobe_before      = strobe_expected;
+      strobe_expected    = (start === 1'b1 && write === 1'b1 && address === STATUS_WORD) ? write_data : '0;
+      returned_before    = status_read ? shown : '0;
+      read_before        = status_read;
+      trigger_two_before = trigger_before;
+      trigger_before     = eng_trigger;
     end
   end
 
@@ -94,5 +190,12 @@
   .eng_trigger    (eng_trigger),
   .arm_request    (arm_request),
   .triggered      (triggered),
-  .shown          (triggered_status)
+  .shown          (triggered_status),
+  .start          (start),
+  .write          (write),
+  .address        (address),
+  .write_data     (data[11:8]),
+  .short_access   (short_access),
+  .clear          (clear),
+  .seen           (seen)
 );
diff -ruN a/tb/trg_tb.sv b/tb/trg_tb.sv
--- a/tb/trg_tb.sv
+++ b/tb/trg_tb.sv
@@ -15,6 +15,22 @@
   longint triggers = 0;
   longint armings  = 0;
 
+  // events at the clear edges of STATUS writes
+  longint clear_edges          = 0;
+  longint clears_taken         = 0;
+  longint clears_refused       = 0;
+  longint trigger_at_clear     = 0;
+  longint trigger_before_clear = 0;
+  longint trigger_after_clear  = 0;
+  longint arming_at_clear      = 0;
+  longint read_at_arming       = 0;
+  longint read_at_trigger      = 0;
+
+  // time of the first cycle after each engine's last clear edge, and
+  // after the edge that registered the last STATUS read
+  real    clear_ns [4] = '{default: -1.0};
+  real    read_ns      = -1.0;
+
 endpackage
 
 interface trg_bus;
@@ -222,9 +238,17 @@
                                     gate_closed_checks[g], gate_access_checks[g])};
       if (gates_watched)
         $display("clock gate checks, open/closed cycles/accesses:%s", counts);
-      if (status_watched)
+      if (status_watched) begin
         $display("status watch: %0d cycles, %0d trigger cycles, %0d armings", trg_status_pkg::cycles,
                  trg_status_pkg::triggers, trg_status_pkg::armings);
+        $display("status watch: %0d clear edges, %0d cleared a flag, %0d met a flag that no read had returned",
+                 trg_status_pkg::clear_edges, trg_status_pkg::clears_taken, trg_status_pkg::clears_refused);
+        $display("status watch: triggers one edge before, at and after a clear edge %0d %0d %0d, armings at one %0d",
+                 trg_status_pkg::trigger_before_clear, trg_status_pkg::trigger_at_clear,
+                 trg_status_pkg::trigger_after_clear, trg_status_pkg::arming_at_clear);
+        $display("status watch: reads returning the flag at an arming edge %0d, at a trigger edge %0d",
+                 trg_status_pkg::read_at_arming, trg_status_pkg::read_at_trigger);
+      end
       $display("STATUS reads judged by the reading rules: %0d", model.status_checks);
       $display("FIGURE cycles %0d", cycle);
       $display("model: widest set of open alternatives %0d", model.widest);
@@ -1062,6 +1086,7 @@
         "reports":   test_reports();
         "random":    test_random();
         "triggered": test_triggered();
+        "acknowledge": test_acknowledge();
         default:     fail($sformatf("unknown test %s", name));
       endcase
     endtask
diff -ruN a/tb/trg_tb_tests.svh b/tb/trg_tb_tests.svh
--- a/tb/trg_tb_tests.svh
+++ b/tb/trg_tb_tests.svh
@@ -924,7 +924,7 @@
     endtask
 
     // both requests raised in one cycle on one address
-    task write_then_read(bit [15:0] address, bit [31:0] value);
+    task write_with_read(bit [15:0] address, bit [31:0] value, output bit [31:0] data);
       int waited;
       bit write_seen;
       axi_tick();
@@ -962,9 +962,15 @@
       axi_idle_bus();
       s_axi_bready = 1'b0;
       s_axi_rready = 1'b0;
-      if (got_data != value)
+      data = got_data;
+    endtask
+
+    task write_then_read(bit [15:0] address, bit [31:0] value);
+      bit [31:0] data;
+      write_with_read(address, value, data);
+      if (data != value)
         fail($sformatf("read presented with a write returned 0x%08h, not the written 0x%08h",
-                       got_data, value));
+                       data, value));
     endtask
 
     // ========================================================================
@@ -3190,3 +3196,470 @@
       if (data != 32'h0)
         fail($sformatf("STATUS 0x%08h after rst_n, expected 0", data));
     endtask
+
+    // ========================================================================
+    // acknowledge: write-one-to-clear of the TRIGGERED flags
+    // ========================================================================
+
+    task status_is(bit [11:0] expected, string what);
+      bit [31:0] data;
+      reg_read(REG_STATUS, data);
+      if (data !== {20'h0, expected})
+        fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, data, {20'h0, expected}));
+    endtask
+
+    // engines programmed to trigger at their first decision
+    task trigger_engines(bit [3:0] engines);
+      reg_write(REG_ARM, {28'h0, engines});
+      next_cycle(12);
+      settle(8);
+    endtask
+
+    // the report cycle of engine k's first trigger from cycle from on,
+    // which is the edge that registers the trigger when no other engine
+    // reports in that cycle
+    function longint trigger_edge(int k, longint from);
+      foreach (reports[i])
+        if (reports[i].engine == k && reports[i].at >= from)
+          return reports[i].at;
+      return -1;
+    endfunction
+
+    // an edge that the watch noted by the time of the cycle after it
+    function longint watched_edge(real time_ns);
+      if (time_ns < 0.0)
+        return -1;
+      return longint'($floor(time_ns / period_ns));
+    endfunction
+
+    // the clear edge of engine k's last STATUS write
+    function longint clear_edge(int k);
+      return watched_edge(trg_status_pkg::clear_ns[k]);
+    endfunction
+
+    task clears_alone_and_together();
+      bit [11:0] left;
+      for (int k = 0; k < 4; k++) begin
+        clear_program(k);
+        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
+      end
+      status_is(12'h000, "after reset");
+
+      // a clear before any read keeps every flag
+      trigger_engines(4'hF);
+      reg_write(REG_STATUS, 32'h0000_0F00);
+      status_is(12'hF00, "clear of flags that no read has returned");
+
+      // each flag alone, once a read has returned it
+      left = 12'hF00;
+      for (int k = 0; k < 4; k++) begin
+        reg_write(REG_STATUS, 32'h100 << k);
+        left[8 + k] = 1'b0;
+        status_is(left, $sformatf("clear of flag %0d alone", k));
+      end
+
+      // together, and in pairs
+      trigger_engines(4'hF);
+      status_is(12'hF00, "four flags");
+      reg_write(REG_STATUS, 32'h0000_0F00);
+      status_is(12'h000, "clear of four flags");
+      trigger_engines(4'hF);
+      status_is(12'hF00, "four flags");
+      reg_write(REG_STATUS, 32'h0000_0500);
+      status_is(12'hA00, "clear of flags 0 and 2");
+      reg_write(REG_STATUS, 32'h0000_0A00);
+      status_is(12'h000, "clear of flags 1 and 3");
+
+      // a flag set again after the read stays through a clear of all four
+      for (int k = 0; k < 4; k++) begin
+        trigger_engines(4'hF);
+        status_is(12'hF00, "four flags");
+        trigger_engines(4'(1 << k));
+        reg_write(REG_STATUS, 32'h0000_0F00);
+        status_is(12'h100 << k, $sformatf("clear of four flags after engine %0d triggered again", k));
+        reg_write(REG_STATUS, 32'h0000_0F00);
+        status_is(12'h000, "clear of the flag that the last read returned");
+      end
+    endtask
+
+    task writes_that_keep_flags();
+      bit [31:0] data;
+
+      // reads of other registers return no flag
+      trigger_engines(4'hF);
+      reg_read(REG_ID, data);
+      reg_read(REG_TIME_LO, data);
+      reg_read(REG_TIME_HI, data);
+      reg_read(16'h001C, data);
+      reg_read(engine_address(1, ENGINE_STATUS), data);
+      reg_read(pair_address(2, 0, PAIR_STATUS), data);
+      reg_read(arm_source_address(3), data);
+      reg_write(REG_STATUS, 32'h0000_0F00);
+      status_is(12'hF00, "clear after reads of other registers");
+
+      // a STATUS write with bits 11:8 low is no read
+      trigger_engines(4'hF);
+      reg_write(REG_STATUS, 32'hFFFF_F0FF);
+      reg_write(REG_STATUS, 32'h0000_0F00);
+      status_is(12'hF00, "clear after a STATUS write with bits 11:8 low");
+
+      // bits 11:8 low, or a register other than STATUS
+      reg_write(REG_STATUS, 32'hFFFF_F0FF);
+      reg_write(REG_STATUS, 32'h0);
+      reg_write(REG_DISARM, 32'h0000_0F00);
+      reg_write(REG_ARM, 32'h0000_0F00);
+      reg_write(16'h001C, 32'hFFFF_FFFF);
+      reg_write(REG_ID, 32'h0000_0F00);
+      reg_write(REG_PARAM, 32'h0000_0F00);
+      reg_write(REG_TIME_LO, 32'h0000_0F00);
+      reg_write(REG_TIME_HI, 32'h0000_0F00);
+      reg_write(arm_source_address(1), 32'h0000_0F00);
+      reg_write(range_address(2, 3), 32'h0000_0F00);
+      reg_write(engine_address(3, 'h100), 32'h0000_0F00);
+      reg_write(pair_address(0, 1, PAIR_STATUS), 32'h0000_0F00);
+      status_is(12'hF00, "writes other than a STATUS write with bits 11:8 set");
+
+      // byte strobes and address bits 1:0 are ignored
+      reg_write(REG_STATUS, 32'h0000_0100, 4'b0000);
+      status_is(12'hE00, "clear with no byte strobe");
+      reg_write(REG_STATUS + 16'h2, 32'h0000_0200, 4'b0001);
+      status_is(12'hC00, "clear at byte address 0x01A with byte 0 alone");
+      reg_read(REG_STATUS + 16'h3, data);
+      reg_write(REG_STATUS + 16'h1, 32'hFFFF_F4FF, 4'b1101);
+      reg_read(REG_STATUS + 16'h1, data);
+      if (data != 32'h800)
+        fail($sformatf("clear at byte address 0x019 without byte 1: STATUS 0x%08h, expected 0x00000800", data));
+      reg_write(REG_STATUS + 16'h3, 32'hFFFF_FFFF, 4'b1000);
+      status_is(12'h000, "clear of all bits at byte address 0x01B");
+    endtask
+
+    task reads_straight_after_clears();
+      bit [31:0] data;
+      bit        jitter;
+      jitter     = axi_jitter;
+      axi_jitter = 1'b0;
+      trigger_engines(4'hF);
+      status_is(12'hF00, "four flags");
+      reg_write(REG_STATUS, 32'h0000_0300);
+      status_is(12'hC00, "read issued with the response of a clear");
+      write_with_read(REG_STATUS, 32'h0000_0C00, data);
+      if (data != 32'h0)
+        fail($sformatf("read presented with a clear returned 0x%08h, not 0", data));
+      axi_jitter = jitter;
+    endtask
+
+    // Firmware reads TRIGGERED[0] high and writes 0x100, while arm_in[0]
+    // re-arms engine 0 and it triggers again. The new trigger is kept
+    // unless the read returned it, so with the read registered at edge R
+    // and the new trigger at edge T, the flag is 0 afterwards only for
+    // T <= R. The read returns the flag low only where engine 0 is armed
+    // in its cycle (T = R + 1). The model bounds R where the read data
+    // would be the same in several cycles.
+    task rearm_before_clear(output int judged, output int window);
+      int covered [int];
+      window = 1000;
+      judged = 0;
+      reg_write(arm_source_address(0), 32'h01);
+      for (int offset = 0; offset < 34; offset++) begin
+        longint    seen, first, last, trigger_at, read_at, clear_at;
+        bit [31:0] data, after;
+        pulse_pins(4'h1, seen);
+        next_cycle(10);
+        settle(8);
+        axi_tick();
+        fork
+          begin
+            reg_read(REG_STATUS, data);
+            first   = model.read_first;
+            last    = model.read_last;
+            read_at = watched_edge(trg_status_pkg::read_ns);
+            reg_write(REG_STATUS, 32'h0000_0100);
+          end
+          begin
+            next_cycle(offset);
+            pulse_pins(4'h1, seen);
+          end
+        join
+        wait_until(seen + 10);
+        settle(8);
+        reg_read(REG_STATUS, after);
+        trigger_at = trigger_edge(0, seen);
+        if (trigger_at != seen + 5)
+          fail($sformatf("engine 0 armed at edge %0d triggered at edge %0d, not %0d", seen + 3, trigger_at, seen + 5));
+
+        // own expectations where the read's edge is bounded tightly enough
+        if (trigger_at <= first + 1 || trigger_at > last + 1) begin
+          judged++;
+          if (after[8] !== (trigger_at > last + 1))
+            fail($sformatf("STATUS 0x%08h after a read at edges %0d to %0d, a clear of flag 0 and a new trigger at edge %0d",
+                           after, first + 1, last + 1, trigger_at));
+        end
+        if ((trigger_at <= first + 1 || trigger_at > last + 2) && data[8] !== 1'b1)
+          fail($sformatf("STATUS 0x%08h read at edges %0d to %0d with engine 0 triggering again at edge %0d", data,
+                         first + 1, last + 1, trigger_at));
+        if (first == last && data[0] !== (trigger_at == first + 2))
+          fail($sformatf("STATUS 0x%08h read at edge %0d with engine 0 armed at edge %0d", data, first + 1, seen + 3));
+
+        if (status_watched) begin
+          clear_at = clear_edge(0);
+          if (clear_at - read_at < window)
+            window = int'(clear_at - read_at);
+          covered[int'(trigger_at - read_at)] = 1;
+          if (read_at < first + 1 || read_at > last + 1)
+            fail($sformatf("the watch saw the read at edge %0d, outside the model's %0d to %0d", read_at, first + 1,
+                           last + 1));
+          if (tracing)
+            $display("trace %0d: read at edge %0d, trigger at %0d, clear at %0d", cycle, read_at, trigger_at, clear_at);
+        end
+      end
+      reg_write(arm_source_address(0), 32'h0);
+
+      // every edge from the read to two past the clear edge
+      if (status_watched)
+        for (int d = 0; d <= window + 2; d++)
+          if (!covered.exists(d))
+            fail($sformatf("no new trigger %0d edges after the read, with the clear edge %0d after it", d, window));
+      if (judged < 20)
+        fail($sformatf("only %0d re-armings placed clearly before or after the read", judged));
+      reg_write(REG_STATUS, 32'h0000_0F00);
+    endtask
+
+    // Engine 2 is armed by a write after the read and triggers on arm_in[3]
+    // around the clear edge, so the trigger lands before, on and after it.
+    task clear_around_trigger(output int landed);
+      int covered [int];
+      landed = 0;
+      clear_program(2);
+      set_branch(2, 0, 0, 47, 1'b0, 0, 1'b1, 1'b0);
+      for (int offset = 0; offset < 16; offset++) begin
+        longint seen, trigger_at, clear_at;
+        reg_write(REG_ARM, 32'h4);
+        next_cycle(4);
+        pulse_pins(4'h8, seen);
+        next_cycle(12);
+        settle(8);
+        status_is(12'h400, "engine 2 triggered on arm_in[3]");
+        reg_write(REG_ARM, 32'h4);
+        next_cycle(4);
+        axi_tick();
+        fork
+          reg_write(REG_STATUS, 32'h0000_0400);
+          begin
+            next_cycle(offset);
+            pulse_pins(4'h8, seen);
+          end
+        join
+        next_cycle(12);
+        settle(8);
+        status_is(12'h400, "a trigger near the clear of a flag that the arming had cleared");
+        trigger_at = trigger_edge(2, seen);
+        if (status_watched) begin
+          clear_at = clear_edge(2);
+          covered[int'(trigger_at - clear_at)] = 1;
+        end
+      end
+      for (int d = -2; d <= 2; d++)
+        if (covered.exists(d))
+          landed++;
+      if (status_watched && landed != 5)
+        fail("the triggers did not land on the clear edge and on two edges either side of it");
+      reg_write(REG_STATUS, 32'h0000_0400);
+    endtask
+
+    // Engine 2 is armed from arm_in[2] and triggers on arm_in[3]. A read
+    // is placed around its arming, and a clear with the flag returned. The
+    // read at the arming edge leaves SEEN low, which only the watch sees.
+    task arming_near_read_and_clear(output int read_hits, output int clear_landed);
+      int covered [int];
+      read_hits    = 0;
+      clear_landed = 0;
+      reg_write(arm_source_address(2), 32'h04);
+      reg_write(REG_ARM, 32'h4);
+      next_cycle(6);
+      for (int offset = 0; offset < 16; offset++) begin
+        longint    seen, first, last, armed_at, read_at, clear_at;
+        bit [31:0] data;
+
+        // a read in the cycles around the arming
+        pulse_pins(4'h8, seen);
+        next_cycle(12);
+        settle(8);
+        axi_tick();
+        fork
+          begin
+            reg_read(REG_STATUS, data);
+            first   = model.read_first;
+            last    = model.read_last;
+            read_at = watched_edge(trg_status_pkg::read_ns);
+          end
+          begin
+            next_cycle(offset + 4);
+            pulse_pins(4'h4, seen);
+          end
+        join
+        next_cycle(8);
+        settle(8);
+        armed_at = seen + 3;
+        if ((last < armed_at || first >= armed_at)
+            && (data[10] !== (last < armed_at) || data[2] !== (first >= armed_at)))
+          fail($sformatf("STATUS 0x%08h read in cycles %0d to %0d around the arming of engine 2 at edge %0d", data,
+                         first, last, armed_at));
+        if (status_watched && read_at == armed_at)
+          read_hits++;
+        status_is(12'h004, "engine 2 armed after its flag was read");
+
+        // a clear around the arming
+        pulse_pins(4'h8, seen);
+        next_cycle(12);
+        settle(8);
+        status_is(12'h400, "engine 2 triggered on arm_in[3]");
+        axi_tick();
+        fork
+          reg_write(REG_STATUS, 32'h0000_0400);
+          begin
+            next_cycle(offset);
+            pulse_pins(4'h4, seen);
+          end
+        join
+        next_cycle(8);
+        settle(8);
+        status_is(12'h004, "engine 2 armed near the clear of its flag");
+        if (status_watched) begin
+          clear_at = clear_edge(2);
+          covered[int'(seen + 3 - clear_at)] = 1;
+        end
+      end
+      for (int d = -2; d <= 2; d++)
+        if (covered.exists(d))
+          clear_landed++;
+      if (status_watched && clear_landed != 5)
+        fail("the armings did not land on the clear edge and on two edges either side of it");
+      if (status_watched && read_hits == 0)
+        fail("no STATUS read registered at the arming edge of engine 2");
+      reg_write(arm_source_address(2), 32'h0);
+      disarm_all();
+    endtask
+
+    // axi_rst_n from each cycle of a STATUS write on: the clear acts if the
+    // write reached the register bus. The port reset leaves flags and SEEN.
+    task port_reset_in_clear(output int outcomes [3]);
+      bit [1:0]  resp;
+      bit [31:0] data;
+      bit        aborted, accepted;
+      longint    marker;
+      outcomes = '{0, 0, 0};
+      for (int offset = 0; offset < 32; offset++) begin
+        trigger_engines(4'h8);
+        status_is(12'h800, "engine 3 triggered");
+        axi_jitter = offset % 3 == 2;
+        axi_tick();
+        marker = cycle;
+        fork
+          axi_access(1'b1, REG_STATUS, 32'h0000_0800, 4'hF, resp, data, aborted);
+          begin
+            next_cycle(offset);
+            assert_resets(1'b0, 1'b1);
+          end
+        join_any
+        wait fork;
+        accepted = got_write_handshake;
+        wait_until(marker + offset + 32);
+        axi_rst_n = 1'b1;
+        axi_jitter = 1'b0;
+        first_access_after_release(1'b0, REG_STATUS, '0, data);
+        if (!aborted && data[11])
+          fail($sformatf("flag 3 set after a clear whose response came before axi_rst_n: STATUS 0x%08h", data));
+        if (!accepted && !data[11])
+          fail($sformatf("flag 3 cleared by a write that axi_rst_n cut off before its handshake: STATUS 0x%08h",
+                         data));
+        outcomes[!aborted ? 0 : (accepted ? 1 : 2)]++;
+        if (data[11]) begin
+          reg_write(REG_STATUS, 32'h0000_0800);
+          status_is(12'h000, "clear after a write cut off by axi_rst_n");
+        end
+      end
+      axi_jitter = 1'b1;
+
+      // SEEN stays through axi_rst_n
+      trigger_engines(4'h8);
+      status_is(12'h800, "engine 3 triggered");
+      assert_resets(1'b0, 1'b1);
+      marker = cycle;
+      next_cycle(8);
+      release_at(marker, 1'b0, 1'b1);
+      first_access_after_release(1'b1, REG_STATUS, 32'h0000_0800, data);
+      status_is(12'h000, "clear of a flag read before axi_rst_n");
+    endtask
+
+    // STATUS reads and writes among engines that re-arm one another
+    task random_acknowledge(int accesses);
+      bit [31:0] data;
+      for (int k = 0; k < 4; k++) begin
+        clear_program(k);
+        set_branch(k, 0, 0, 44 + k, 1'b0, 0, 1'b1, 1'b1);
+        set_branch(k, 0, 1, SOURCE_ONE, 1'b0, 1, 1'b0, 1'b0);
+        set_branch(k, 1, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
+      end
+      set_arm_sources(8'h21, 8'h42, 8'h84, 8'h18);
+      for (int i = 0; i < accesses; i++) begin
+        int choice;
+        choice = rand_range(0, 9);
+        arm_in = chance(40) ? 4'(rand32()) : 4'h0;
+        if (model.candidates.size() > 4) begin
+          settle(4);
+          continue;
+        end
+        case (choice)
+          0, 1, 2, 3: reg_read(REG_STATUS, data);
+          4, 5, 6:    reg_write(REG_STATUS, rand32() & 32'hFFFF_FF00 | 32'(rand_range(0, 255)));
+          7:          reg_write(REG_ARM, 32'(rand_range(0, 15)));
+          8:          reg_write(REG_DISARM, 32'(rand_range(0, 15)) | (rand32() & 32'h0000_0F00));
+          default:    next_cycle(rand_range(1, 12));
+        endcase
+      end
+      arm_in = 4'h0;
+      set_arm_sources(8'h00, 8'h00, 8'h00, 8'h00);
+      disarm_all();
+    endtask
+
+    task test_acknowledge();
+      int judged, window, landed, read_hits, clear_landed;
+      int outcomes [3];
+
+      start_run(150000);
+      clears_alone_and_together();
+      writes_that_keep_flags();
+      reads_straight_after_clears();
+
+      axi_jitter = 1'b0;
+      trg_model_pkg::exact_reads = 1'b1;
+      rearm_before_clear(judged, window);
+      clear_around_trigger(landed);
+      arming_near_read_and_clear(read_hits, clear_landed);
+      trg_model_pkg::exact_reads = 1'b0;
+      axi_jitter = 1'b1;
+      $display("acknowledge: %0d re-armings judged against the read, clear edge %0d edges after the read", judged,
+               window);
+      $display("acknowledge: triggers on 5 edges around a clear edge %0d, armings %0d, reads at the arming edge %0d",
+               landed, clear_landed, read_hits);
+
+      for (int k = 0; k < 4; k++) begin
+        clear_program(k);
+        set_branch(k, 0, 0, SOURCE_ONE, 1'b0, 0, 1'b1, 1'b0);
+      end
+      port_reset_in_clear(outcomes);
+      $display("acknowledge: axi_rst_n after the response %0d, after the handshake %0d, before it %0d",
+               outcomes[0], outcomes[1], outcomes[2]);
+      if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
+        fail("axi_rst_n did not fall before, during and after every STATUS write phase");
+
+      random_acknowledge(400);
+
+      // every case reached the design
+      if (status_watched
+          && (trg_status_pkg::clears_taken == 0 || trg_status_pkg::clears_refused == 0
+              || trg_status_pkg::trigger_before_clear == 0 || trg_status_pkg::trigger_at_clear == 0
+              || trg_status_pkg::trigger_after_clear == 0 || trg_status_pkg::arming_at_clear == 0
+              || trg_status_pkg::read_at_arming == 0 || trg_status_pkg::read_at_trigger == 0))
+        fail("the watch saw a clear edge case or a read at an arming or trigger edge never");
+    endtask
