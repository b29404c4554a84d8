# ============================================================================
# report_sram_nets.tcl: SRAM read-data nets against the pin load limit
# ============================================================================

source flow/load.tcl
source flow/$level/settings.tcl

# The dout pins' max_capacitance in the macro's Liberty
set load_limit_pf 0.02756

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# On a placed design each net is measured by the half perimeter of its
# pins, which for a pin and the one register beside it is the length of the
# shortest route. On a routed design its wire and extracted parasitics are
# read instead (STAGE_SPEF).
set routed [info exists ::env(STAGE_SPEF)]
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

proc net_length {net} {
    set dbu [[ord::get_db_block] getDefUnits]
    if {$::routed} {
        if {[$net getWire] eq "NULL"} {
            error "report_sram_nets: [$net getName] has no routed wire"
        }
        return [expr {[[$net getWire] getLength] / double($dbu)}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPlaced]} {
            error "report_sram_nets: [[$iterm getInst] getName] on [$net getName] is not placed"
        }
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {($dx + $dy) / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Each read-data pin
# ----------------------------------------------------------------------------

set rows {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin_name "[$sram getName]/[[$iterm getMTerm] getName]"
        set label    [string map {\\ {}} $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "report_sram_nets: $pin_name drives no net"
        }
        set sta_net [get_nets -of_objects [get_pins $pin_name]]
        set cap_pf  [get_property $sta_net capacitance]
        set length  [net_length $net]
        set loads   [expr {[llength [$net getITerms]] - 1}]
        set slack   [get_property [get_pins $pin_name] slack_max]
        lappend rows [list $label $loads $length [expr {$cap_pf * 1000}] $slack]
    }
}
if {![llength $rows]} {
    error "report_sram_nets: no instance of $sram_master"
}

# ----------------------------------------------------------------------------
# Table and summary
# ----------------------------------------------------------------------------

set limit_ff [expr {$load_limit_pf * 1000}]
set out [open $::env(STAGE_OUTPUT).txt w]
puts $out "SRAM read-data nets of the [expr {$routed ? "routed" : "placed"}] design, slack at the slow corner"
puts $out [format "%-48s %5s %10s %9s %9s %9s" pin loads length_um cap_fF margin_fF slack_ns]
set over 0
set worst_margin 1e9
set worst_slack 1e9
set longest 0
foreach row [lsort -real -index 3 -decreasing $rows] {
    lassign $row pin_name loads length cap slack
    set margin [expr {$limit_ff - $cap}]
    if {$margin < 0} { incr over }
    set worst_margin [expr {min($worst_margin, $margin)}]
    set worst_slack  [expr {min($worst_slack, $slack)}]
    set longest      [expr {max($longest, $length)}]
    puts $out [format "%-48s %5d %10.1f %9.2f %9.2f %9.3f" $pin_name $loads $length $cap $margin $slack]
}
puts $out ""
puts $out [format "%-36s %d" "nets" [llength $rows]]
puts $out [format "%-36s %.1f" "longest (um)" $longest]
puts $out [format "%-36s %.2f" "load limit (fF)" $limit_ff]
puts $out [format "%-36s %.2f" "least margin to the limit (fF)" $worst_margin]
puts $out [format "%-36s %d" "nets over the limit" $over]
puts $out [format "%-36s %.3f" "worst E2 to E3 slack (ns)" $worst_slack]
close $out
