# ============================================================================
# mode_sdc.tcl: level constraints resolved for one sign-off mode
# ============================================================================

source flow/load.tcl

foreach corner $corners spef $::env(STAGE_SPEFS) {
    read_spef -corner $corner $spef
}

# load.tcl reads the constraints before the tree counts, so the port delays
# still start at the clock pin. Read again with the routed tree, they count
# from the register nearest the mean clock arrival at every corner, and
# write_sdc states that register as the reference pin.
set ::clock_tree_built 1
read_sdc $sdc

write_sdc -no_timestamp $::env(STAGE_OUTPUT).sdc

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------

set stream [open $::env(STAGE_OUTPUT).sdc]
set delays [regexp -all -inline -line {^set_(?:input|output)_delay .*$} [read $stream]]
close $stream

set loose [lsearch -all -inline -not -regexp $delays {-reference_pin }]
if {![llength $delays] || [llength $loose]} {
    error "mode_sdc: [llength $loose] of [llength $delays] port delays have no reference pin"
}
