diff -ruN a/rtl/trg_arm_matrix.v b/rtl/trg_arm_matrix.v
--- a/rtl/trg_arm_matrix.v
+++ b/rtl/trg_arm_matrix.v
@@ -93,13 +93,22 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             recognizer_active <= 1'b0;
-            recognizer_enable <= 1'b0;
             active_delay      <= 3'd0;
         end else begin
             recognizer_active <= active_next;
-            recognizer_enable <= active_next | recognizer_active | |active_delay;
             active_delay      <= {active_delay[1:0], recognizer_active};
         end
     end
 
+    // The enable opens the recognizer and table gates and selects port 0 of
+    // the macros, so rst_n clears it on a clk edge, never inside a macro's
+    // setup and hold window.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            recognizer_enable <= 1'b0;
+        end else begin
+            recognizer_enable <= active_next | recognizer_active | |active_delay;
+        end
+    end
+
 endmodule
diff -ruN a/rtl/trg_regs.v b/rtl/trg_regs.v
--- a/rtl/trg_regs.v
+++ b/rtl/trg_regs.v
@@ -133,9 +133,6 @@
             global_update   <= 1'b0;
             range_write     <= 1'b0;
             edge_write      <= 1'b0;
-            table_strobe    <= 1'b0;
-            table_write     <= 1'b0;
-            table_window    <= 1'b0;
             refused         <= 1'b0;
             reg_write       <= 4'd0;
             reg_read        <= 4'd0;
@@ -155,9 +152,6 @@
             global_update   <= source_next || time_next;
             range_write     <= write_start && in_range;
             edge_write      <= write_start && in_edge;
-            table_strobe    <= table_next;
-            table_write     <= table_next && write;
-            table_window    <= table_next || table_strobe;
             refused         <= start && in_table && tables_locked;
             reg_write       <= engine_write_next;
             reg_read        <= engine_read_next;
@@ -172,6 +166,22 @@
         end
     end
 
+    // Table strobes
+    // These drive port 0 of the macros and the table gate's enable, which
+    // rst_n must never change inside a macro's setup and hold window, so
+    // they are cleared on a clk edge rather than by the asynchronous reset.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            table_strobe <= 1'b0;
+            table_write  <= 1'b0;
+            table_window <= 1'b0;
+        end else begin
+            table_strobe <= table_next;
+            table_write  <= table_next && write;
+            table_window <= table_next || table_strobe;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Global registers
     // ------------------------------------------------------------------------
