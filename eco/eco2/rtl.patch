diff -ruN a/rtl/trg_regs.v b/rtl/trg_regs.v
--- a/rtl/trg_regs.v
+++ b/rtl/trg_regs.v
@@ -211,17 +211,59 @@
     // while eng_trigger is high or the report is pending.
     reg [3:0] triggered;
 
+    // The engine's armed state falls at the edge at which eng_trigger rises,
+    // so STATUS reads the trigger itself in that cycle.
+    wire [3:0] triggered_status = triggered | eng_trigger;
+
+    // ------------------------------------------------------------------------
+    // Acknowledge of the triggered flags (ECO 2)
+    // ------------------------------------------------------------------------
+
+    // A STATUS write is decoded as ARM and DISARM writes are: at the edge
+    // after the access starts, the clear strobe takes bits 11:8 of the data,
+    // and the flag clears at the next edge, before the write is reported
+    // done. Other bits and the byte strobes of the write are ignored.
+    wire status_word  = in_global && global_word == 6'd6;
+    wire status_write = write_start && status_word;
+
+    // The edge that registers the read data of a STATUS read
+    wire status_read  = short_access && !write && status_word;
+
+    reg [3:0] clear;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            triggered <= 4'd0;
+            clear <= 4'd0;
         end else begin
-            triggered <= eng_trigger | (triggered & ~arm_request);
+            clear <= {4{status_write}} & data[11:8];
         end
     end
 
-    // The engine's armed state falls at the edge at which eng_trigger rises,
-    // so STATUS reads the trigger itself in that cycle.
-    wire [3:0] triggered_status = triggered | eng_trigger;
+    // seen[k]: the set flag has been returned by a STATUS read since it was
+    // last set. A read that returns the bit sets it, also at the edge of a
+    // new trigger; a new trigger alone, an arming or a clear drop it, and an
+    // arming or a clear wins over a read at the same edge.
+    reg  [3:0] seen;
+    wire [3:0] read_hit  = {4{status_read}} & triggered_status;
+    wire [3:0] clear_hit = clear & seen;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            seen <= 4'd0;
+        end else begin
+            seen <= ~(arm_request | clear) & (read_hit | (seen & ~eng_trigger));
+        end
+    end
+
+    // A clear removes only a flag that a read has returned, and a trigger
+    // registered at the clear edge itself is kept (set wins).
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            triggered <= 4'd0;
+        end else begin
+            triggered <= eng_trigger | (triggered & ~(arm_request | clear_hit));
+        end
+    end
 
     // ------------------------------------------------------------------------
     // Read data and response
