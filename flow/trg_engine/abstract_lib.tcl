# ============================================================================
# abstract_lib.tcl: routed engine timing view at one corner
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl

set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

write_timing_model -library_name ${level}_$::env(CORNERS) -cell_name $level $::env(STAGE_OUTPUT).lib
