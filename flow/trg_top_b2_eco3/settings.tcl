# ============================================================================
# settings.tcl: trg_top_b2_eco3 settings, ECO 3 on the ECO 2 top
# ============================================================================

source flow/trg_top_b2/settings.tcl
source flow/eco3/settings.tcl
