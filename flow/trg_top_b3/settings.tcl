# ============================================================================
# settings.tcl: trg_top_b3 layout settings, the third base's top level
# ============================================================================

source flow/trg_top_b2/settings.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is the cost-down outline, not sized from utilization. Strip
# heights are fractions of the height that the four macro rows leave, south
# to north, set from the count of nets that cross each strip.

set die_width           2582.0
set die_height          1936.0
set strip_shares        {0.12 0.17 0.44 0.15 0.12}

set west_strip          95.0
set east_strip          95.0
set spine_min_width     200.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The register port's pins lie over the spine and the bank's north strip,
# ending this far short of the engine column.

set north_pin_pitch     4.0
set south_pin_pitch     8.0
set pin_column_keepout  10.0

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# The strips at the south and north edges hold read-data registers and
# strip words but are only 30 to 35 um high, so groups keep 5 um from the
# die edge and the halo's 10 um from the macros.
set spare_groups          flow/trg_top_b3/spare_groups.txt
set spare_edge_keepout    5.0
set spare_macro_clearance 10.0

# ----------------------------------------------------------------------------
# Bank clock gates
# ----------------------------------------------------------------------------

set bank_clock_gates    {u_gate_table.drive4.u_cell u_gate_recognizer.drive4.u_cell}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Rounds of the routed clock tree's evening out
set even_rounds         4

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Buffer for a clock pin whose driver is already the largest clock cell,
# and the placed estimate of slew at tt above which a clock gate's pin gets
# one before routing
set eco_clock_buffer    sky130_fd_sc_hd__clkbuf_16
set clock_pin_slew      0.120

# Most delay buffers ahead of an engine's clock pin
set engine_delay_max    3
