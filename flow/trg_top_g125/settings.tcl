# ============================================================================
# settings.tcl: trg_top_g125 layout settings, the 125 MHz speed grade
# ============================================================================
# The second base's top settings with its spare plan (release 1.2's mix,
# count, places and tie-off). The grade's clocks come from its own
# constraints (constraints/trg_top_g125.sdc, STAGE_SDC).

source flow/trg_top_b2/settings.tcl
