# ============================================================================
# settings.tcl: trg_engine_g125 layout settings, the 125 MHz speed grade
# ============================================================================
# The second base's partition settings with its spare plan (release 1.2's
# mix, count, places and tie-off). The grade's clock comes from its own
# constraints (constraints/trg_engine_g125.sdc, STAGE_SDC).

source flow/trg_engine_b2/settings.tcl

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# The routed database is repaired on its extracted parasitics (eco.tcl).
# The margins cover the difference between the router's extraction and
# sign-off's.

set routed_setup_margin  0.10
set routed_hold_margin   0.10
