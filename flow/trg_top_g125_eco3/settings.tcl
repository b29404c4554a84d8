# ============================================================================
# settings.tcl: trg_top_g125_eco3 settings, ECO 3 on the speed grade's top
# ============================================================================

source flow/trg_top_g125/settings.tcl
source flow/eco3/settings.tcl
