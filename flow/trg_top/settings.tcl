# ============================================================================
# settings.tcl: trg_top layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cell area of both levels (taps in, fill out) and the SRAMs set the core at
# 55 % utilization. The core is sized from the 0.97 mm2 estimate, on which
# the cells measured at RTL freeze fill 55.2 %. A core sized from the
# measured area instead left the top with clock-pin slew over its limit and
# one antenna violation (run R3), so the outline stays at this size.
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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Only the strong buffers build the tree. Run R4's tree drove 0.5 to 0.7 mm
# of trunk wire from clkbuf_4 cells at 0.22 to 0.25 ns of slew at tt, which
# the leaves in the bank strips passed on to the register pins.
set cts_buffers         {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer     sky130_fd_sc_hd__clkbuf_16

# Skew that the tree may spend at the top. The partition's own skew adds to
# it within the 0.8 ns across both levels.
set cts_max_skew        0.15

# Sign-off holds the clock pins to 150 ps of slew at tt, and the design
# aims at 135. Routed, the slew at tt came out 0.70 to 0.75 times the
# builder's own estimate at ss (runs R4 and C2), so the builder aims at
# 0.17 ns for about 125 ps at tt.
set cts_max_slew        0.17

# A strip is 60 um high and holds 64 read-data registers over the width of
# its SRAM, so a leaf cluster bounded only by count was up to 350 um long and
# drove 780 um of wire (run R5). Clusters stay within this span, which keeps
# a strip leaf to about ten registers and 150 um of wire.
set cts_leaf_diameter   100.0
set cts_leaf_size       16

# axi_clk enters on the north edge and has a short tree of its own. A chain
# of these buffers at its root delays it to the mean latency of clk, so that
# the two clocks stay edge-aligned at the registers.
set axi_delay_buffer    sky130_fd_sc_hd__clkbuf_4
set axi_delay_max       40

set setup_margin        0.05
set hold_margin         0.10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The bank strips and engine channels are kept free of logic and carry the
# traffic between the west strip, the spine and the east strip. With 0.45
# held back on met1 the middle strip and the middle engine channel
# overflowed, and with 0.30 upper layers were still routed off their tracks.
set route_adjustments {
    met1  0.15
    met2  0.10
    met3  0.05
    met4  0.05
}

set diode_cell          sky130_fd_sc_hd__diode_2
set antenna_margin      30

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_layer_bottom  met1
set route_layer_top     met4
set antenna_rounds      2

# The routed repair reads a single extraction, with the maximum rules, and
# its hold slack at ff came out 40 ps above that with the minimum rules. The
# margin covers that and leaves 50 ps.
set routed_hold_margin  0.10

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Sign-off allows 150 ps of clock-pin slew at tt; the design keeps 10 % of
# that in hand at every clock pin, clock gates and macros included.
set eco_clock_slew      0.135

# Next size up of each clock cell
set eco_size_up {
    sky130_fd_sc_hd__clkbuf_4   sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8   sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1  sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2  sky130_fd_sc_hd__sdlclkp_4
}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set fill_cells          {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set gds_technology      $::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

# The kit's rules fitted to its reference extractor: maximum for ss,
# nominal for tt and minimum for ff.
set rules_folder        $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules(ss) $rules_folder/rules.openrcx.sky130A.max.calibre
set extraction_rules(tt) $rules_folder/rules.openrcx.sky130A.nom.calibre
set extraction_rules(ff) $rules_folder/rules.openrcx.sky130A.min.calibre
