# ============================================================================
# abstract_lef.tcl: engine outline, pins and blockages as LEF
# ============================================================================

source flow/load.tcl

# Every routing layer of the engine is blocked over the whole outline, so the
# top routes no signal across it and reaches only the pins.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT).lef
