# ============================================================================
# pdn.tcl: trg_top power grid
# ============================================================================

source flow/load.tcl
source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

# Cells, SRAMs (vccd1, vssd1) and the engines' own supply pins share one pair
# of nets.
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on met1, straps on met4 between the macros, and straps on met5 across
# the whole core. The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Each macro's met4 ring takes vias from the met5 straps that cross it. The
# halo keeps the core's met4 straps off the ring.
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------

define_pdn_grid -name engine -macro -cells $engine_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid engine -layers {met4 met5}

pdngen

write_db $::env(STAGE_OUTPUT).odb
