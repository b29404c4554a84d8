# ============================================================================
# abstract_lib.tcl: engine timing view at one corner
# ============================================================================

source flow/load.tcl

write_timing_model -library_name ${level}_$::env(CORNERS) -cell_name $level $::env(STAGE_OUTPUT).lib
