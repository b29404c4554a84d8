// ============================================================================
// power_window.sv: testbench run with a windowed activity dump
// ============================================================================

`timescale 1ns/1ps

module power_window;

  trg_tb bench ();

  string dump_file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns)
          || !$value$plusargs("dump_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("BENCH FAIL power window: +dump_file needs +dump_from_ns before +dump_to_ns");
        $finish;
      end
      $dumpfile(dump_file);

      // The dump opens at the window, so its first time stamp is the start.
      #(from_ns);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW open %0d ns", longint'($realtime));

      // The unknown values that $dumpoff writes are cut off afterwards.
      #(to_ns - from_ns);
      $dumpoff;
      $display("POWER WINDOW closed %0d ns", longint'($realtime));
    end
  end

endmodule
