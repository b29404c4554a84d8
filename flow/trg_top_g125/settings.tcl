# ============================================================================
# settings.tcl: trg_top_g125 layout settings, the 125 MHz speed grade
# ============================================================================
# The second base's top settings with its spare plan (release 1.2's mix,
# count, places and tie-off). The grade's clocks come from its own
# constraints (constraints/trg_top_g125.sdc, STAGE_SDC).

source flow/trg_top_b2/settings.tcl

# ----------------------------------------------------------------------------
# Clock tree and routed repair
# ----------------------------------------------------------------------------
# Built with the data paths in view, the tree came out deeper and about
# 0.6 ns later, and clocked the top's registers 0.5 ns after the engines'
# (run GA2: skew 0.95 ns flat, output ports 0.64 ns late against the flat
# mean). The top sees the engines only through their views, so the tree is
# built for balance alone.
set cts_timing_driven 0

# The final extraction, with fill, took 0.12 ns from the route stage's
# repair (run GA3: +0.119 routed, -0.001 final and flat, at an SRAM address
# pin behind a hold buffer), so the routed repair aims higher.
set setup_margin 0.15

# ----------------------------------------------------------------------------
# Bank clock gates
# ----------------------------------------------------------------------------

set bank_clock_gates {u_gate_table.drive4.u_cell u_gate_recognizer.drive4.u_cell}
