# ============================================================================
# cts.tcl: trg_top clock trees, timing repair and legalization
# ============================================================================

source flow/load.tcl
source flow/$level/settings.tcl
source flow/$level/clocks.tcl

source $::env(TOP_PNR_HOOKS)
pnr_top_repair_settings

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The engines' views give their insertion delay as the clock pin's tree
# path, so the tree drives each engine pin that much ahead of the top's
# registers. The SRAM clock pins have none and are balanced with the
# registers. Views of an engine without its tree would have the pins clocked
# late, so they are refused.
foreach corner {ss ff} {
    if {[clock_report::block_delay $engine_master $corner 0.0] <= 0.0} {
        error "cts: the $engine_master view at $corner states no insertion delay"
    }
}
# Resized by the tree builder to sdlclkp_1 and sdlclkp_2 (runs R5 and B6),
# the engines' clock gates left the engine clock pins at 0.24 to 0.46 ns of
# slew at tt, so they keep the drive that the RTL gives them.
set_dont_touch [get_cells u_gate_engine*]

estimate_parasitics -placement
pnr_top_clock_tree $cts_root_buffer $cts_buffers $cts_max_skew $cts_max_slew \
    $cts_leaf_diameter $cts_leaf_size

# ----------------------------------------------------------------------------
# axi_clk against clk
# ----------------------------------------------------------------------------

balance_axi_clock
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean register latency.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin

# Setup repair resizes the clk tree, so the balance is checked again before
# hold is repaired.
set axi_chain [balance_axi_clock]
detailed_placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $::env(STAGE_OUTPUT)
estimate_parasitics -placement
report_cts -out_file $reports.cts.rpt
set latency [clock_report::write $reports.clock.txt {ss ff} $sram_master $engine_master]
report_checks -corner ss -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 30 -sort_by_slack -digits 3 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt

write_summary $reports.summary.txt $latency [list "axi_clk delay buffers" $axi_chain]

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
