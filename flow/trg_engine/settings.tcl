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
# whose arm matrix, reset and scan are at its south end. The clock pin is
# at the middle of that edge, so that the tree inside is balanced.

set pin_layer_horizontal  met3
set pin_layer_vertical    met2

set pin_groups {
    {reg_write reg_read reg_addr[*] reg_wdata[*]}   left   265 475
    {clk}                                           left   240 250
    {evt_valid evt_events[*]}                       left    70 230
    {xarm_arm xarm_disarm rst_n}                    left    40  62
    {scan_en test_mode scan_in[*] scan_out[*]}      left    10  36
    {eng_rvalid eng_rdata[*]}                       right  265 475
    {eng_trigger eng_arm_out eng_armed}             right  230 255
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
