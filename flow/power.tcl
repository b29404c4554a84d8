# ============================================================================
# power.tcl: standard-cell power of both levels for one dump
# ============================================================================

set output $::env(POWER_OUTPUT)

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_liberty $::env(KIT_LIB_tt)
foreach liberty $::env(POWER_LIBS) {
    read_liberty $liberty
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}

# The partitions stay modules of their own, because their parasitics are
# read at their instance paths.
link_design -hier $::env(POWER_TOP)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(POWER_TOP_SPEF)
set partitions [get_cells -filter "is_hierarchical == true" *]
if {[llength $partitions] == 0} {
    error "no partition instance in $::env(POWER_TOP)"
}
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(POWER_PARTITION_SPEF)
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $output.annotation.txt

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 4
report_power -format json -digits 6 > $output.groups.json

set cells [get_cells -hierarchical -filter "is_hierarchical == false" *]
report_power -instances $cells -format json -digits 6 > $output.instances.json
