# ============================================================================
# groute.tcl: engine global route, repair and antenna diodes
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
# Global route
# ----------------------------------------------------------------------------

foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 100 -congestion_report_file $reports.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# The first route can end with overflow on a few edges where tracks are
# still free, which the incremental route clears. Its congestion markers are
# dropped here, so that those counted at the end are the last route's alone.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}

global_route -start_incremental
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
set antennas [check_antennas -report_file $reports.antenna.rpt]

set overflow 0
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    set overflow [$markers getMarkerCount]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 3 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt

write_db $::env(STAGE_OUTPUT).odb

set summary [open $reports.summary.txt w]
summary_line $summary "overflow (gcell edges)" $overflow
summary_line $summary "antenna violations" $antennas
write_timing_summary $summary
write_clock_summary $summary $clock_insertion_budget
close $summary

# Detailed routing starts only from a global route without overflow.
if {$overflow > 0} {
    error "global route: $overflow gcell edges over capacity, see $reports.congestion.rpt"
}
