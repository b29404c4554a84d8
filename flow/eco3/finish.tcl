# ============================================================================
# finish.tcl: ECO 3 final database, netlist, layout and parasitics
# ============================================================================

set ::clock_tree_built 1
set level  $::env(LEVEL)
set design $::env(STAGE_DESIGN)
source flow/$level/settings.tcl
source flow/$level/clocks.tcl
source $::env(TOP_PNR_HOOKS)

set final $::env(STAGE_OUTPUT)

# ----------------------------------------------------------------------------
# Views and the spliced layout
# ----------------------------------------------------------------------------

set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
    foreach liberty [list $::env(KIT_LIB_$corner) {*}$::env(STAGE_LIBS_$corner)] {
        read_liberty -corner $corner $liberty
    }
}
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(STAGE_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)
read_sdc $::env(STAGE_SDC)
source $::env(KIT_RC)
set_routing_layers -signal $eco_route_bottom-$eco_route_top
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Checks of the whole layout
# ----------------------------------------------------------------------------

check_placement -verbose
set antennas   [check_antennas -report_file $final.antenna.rpt]
set violations [pnr_top_router_violations $final.drc.rpt]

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
foreach corner {ss tt ff} {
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
write_summary $final.summary.txt $latency [list "router violations" $violations "antenna violations" $antennas]

# Paths through the used spares, at both corners (the tie cells have none)
set used_cells {}
set stream [open [file join [file dirname $final] eco.spares_used.txt]]
foreach line [split [read $stream] \n] {
    if {[regexp {^(spare_\S+)} $line -> name] && ![string match *_tie0 $name]} {
        lappend used_cells $name
    }
}
close $stream
set eco_pins [get_pins -of_objects [get_cells $used_cells] -filter "direction == output"]
report_checks -corner ss -path_delay max -through $eco_pins -group_path_count 40 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $final.eco_setup.rpt
report_checks -corner ff -path_delay min -through $eco_pins -group_path_count 40 -sort_by_slack \
    -digits 3 > $final.eco_hold.rpt

if {$violations > 0 || $antennas > 0} {
    error "final: $violations router violations and $antennas antenna violations"
}
