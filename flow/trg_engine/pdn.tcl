# ============================================================================
# pdn.tcl: engine rails, met4 straps and supply pins
# ============================================================================

source flow/load.tcl
source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The straps on met4 are the supply pins, which the top's met5 straps join
# where they cross.

define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {met1 met4}

pdngen

write_db $::env(STAGE_OUTPUT).odb
