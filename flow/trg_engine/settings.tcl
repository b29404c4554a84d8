# ============================================================================
# settings.tcl: trg_engine layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_width      750.0
set die_height     490.0
set site           unithd

# 12 sites and 2 rows of margin keep the rows off the pins and leave the
# top's wires room to reach them.
set core_margin_x  5.52
set core_margin_y  5.44

set tap_cell       sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance   14

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Edge and span (um from the die's lower left corner) of each interface.
# The west edge faces the spine, whose register port is at its north end and
# whose arm matrix, reset and scan are at its south end, so every pin that
# talks to them is there, read data and arm outputs included. Only the
# trigger, for the report unit in the east strip, leaves on the east edge.
# The clock pin is at the middle of the west edge, so that the tree inside
# is balanced.

set pin_layer_horizontal  met3
set pin_layer_vertical    met2

set pin_groups {
    {reg_write reg_read reg_addr[*] reg_wdata[*]}   left   335 480
    {eng_rvalid eng_rdata[*]}                       left   258 328
    {clk}                                           left   240 250
    {evt_valid evt_events[*]}                       left    70 230
    {xarm_arm xarm_disarm rst_n}                    left    50  64
    {eng_arm_out eng_armed}                         left    40  46
    {scan_en test_mode scan_in[*] scan_out[*]}      left    10  36
    {eng_trigger}                                   right  230 255
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       2
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_enable_port  scan_en
set scan_partition    ""
set scan_sync_first   {}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The placed engine draws 22.7 mW at tt before its clock tree, taken as
# 30 mW with it. At twice that (33 mA) and 120 um between straps of one net,
# a strap fed at a single met5 crossing carries 5.4 mA, half of the 10.9 mA
# that met4 allows at 1.6 um, and a met1 rail drops 0.24 mV between two
# straps, against the partition's 18 mV.
set rail_width     0.48
set strap_width    1.6
set strap_pitch    120.0
set strap_offset   60.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density  0.62

# ----------------------------------------------------------------------------
# Legalization after placement
# ----------------------------------------------------------------------------
# conb_1 and and2_0 break npc.2 beside some of their neighbours (and2_0 beside
# ten of the engine's cell types, o21ai_0 and a32oi_1 among them), so every
# later legalization keeps one site free on each side of them.

set padded_cells            {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The engine's share of the clock budget is 2.0 ns of insertion delay at ss,
# counted from the clock pin with its driving cell. The tree builder picks
# its own buffers and inverters below the root: a tree of clkbuf_16 alone
# took four levels of about 0.45 ns and missed the budget at global route.
# The skew bound keeps the port registers well inside 0.3 ns of the mean.

set clock_root_buffer       sky130_fd_sc_hd__clkbuf_16
set clock_insertion_budget  2.0
set clock_skew_bound        0.15

# Hold is repaired at ff with this margin, which leaves room for the hold
# that flat timing loses against the engine's own view.
set hold_margin             0.1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Share of each layer's tracks kept back for the detailed router. With 0.6,
# 0.45, 0.2 and 0.15 the global router stopped with overflow on several
# hundred edges around the sequencer's source selects, where free tracks
# remained. These shares route without overflow, and the detailed router
# still finishes clean.

set route_adjustments {
    met1  0.3
    met2  0.25
    met3  0.1
    met4  0.1
}

set diode_cell              sky130_fd_sc_hd__diode_2
set antenna_margin          30

# ----------------------------------------------------------------------------
# Detailed route and finish
# ----------------------------------------------------------------------------

set route_layer_bottom      met1
set route_layer_top         met4
set fill_cells              {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# The cells' layouts come from the PDK: the flow platform's copy of some
# breaks licon.8a under Magic's rules.
set gds_technology          $::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
set gds_cells               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's rules fitted to its reference extractor, maximum for ss and
# minimum for ff, nominal for the typical views

set extraction_rules(ss) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set extraction_rules(tt) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set extraction_rules(ff) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
