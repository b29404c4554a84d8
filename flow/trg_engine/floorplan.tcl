# ============================================================================
# floorplan.tcl: engine outline, rows, tracks, taps and pins
# ============================================================================

source flow/load.tcl
source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

make_tracks
set_routing_layers -signal met1-met4

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach {patterns edge low high} $pin_groups {
    set names [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
    set_io_pin_constraint -pin_names $names -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source flow/scan/swap.tcl

write_db $::env(STAGE_OUTPUT).odb
