# ============================================================================
# write_def.tcl: DEF of a stage's database, written beside it
# ============================================================================

read_db $::env(STAGE_INPUT)
write_def [file rootname $::env(STAGE_INPUT)].def
