# ============================================================================
# route.tcl: engine detailed route and extracted timing
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/settings.tcl
source flow/$level/summary.tcl
source $::env(PNR_HOOKS)

set reports $::env(STAGE_OUTPUT)
set_propagated_clock [all_clocks]
set_placement_padding -masters $padded_cells -left 1 -right 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports.drc.rpt \
    -bottom_routing_layer $route_layer_bottom -top_routing_layer $route_layer_top -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The router mends most antennas itself. Those left get diodes and another
# pass of the router, at most twice.

for {set round 0} {$round < 2} {incr round} {
    if {[check_antennas -report_file $reports.antenna.rpt] == 0} {
        break
    }
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $reports.drc.rpt \
        -bottom_routing_layer $route_layer_bottom -top_routing_layer $route_layer_top -verbose 1
}
set antennas [check_antennas -report_file $reports.antenna.rpt]

# The database is saved ahead of extraction, which drops the router's
# patches from the database in memory.
write_db $::env(STAGE_OUTPUT).odb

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

set violations [count_violations $reports.drc.rpt]

set summary [open $reports.summary.txt w]
summary_line $summary "router violations" $violations
summary_line $summary "antenna violations" $antennas
write_timing_summary $summary
write_clock_summary $summary $clock_insertion_budget
close $summary

if {$violations > 0 || $antennas > 0} {
    error "detailed route: $violations router violations and $antennas antenna violations left"
}
