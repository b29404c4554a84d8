# ============================================================================
# settings.tcl: trg_engine_b3 layout settings, the third base's partition
# ============================================================================

source flow/trg_engine_b2/settings.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Four engines and three channels of at most 40 um share the core height of
# the smaller die, so the outline is 450 um tall. Its width leaves the top's
# spine the room that its vertical nets need, which makes the core about
# 68% full with the second base's cells, spares and taps.

set die_width      660.0
set die_height     450.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Release 1.0's edges and order, with the spans scaled to the 450 um west
# edge.

set pin_groups {
    {reg_write reg_read reg_addr[*] reg_wdata[*]}   left   308 441
    {eng_rvalid eng_rdata[*]}                       left   237 301
    {clk}                                           left   220 230
    {evt_valid evt_events[*]}                       left    64 211
    {xarm_arm xarm_disarm rst_n}                    left    46  59
    {eng_arm_out eng_armed}                         left    37  42
    {scan_en test_mode scan_in[*] scan_out[*]}      left     9  33
    {eng_trigger}                                   right  211 234
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density  0.70

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

set spare_groups   flow/trg_engine_b3/spare_groups.txt
