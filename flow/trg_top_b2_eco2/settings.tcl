# ============================================================================
# settings.tcl: trg_top_b2_eco2 settings of the ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Spares are taken from complete groups whose centre lies within this
# distance of the register file's centre (the mean of the u_regs cells).
set spare_prefix        spare_g
set regfile_prefix      u_regs.
set group_radius        300.0
set eco_net_prefix      eco2_

# ----------------------------------------------------------------------------
# STATUS word
# ----------------------------------------------------------------------------

# STATUS is global word 6: request address bits [15:2] equal 14'h0006.
set status_word         6
set address_bits        {2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set triggered_bits      {0 1 2 3}
set triggered_offset    8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each chain takes one flop, so chains of 397 and 396 become 398 and 397.
# A scan link longer than this gets a spare buffer at its driving end.
set scan_clock          clk
set scan_link_max       250.0

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# New sinks on one leaf of the clk tree
set leaf_new_sinks      2

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

set eco_route_bottom    met1
set eco_route_top       met4
