# ============================================================================
# place.tcl: engine placement, repair and reports
# ============================================================================

source flow/load.tcl
source flow/$level/settings.tcl

set reports $::env(STAGE_OUTPUT)

# conb_1 abutting some cells (o21ai_0, and3_1) breaks the rule npc.2, so it
# keeps one site free on each side through every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Chains ordered by the first placement
source flow/scan/stitch.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 3 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_design_area > $reports.area.rpt
set summary [open $reports.summary.txt w]
puts $summary [format "%-24s %d" "placed cells" [llength [get_cells *]]]
puts $summary [format "%-24s %.3f" "setup WNS ss (ns)" [sta::worst_slack -max -corner ss]]
puts $summary [format "%-24s %.3f" "setup TNS ss (ns)" [sta::total_negative_slack -max -corner ss]]
puts $summary [format "%-24s %.3f" "hold WNS ff (ns)"  [sta::worst_slack -min -corner ff]]
close $summary

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
