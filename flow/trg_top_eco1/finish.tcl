# ============================================================================
# finish.tcl: trg_top_eco1 final database, netlist, layout and parasitics
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/trg_top/settings.tcl
source flow/trg_top/clocks.tcl
source flow/trg_top_eco1/settings.tcl
source $::env(TOP_PNR_HOOKS)

set final $::env(STAGE_OUTPUT)
set_propagated_clock [all_clocks]

# The ECO keeps the 1.0 fill where no new cell stands, so no fill is added.
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, netlist and layout
# ----------------------------------------------------------------------------

write_db  $final.odb
write_def $final.def
write_verilog -remove_cells $fill_cells $final.v
pnr_top_write_gds $gds_technology $::env(TOP_GDS_CELLS) $final.router.gds

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

foreach corner {ss tt ff} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $extraction_rules($corner)
    write_spef ${final}_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner ${final}_$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set latency [clock_report::write $final.clock.txt {ss ff} $sram_master $engine_master]
report_checks -corner ss -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 3 > $final.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 30 -sort_by_slack -digits 3 > $final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final.drv.rpt
report_design_area > $final.area.rpt
write_summary $final.summary.txt $latency

# Paths through the cells of the change, at both corners
set eco_cells [get_cells -quiet [list ${eco_prefix}* u_regs.triggered*]]
report_checks -corner ss -path_delay max -through [get_pins -of_objects $eco_cells -filter "direction == output"] \
    -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $final.eco_setup.rpt
report_checks -corner ff -path_delay min -through [get_pins -of_objects $eco_cells -filter "direction == output"] \
    -group_path_count 20 -sort_by_slack -digits 3 > $final.eco_hold.rpt
