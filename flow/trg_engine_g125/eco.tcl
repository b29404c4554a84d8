# ============================================================================
# eco.tcl: engine timing repair on the routed database
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/settings.tcl
source flow/$level/summary.tcl
source $::env(PNR_HOOKS)

set reports $::env(STAGE_OUTPUT)
set_propagated_clock [all_clocks]
set_placement_padding -masters $padded_cells -left 1 -right 1

set route_args   [list -bottom_routing_layer $route_layer_bottom -top_routing_layer $route_layer_top]
set extract_args [list -ext_model_file $extraction_rules(ss)]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The route stage's parasitics give the start; each round of repair routes
# and extracts again, and a round that loses is taken back.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF_PREFIX)_$corner.spef
}
set before [list [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

pnr_repair_routed $routed_setup_margin $routed_hold_margin $route_args $extract_args

set antennas   [check_antennas -report_file $reports.antenna.rpt]
set violations [pnr_router_violations $reports.drc.rpt]

# Saved ahead of extraction, which drops the router's patches from the
# database in memory.
write_db $reports.odb

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

foreach corner {ss ff} {
    extract_corner ${reports}_$corner.spef $corner
}
foreach corner {ss ff} {
    read_spef -corner $corner ${reports}_$corner.spef
}
report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 3 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt

set summary [open $reports.summary.txt w]
summary_line $summary "setup WNS ss before (ns)" [format %.3f [lindex $before 0]]
summary_line $summary "hold WNS ff before (ns)"  [format %.3f [lindex $before 1]]
summary_line $summary "router violations" $violations
summary_line $summary "antenna violations" $antennas
write_timing_summary $summary
write_clock_summary $summary $clock_insertion_budget
close $summary

if {$violations > 0 || $antennas > 0} {
    error "eco: $violations router violations and $antennas antenna violations left"
}
