# ============================================================================
# groute.tcl: trg_top global route, repair and antenna diodes
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/settings.tcl
source flow/$level/clocks.tcl
source $::env(TOP_PNR_HOOKS)

set reports $::env(STAGE_OUTPUT)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Any overflow stops the stage, with the congestion report left behind.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

# The routes move the clk tree's latency, so the axi_clk chain is balanced
# again on them.
set axi_chain [balance_axi_clock global_routing]

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The SRAM inputs carry gate areas in the flow's copy of their LEF, and the
# engine's abstract states its own, so the nets into both are repaired like
# any other.
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports.antenna.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set latency [clock_report::write $reports.clock.txt {ss ff} $sram_master $engine_master]
report_checks -corner ss -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 30 -sort_by_slack -digits 3 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt

write_summary $reports.summary.txt $latency [list "axi_clk delay buffers" $axi_chain]

write_db $::env(STAGE_OUTPUT).odb
