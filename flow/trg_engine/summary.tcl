# ============================================================================
# summary.tcl: stage summaries, timing and clock figures
# ============================================================================

proc summary_line {stream name value} {
    puts $stream [format "%-28s %s" $name $value]
}

proc write_timing_summary {stream} {
    summary_line $stream "instances"         [llength [get_cells *]]
    summary_line $stream "setup WNS ss (ns)" [format %.3f [sta::worst_slack -max -corner ss]]
    summary_line $stream "setup TNS ss (ns)" [format %.3f [sta::total_negative_slack -max -corner ss]]
    summary_line $stream "hold WNS ff (ns)"  [format %.3f [sta::worst_slack -min -corner ff]]
    summary_line $stream "hold TNS ff (ns)"  [format %.3f [sta::total_negative_slack -min -corner ff]]
}

# Earliest and latest rising clock edge at the registers, their spread and
# the mean arrival, at one corner, with the derates then in force
proc clock_figures {corner} {
    with_output_to_variable text {report_clock_latency -clock clk -corner $corner -digits 3}
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $text -> early late]} {
        error "no clock latency for clk at $corner"
    }
    list $early $late [expr {$late - $early}] [mean_clock_arrival clk $corner]
}

# Clock figures at ss and ff, first with the constraints' derates, then
# without them for the tree alone. The derates stay off afterwards, so this
# is the last report of a stage. The tree alone at ss is held to the
# insertion budget.
proc write_clock_summary {stream budget} {
    foreach derated {with without} {
        if {$derated eq "without"} {
            set_timing_derate -early 1.0 -cell_delay -net_delay
            set_timing_derate -late  1.0 -cell_delay -net_delay
        }
        foreach corner {ss ff} {
            lassign [clock_figures $corner] early late skew mean
            set figures($derated,$corner) [list $early $late $skew $mean]
            summary_line $stream "clock latency $corner $derated OCV" [format "%.3f to %.3f, mean %.3f (ns)" $early $late $mean]
            summary_line $stream "clock skew $corner $derated OCV"    [format "%.3f (ns)" $skew]
        }
    }
    set latest [lindex $figures(without,ss) 1]
    summary_line $stream "clock budget ss (ns)" [format "%.3f of %.3f" $latest $budget]
    if {$latest > $budget} {
        flush $stream
        error [format "clock insertion delay %.3f ns at ss is over the budget of %.3f ns" $latest $budget]
    }
}

# Parasitics at one corner, extracted with that corner's rules
proc extract_corner {spef corner} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::extraction_rules($corner)
    write_spef $spef
}

proc count_violations {report} {
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}
