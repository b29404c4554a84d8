# ============================================================================
# settings.tcl: trg_top_eco1 settings of the ECO stage
# ============================================================================

# ----------------------------------------------------------------------------
# Cells of the change
# ----------------------------------------------------------------------------

set eco_flop            sky130_fd_sc_hd__sdfrtp_1
set eco_and_not         sky130_fd_sc_hd__and2b_1
set eco_or              sky130_fd_sc_hd__or2_1
set eco_and_or          sky130_fd_sc_hd__a21o_1
set eco_nor4            sky130_fd_sc_hd__nor4_1
set eco_and4            sky130_fd_sc_hd__and4_1
set eco_and3            sky130_fd_sc_hd__and3_1
set eco_prefix          eco1_
set eco_net_prefix      eco1_net_

# STATUS is global word 6: request address bits [15:2] equal 14'h0006.
set status_word         6
set address_bits        {2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set triggered_bits      {0 1 2 3}
set triggered_offset    8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own chains hold 396 (0 to 5) and 395 flops (6 and 7). The new
# flops go into chains 6 and 7 and into two of chains 0 to 5, so the chains
# still differ by one flop at most.
set scan_short_chains   {6 7}
set scan_long_chains    {0 1 2 3 4 5}
set scan_clock          clk

# ----------------------------------------------------------------------------
# Placement and routes
# ----------------------------------------------------------------------------

# Fill runs are searched within this distance of a cell's target point.
set seat_radius         150.0

set eco_max_slew        1.5
set eco_setup_margin    0.05
set eco_hold_margin     0.05
