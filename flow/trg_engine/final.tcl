# ============================================================================
# final.tcl: engine fill, final views, parasitics and timing
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/settings.tcl
source flow/$level/summary.tcl
source $::env(PNR_HOOKS)

set final $::env(STAGE_OUTPUT)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, netlist and layout
# ----------------------------------------------------------------------------
# All are written ahead of extraction, which drops the router's patches from
# the database in memory.

write_db  $final.odb
write_def $final.def
write_verilog -remove_cells $fill_cells $final.v

# Pin shapes are copied to the drawing layers afterwards, outside the router.
pnr_write_gds $gds_technology $gds_cells $final.router.gds

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

foreach corner {ss tt ff} {
    extract_corner ${final}_$corner.spef $corner
}
foreach corner {ss ff} {
    read_spef -corner $corner ${final}_$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $final.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 3 > $final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final.drv.rpt
report_design_area > $final.area.rpt

set summary [open $final.summary.txt w]
write_timing_summary $summary
write_clock_summary $summary $clock_insertion_budget
close $summary
