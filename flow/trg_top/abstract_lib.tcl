# ============================================================================
# abstract_lib.tcl: routed top timing view at one corner
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl

set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

write_timing_model -library_name ${level}_$::env(CORNERS) -cell_name $level $::env(STAGE_OUTPUT).lib

# ----------------------------------------------------------------------------
# Clock tree paths
# ----------------------------------------------------------------------------
# The chip's tree must drive each clock pin early by the insertion delay
# that the view states, as the top does for the engines. A view without it
# would have the top's registers clocked late, so it is refused.

set stream [open $::env(STAGE_OUTPUT).lib]
set text [read $stream]
close $stream

foreach clock {clk axi_clk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
        set end end
    }
    if {$start < 0 || [string first max_clock_tree_path [string range $text $start $end]] < 0} {
        error "abstract: the $::env(CORNERS) view states no clock tree path at $clock"
    }
}
