# ============================================================================
# clocks.tcl: clock latency by sink group, axi_clk balance, summaries
# ============================================================================
# Sourced by the stages after the clock tree. The latency of a pin is the
# midpoint of its early and late arrival of the rising edge, as sign-off
# measures it. An engine's registers count at the engine's clock pin plus
# the insertion delay that its timing view states for the corner.

namespace eval clock_report {}

# ----------------------------------------------------------------------------
# Clock latency by sink group
# ----------------------------------------------------------------------------

# Rising-edge arrival of a clock at a pin, midway between early and late.
proc clock_report::arrival {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
    set head [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
    if {![regexp "${head}(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Insertion delay inside a hardened block: the max_clock_tree_path of its
# clock pin in the view that the stage read for this corner, at the slew
# that reaches the pin.
proc clock_report::block_delay {master corner slew} {
    if {![info exists ::env(STAGE_LIBS_$corner)]} {
        error "clock_report: no views for corner $corner"
    }
    foreach liberty $::env(STAGE_LIBS_$corner) {
        set stream [open $liberty r]
        set text [read $stream]
        close $stream
        if {![regexp "library\\s*\\(\\s*\"?${master}" $text]} continue
        if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template values]} {
            error "clock_report: $liberty states no clock tree path"
        }
        set delays [split $values ,]
        if {[llength $delays] == 1} {
            return [expr {double([lindex $delays 0])}]
        }
        set pattern "lu_table_template\\(\\s*$template"
        append pattern {\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}
        if {![regexp $pattern $text -> index]} {
            error "clock_report: no index for $template in $liberty"
        }
        set slews [split $index ,]
        for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
        set s0 [lindex $slews [expr {$i - 1}]]
        set s1 [lindex $slews $i]
        set d0 [lindex $delays [expr {$i - 1}]]
        set d1 [lindex $delays $i]
        return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    error "clock_report: no view of $master for corner $corner"
}

# Sink pins by group: {group {pin clock offset}}
proc clock_report::sinks {corner sram_master engine_master} {
    set groups {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master eq $sram_master || $master eq $engine_master} continue
        if {[string match *dlclkp* $master]} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        set clock [get_name [lindex $clocks 0]]
        dict lappend groups "registers $clock" [list $pin $clock 0.0]
    }
    foreach pin [get_pins -hierarchical */clk0] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} continue
        dict lappend groups "SRAM clk0" [list $pin clk 0.0]
    }
    foreach pin [get_pins -hierarchical */clk1] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} continue
        dict lappend groups "SRAM clk1" [list $pin clk 0.0]
    }
    # The fast corner takes the least slew of the session, the others the
    # greatest.
    set slew_property [expr {$corner eq "ff" ? "slew_min_rise" : "slew_max_rise"}]
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] ne $engine_master} continue
        set pin [get_pins -of_objects $cell -filter "name == clk"]
        set inside [block_delay $engine_master $corner [get_property $pin $slew_property]]
        dict lappend groups "engine pins" [list $pin clk 0.0]
        dict lappend groups "engine registers" [list $pin clk $inside]
    }
    return $groups
}

# Writes the table and returns {corner {insertion skew}} over the final
# sinks: top registers, SRAM clock pins and engine registers.
proc clock_report::write {path corners sram_master engine_master} {
    set out [open $path w]
    puts $out [format "%-22s %-6s %6s %9s %9s %9s" group corner count min_ns mean_ns max_ns]
    set result {}
    foreach corner $corners {
        set final {}
        dict for {group pins} [sinks $corner $sram_master $engine_master] {
            set times {}
            foreach entry $pins {
                lassign $entry pin clock offset
                set time [arrival $pin $corner $clock]
                if {$time eq ""} {
                    error "clock_report: no arrival of $clock at [get_full_name $pin]"
                }
                lappend times [expr {$time + $offset}]
            }
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "%-22s %-6s %6d %9.3f %9.3f %9.3f" $group $corner [llength $times] $low $mean $high]
            if {$group ne "engine pins"} {
                lappend final $low $high
            }
        }
        set insertion [tcl::mathfunc::max {*}$final]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$final]}]
        puts $out [format "%-22s %-6s %6s %9s %9s %9.3f" "insertion, all sinks" $corner "" "" "" $insertion]
        puts $out [format "%-22s %-6s %6s %9s %9s %9.3f" "skew, all sinks" $corner "" "" "" $skew]
        dict set result $corner [list $insertion $skew]
    }
    close $out
    return $result
}

# Largest rising slew at a register clock pin of the top, over the corners
# of the session: {slew pin}.
proc clock_report::largest_slew {} {
    set largest {0.0 ""}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "" && $slew > [lindex $largest 0]} {
            set largest [list $slew [get_full_name $pin]]
        }
    }
    return $largest
}

# ----------------------------------------------------------------------------
# axi_clk against clk
# ----------------------------------------------------------------------------

proc mean_register_latency {clock corner} {
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *dlclkp* $master]} continue
        set time [clock_report::arrival $pin $corner $clock]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "clocks: no register of $clock has an arrival"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Buffers are added at the root of axi_clk, or taken off again, until its
# mean register latency at ss is within half a buffer of that of clk. The
# wires are estimated from the placement or from the global routes, and on
# global routes each edit is routed incrementally.
proc balance_axi_clock {{wires placement}} {
    global axi_delay_buffer axi_delay_max
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set port  [$block findBTerm axi_clk]
    set box   [$port getBBox]
    set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 20.0}]]
    set step  0.2
    for {set round 0} {$round < $axi_delay_max} {incr round} {
        estimate_parasitics -$wires
        set gap [expr {[mean_register_latency clk ss] - [mean_register_latency axi_clk ss]}]
        set chain [get_cells -quiet axi_clk_delay*]
        if {abs($gap) <= $step / 2.0 || ($gap < 0 && ![llength $chain])} break
        if {$wires eq "global_routing"} {
            global_route -start_incremental
        }
        if {$gap > 0} {
            insert_buffer -net [[$port getNet] getName] -buffer_cell $axi_delay_buffer \
                -buffer_name axi_clk_delay -net_name axi_clk_delay -location $place
        } else {
            remove_buffers [lindex $chain 0]
        }
        if {$wires eq "global_routing"} {
            detailed_placement
            global_route -end_incremental
        }
    }
    set chain [llength [get_cells -quiet axi_clk_delay*]]
    puts [format "clocks: %d delay buffers at the root of axi_clk, %.3f ns from clk at ss" $chain $gap]
    if {abs($gap) > $step} {
        error "clocks: axi_clk stays $gap ns off clk with $chain delay buffers"
    }
    return $chain
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------

# Slack at ss and ff and the clock figures of a clock table, followed by
# any other {name value} pairs of the stage.
proc write_summary {path latency {more {}}} {
    set out [open $path w]
    puts $out [format "%-36s %.3f" "setup WNS ss (ns)" [sta::worst_slack -max -corner ss]]
    puts $out [format "%-36s %.3f" "setup TNS ss (ns)" [sta::total_negative_slack -max -corner ss]]
    puts $out [format "%-36s %.3f" "hold WNS ff (ns)"  [sta::worst_slack -min -corner ff]]
    puts $out [format "%-36s %.3f" "hold TNS ff (ns)"  [sta::total_negative_slack -min -corner ff]]
    foreach corner {ss ff} {
        lassign [dict get $latency $corner] insertion skew
        puts $out [format "%-36s %.3f" "clock insertion $corner (ns)" $insertion]
        puts $out [format "%-36s %.3f" "clock skew $corner (ns)" $skew]
    }
    lassign [clock_report::largest_slew] slew pin
    puts $out [format "%-36s %.3f %s" "clock pin slew, largest (ns)" $slew $pin]
    foreach {name value} $more {
        puts $out [format "%-36s %s" $name $value]
    }
    close $out
}
