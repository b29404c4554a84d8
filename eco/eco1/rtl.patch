diff -ruN a/rtl/trg_arm_matrix.v b/rtl/trg_arm_matrix.v
--- a/rtl/trg_arm_matrix.v
+++ b/rtl/trg_arm_matrix.v
@@ -21,7 +21,8 @@
     output reg  [3:0]  engine_window,
     output reg         recognizer_active,
     output reg         recognizer_enable,
-    output reg  [3:0]  arm_out
+    output reg  [3:0]  arm_out,
+    output wire [3:0]  arm_request
 );
 
     reg [3:0] arm_delay;
@@ -57,6 +58,10 @@
         end
     endgenerate
 
+    // The arm request that each engine registers one edge later: its armed
+    // state rises at the edge after this one is high.
+    assign arm_request = arm_delay;
+
     // Any engine armed or about to be
     wire active_next = |arm_next | |xarm_arm | |arm_delay | |eng_armed;
 
diff -ruN a/rtl/trg_regs.v b/rtl/trg_regs.v
--- a/rtl/trg_regs.v
+++ b/rtl/trg_regs.v
@@ -20,6 +20,8 @@
 
     input  wire [3:0]   eng_armed,
     input  wire [3:0]   report_pending,
+    input  wire [3:0]   eng_trigger,
+    input  wire [3:0]   arm_request,
     input  wire [47:0]  timestamp,
     input  wire         tables_locked,
     output wire [31:0]  arm_source,
@@ -199,6 +201,29 @@
     assign arm_source = source;
 
     // ------------------------------------------------------------------------
+    // Triggered flags (ECO 1)
+    // ------------------------------------------------------------------------
+
+    // Set by the edge that registers an engine's trigger, cleared by the edge
+    // at which the engine becomes armed again: arm_request is the arming
+    // that the engine takes at that edge. A trigger and an arming of one
+    // engine never fall on one edge, since the arm matrix holds arm requests
+    // while eng_trigger is high or the report is pending.
+    reg [3:0] triggered;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            triggered <= 4'd0;
+        end else begin
+            triggered <= eng_trigger | (triggered & ~arm_request);
+        end
+    end
+
+    // The engine's armed state falls at the edge at which eng_trigger rises,
+    // so STATUS reads the trigger itself in that cycle.
+    wire [3:0] triggered_status = triggered | eng_trigger;
+
+    // ------------------------------------------------------------------------
     // Read data and response
     // ------------------------------------------------------------------------
 
@@ -210,7 +235,7 @@
             case (global_word)
                 6'd0:    local_data = ID_VALUE;
                 6'd1:    local_data = {24'd0, 4'd4, NUM_PAIRS};
-                6'd6:    local_data = {24'd0, report_pending, eng_armed};
+                6'd6:    local_data = {20'd0, triggered_status, report_pending, eng_armed};
                 6'd8:    local_data = {24'd0, source[7:0]};
                 6'd9:    local_data = {24'd0, source[15:8]};
                 6'd10:   local_data = {24'd0, source[23:16]};
diff -ruN a/rtl/trg_top.v b/rtl/trg_top.v
--- a/rtl/trg_top.v
+++ b/rtl/trg_top.v
@@ -89,6 +89,7 @@
     wire [127:0] eng_rdata;
     wire [3:0]   eng_rvalid;
     wire [3:0]   report_pending;
+    wire [3:0]   arm_request;
     wire [47:0]  timestamp;
 
     wire         request;
@@ -296,7 +297,8 @@
         .engine_window     (engine_window),
         .recognizer_active (recognizer_active),
         .recognizer_enable (recognizer_enable),
-        .arm_out           (arm_out)
+        .arm_out           (arm_out),
+        .arm_request       (arm_request)
     );
 
     trg_report u_report (
@@ -360,6 +362,8 @@
         .response_error  (response_error),
         .eng_armed       (eng_armed),
         .report_pending  (report_pending),
+        .eng_trigger     (eng_trigger),
+        .arm_request     (arm_request),
         .timestamp       (timestamp),
         .tables_locked   (recognizer_active),
         .arm_source      (arm_source),
