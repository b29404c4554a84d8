# ============================================================================
# cts.tcl: engine clock tree and post-tree repair
# ============================================================================

source flow/load.tcl
source flow/$level/settings.tcl
source flow/$level/summary.tcl
source $::env(PNR_HOOKS)

set reports $::env(STAGE_OUTPUT)

set_placement_padding -masters $padded_cells -left 1 -right 1
pnr_repair_settings

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
pnr_clock_tree $clock_root_buffer $clock_skew_bound
set_propagated_clock [all_clocks]

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that there is one.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 3 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_clock_skew -corner ss -digits 3 > $reports.clock.rpt
report_clock_skew -corner ff -digits 3 >> $reports.clock.rpt

write_db $::env(STAGE_OUTPUT).odb

set summary [open $reports.summary.txt w]
write_timing_summary $summary
write_clock_summary $summary $clock_insertion_budget
close $summary
