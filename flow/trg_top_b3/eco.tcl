# ============================================================================
# eco.tcl: trg_top_b3 clock balance, sizing and buffering after routing
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/settings.tcl
source flow/$level/clocks.tcl
source $::env(TOP_PNR_HOOKS)

set eco $::env(STAGE_OUTPUT)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set route_args [list -bottom_routing_layer $route_layer_bottom -top_routing_layer $route_layer_top]

# The routed database keeps the router's patches only until the next
# extraction, so the stage reads the route stage's parasitics.
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(ECO_SPEF_PREFIX)_$corner.spef
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

# Every clock pin of the top: registers, macros, engines and clock gates
proc clock_sinks {} {
    set gates [get_cells -quiet -filter "ref_name =~ *dlclkp*" *]
    set pins [concat [all_registers -clock_pins] [get_pins -of_objects $gates -filter "name == CLK"] \
        [get_pins -quiet {u_engine*/clk */clk0 */clk1}]]
    set unique {}
    foreach pin $pins {
        dict set unique [get_full_name $pin] $pin
    }
    dict values $unique
}

# Rising slew of a pin at one corner. A session with several corners gives
# the pin properties over all of them, so the report is read.
proc corner_slew {pin corner} {
    with_output_to_variable text { report_slews -corner $corner -digits 4 $pin }
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
        error "eco: no slew at [get_full_name $pin] in: $text"
    }
    return $high
}

proc slow_clock_pins {limit} {
    set slow {}
    foreach pin [clock_sinks] {
        set slew [corner_slew $pin tt]
        if {$slew > $limit} {
            lappend slow [list $pin $slew]
        }
    }
    return $slow
}

proc worst_slack {corner side} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "eco: no $side path at $corner"
    }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

proc masters {} {
    set map {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set map [$inst getName] [[$inst getMaster] getName]
    }
    return $map
}

# ----------------------------------------------------------------------------
# axi_clk against clk
# ----------------------------------------------------------------------------

# The axi_clk delay chain is set on global routes, whose wires put the clk
# tree 0.3 ns later than the routed extraction does, so the chain came out
# that much too long. On the routed parasitics it loses the buffers that
# make up the difference, each worth the chain's mean delay.
set gap [expr {[mean_register_latency clk ss] - [mean_register_latency axi_clk ss]}]
set chain {}
foreach cell [get_cells -quiet axi_clk_delay*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    lappend chain [list [get_full_name $cell] [clock_report::arrival $output ss axi_clk]]
}
set chain [lsort -real -index 1 $chain]
set chain_step 0.0
if {[llength $chain] > 1} {
    set chain_step [expr {([lindex $chain end 1] - [lindex $chain 0 1]) / ([llength $chain] - 1)}]
}
set chain_cut {}
if {$chain_step > 0 && $gap < -$chain_step / 2} {
    set count [expr {min(round(-$gap / $chain_step), [llength $chain] - 1)}]
    set chain_cut [lmap entry [lrange $chain end-[expr {$count - 1}] end] { lindex $entry 0 }]
}

set slow_pins [slow_clock_pins $eco_clock_slew]
set slow_names [lmap entry $slow_pins { get_full_name [lindex $entry 0] }]

# The engines' registers came out 0.4 ns ahead of the top's on the routes
# (run B3T), so each engine's clock pin gets delay buffers by its gap to
# the top registers' mean latency, each worth an axi_clk chain buffer.
# An engine whose gate has a slow clock pin gets none, because the buffer
# that the pin takes below already delays it, and both together put
# u_engine1 0.45 ns behind the top's registers (run RM1).
set top_latency [mean_register_latency clk ss]
set engine_delays {}
foreach cell [get_cells -quiet -filter "ref_name == $engine_master" *] {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    set inside [clock_report::block_delay $engine_master ss [get_property $pin slew_max_rise]]
    set latency [expr {[clock_report::arrival $pin ss clk] + $inside}]
    set gate_slow [llength [lsearch -all -glob $slow_names "u_gate_[string range [get_full_name $cell] 2 end].*/CLK"]]
    set count 0
    if {$chain_step > 0 && !$gate_slow} {
        set count [expr {max(0, min($engine_delay_max, round(($top_latency - $latency) / $chain_step)))}]
    }
    lappend engine_delays [list [get_full_name $pin] $latency $count]
}

set setup [worst_slack ss max]
set hold  [worst_slack ff min]
set before [masters]

set changes [open $eco.changes.txt w]
puts $changes [format "before: setup %.3f ns at ss, hold %.3f ns at ff, %d clock pins over %.0f ps at tt" \
    $setup $hold [llength $slow_pins] [expr {$eco_clock_slew * 1000}]]
foreach entry $slow_pins {
    puts $changes [format "slow: %s %.1f ps" [get_full_name [lindex $entry 0]] [expr {[lindex $entry 1] * 1000}]]
}
puts $changes [format "axi_clk: %.3f ns from clk at ss, %d delay buffers of %.3f ns, %d to take off" \
    $gap [llength $chain] $chain_step [llength $chain_cut]]
foreach entry $engine_delays {
    lassign $entry pin latency count
    puts $changes [format "engine: %s registers at %.3f ns against %.3f ns, %d delay buffers" $pin $latency $top_latency $count]
}
set engine_buffers [tcl::mathop::+ 0 {*}[lmap entry $engine_delays { lindex $entry 2 }]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {[llength $chain_cut] || $engine_buffers || [llength $slow_pins] || $setup < 0 || $hold < 0} {
    global_route -start_incremental

    if {[llength $chain_cut]} {
        remove_buffers {*}$chain_cut
    }
    foreach entry $engine_delays {
        lassign $entry pin latency count
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found pin_x pin_y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -load_pins [list $pin] -buffer_cell $axi_delay_buffer \
                -location [list [expr {$pin_x / 1000.0 - 20.0}] [expr {$pin_y / 1000.0}]] \
                -buffer_name engine_clock_delay -net_name engine_clock_delay
        }
    }

    # Slow clock pins: the driver of each net takes the next size up.
    set upsized {}
    foreach entry $slow_pins {
        set net [get_nets -of_objects [lindex $entry 0]]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $upsized $name]} continue
            set master [get_property $cell ref_name]
            if {![dict exists $eco_size_up $master]} {
                # The largest clock buffer drives the pin over a long wire: a
                # buffer halfway along it takes the pin.
                set load [sta::sta_to_db_pin [lindex $entry 0]]
                lassign [$load getAvgXY] found load_x load_y
                lassign [[sta::sta_to_db_inst $cell] getLocation] driver_x driver_y
                set middle [list [expr {($load_x + $driver_x) / 2000.0}] [expr {($load_y + $driver_y) / 2000.0}]]
                # The engines' gates are dont_touch, which is lifted for the
                # buffer and set again.
                set gate [get_cells -of_objects [lindex $entry 0]]
                set held [string match u_gate_engine* [get_full_name $gate]]
                if {$held} {
                    unset_dont_touch $gate
                }
                set failed [catch {insert_buffer -load_pins [list [get_full_name [lindex $entry 0]]] \
                                       -buffer_cell $eco_clock_buffer -location $middle \
                                       -buffer_name eco_clock -net_name eco_clock} message]
                if {$held} {
                    set_dont_touch $gate
                }
                if {$failed} {
                    puts $changes "left: [get_full_name [lindex $entry 0]] behind $name ($master): $message"
                    continue
                }
                puts $changes "buffered: [get_full_name [lindex $entry 0]] behind $name ($master), halfway at $middle"
                continue
            }
            replace_cell $name [dict get $eco_size_up $master]
            dict set upsized $name 1
        }
    }

    if {$setup < 0} {
        repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_cell_moves
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin 0.0 -skip_cell_moves
    }

    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $eco.drc.rpt -verbose 1 {*}$route_args
}

# Cells that changed or came in
set after [masters]
set count 0
dict for {name master} $after {
    if {![dict exists $before $name]} {
        puts $changes "added: $name $master"
        incr count
    } elseif {[dict get $before $name] ne $master} {
        puts $changes "resized: $name [dict get $before $name] -> $master"
        incr count
    }
}
dict for {name master} $before {
    if {![dict exists $after $name]} {
        puts $changes "removed: $name $master"
        incr count
    }
}
puts $changes "cells changed: $count"
close $changes

set antennas   [check_antennas -report_file $eco.antenna.rpt]
set violations [pnr_top_router_violations $eco.drc.rpt]

write_db  $eco.odb
if {$violations > 0 || $antennas > 0} {
    error "eco: $violations router violations and $antennas antenna violations left"
}
