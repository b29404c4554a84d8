// ============================================================================
// trg_gate_tb.sv: testbench with taps on the clock gate cells
// ============================================================================

`timescale 1ns/1ps

module trg_gate_tb;

  trg_tb bench ();

endmodule

// The RTL instantiates drives 2 and 4, and Yosys keeps both cells when it
// flattens the design. Verilator refuses a bind to a cell that no model
// defines, so drive 1 is left out.
bind sky130_fd_sc_hd__sdlclkp_2 trg_gate_watch gate_watch (.GATE(GATE), .SCE(SCE));
bind sky130_fd_sc_hd__sdlclkp_4 trg_gate_watch gate_watch (.GATE(GATE), .SCE(SCE));
