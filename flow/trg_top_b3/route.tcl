# ============================================================================
# route.tcl: trg_top_b3 detailed route, antennas and routed repair
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/settings.tcl
source flow/$level/clocks.tcl
source $::env(TOP_PNR_HOOKS)

set reports $::env(STAGE_OUTPUT)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set route_args   [list -bottom_routing_layer $route_layer_bottom -top_routing_layer $route_layer_top]
set extract_args [list -ext_model_file $extraction_rules(ss)]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports.drc.rpt -verbose 1 {*}$route_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The router mends most antennas itself. Nets left over get diodes and
# another pass of the router.
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $reports.antenna.rpt] == 0} {
        break
    }
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $reports.drc.rpt -verbose 1 {*}$route_args
}

# ----------------------------------------------------------------------------
# Clock tree and timing on the routes
# ----------------------------------------------------------------------------

# The tree was balanced on estimated wires, and the bank's gated branches
# came out up to 0.5 ns later than the engines' clock pins on the routes
# (run B3T). Rounds on the extracted routes are judged by skew alone, and
# the routed repair then restores the slack.
pnr_top_even_clock_tree_by_skew $cts_max_skew $cts_max_slew $even_rounds $route_args $extract_args
pnr_top_repair_routed $setup_margin $routed_hold_margin $route_args $extract_args

set antennas   [check_antennas -report_file $reports.antenna.rpt]
set violations [pnr_top_router_violations $reports.drc.rpt]

# Saved ahead of extraction, which drops the router's patches from the
# database in memory.
write_db $::env(STAGE_OUTPUT).odb

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

foreach corner {ss tt ff} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $extraction_rules($corner)
    write_spef ${reports}_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner ${reports}_$corner.spef
}

set latency [clock_report::write $reports.clock.txt {ss ff} $sram_master $engine_master]
report_checks -corner ss -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 30 -sort_by_slack -digits 3 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
write_summary $reports.summary.txt $latency [list "router violations" $violations "antenna violations" $antennas]

if {$violations > 0 || $antennas > 0} {
    error "route: $violations router violations and $antennas antenna violations left"
}
