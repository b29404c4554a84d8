# ============================================================================
# settings.tcl: trg_top layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cell area of both levels (taps in, fill out) and the SRAMs set the core at
# 55 % utilization. The cell area is an estimate until RTL freeze, when the
# measured figure replaces it.
set cell_area_um2       970000
set target_utilization  0.55
set core_aspect         [expr {4.0 / 3.0}]
set die_margin          5.0

set site_name           unithd
set tap_cell            sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance        14
set macro_halo          10.0

set sram_master         sky130_sram_2kbyte_1rw1r_32x512_8
set sram_columns        2
set sram_rows           4
set west_strip          120.0
set column_gap          60.0
set strip_min_height    60.0
set spine_min_width     300.0

# SRAM tops lie 0.8 um above a multiple of 6.9 um, where the macro pins
# route without overflow.
set sram_top_step       6.9
set sram_top_offset     0.8

set engine_master       trg_engine
set engine_count        4
set engine_channel_max  40.0
set east_strip          100.0

set signal_layers       met1-met4
set engine_blocked      {met1 met2 met3 met4}
set engine_pin_reach    3.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_we        met3
set pin_layer_ns        met2
set pin_edge_keepout    20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Top chain k runs through chain k mod 2 of engine k/2.

set scan_chains       8
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_enable_port  scan_en
set scan_partition    trg_engine

# First stages of the synchronizers, which must not end a chain
set scan_sync_first   {u_reset_core.stage1* u_axil.u_reset_*.stage1* u_axil.u_sync_*.stage1*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net           VPWR
set ground_net          VGND
set rail_width          0.48
set strap4_width        1.6
set strap4_pitch        60.0
set strap4_offset       10.0
set strap5_width        3.2
set strap5_pitch        68.0
set strap5_offset       17.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
set place_seed          1
