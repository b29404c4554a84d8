# ============================================================================
# synth.tcl: synthesis of one level to a gate netlist
# ============================================================================
# Settings come from the environment (SYNTH_TOP, SYNTH_FILES, SYNTH_INCLUDE,
# SYNTH_SDC, SYNTH_LIBS, SYNTH_LEFS, SYNTH_BLACKBOXES, SYNTH_OUT, THREADS).

set top    $::env(SYNTH_TOP)
set out    $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach liberty $::env(SYNTH_LIBS) {
    read_liberty $liberty
}
read_lef $::env(SYNTH_LEFS)

# Probe cells carry metal on every layer, and the lpflow cells belong to
# other power domains.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set options [list -top $top]
foreach folder $::env(SYNTH_INCLUDE) {
    lappend options -include $folder
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend options -blackbox $module
    }
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its name and its polarity, constant and
# duplicate ones too, so that the sign-off comparison with the RTL and the
# equivalence check can pair them one to one.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/netlist.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_delay max -group_path_count 20 > $out/paths.rpt

set total 0
set logic 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]

    # Black boxes (the hardened partition) carry no area here
    if {$cell_area eq ""} {
        continue
    }
    incr total
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer] || [string match *__conb_* $master]} {
        continue
    }
    incr logic
}
set summary [open $out/summary.txt w]
puts $summary [format "%-28s %s" "synthesis of" $top]
puts $summary [format "%-28s %d" "cells" $total]
puts $summary [format "%-28s %d" "cells, buffers and ties aside" $logic]
puts $summary [format "%-28s %.1f" "cell area (um2)" $area]
close $summary
