# ============================================================================
# eco.tcl: trg_top sizing and buffering on the routed database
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

set slow_pins [slow_clock_pins $eco_clock_slew]
set setup [worst_slack ss max]
set hold  [worst_slack ff min]
set before [masters]

set changes [open $eco.changes.txt w]
puts $changes [format "before: setup %.3f ns at ss, hold %.3f ns at ff, %d clock pins over %.0f ps at tt" \
    $setup $hold [llength $slow_pins] [expr {$eco_clock_slew * 1000}]]
foreach entry $slow_pins {
    puts $changes [format "slow: %s %.1f ps" [get_full_name [lindex $entry 0]] [expr {[lindex $entry 1] * 1000}]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {[llength $slow_pins] || $setup < 0 || $hold < 0} {
    global_route -start_incremental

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
                puts $changes "left: [get_full_name [lindex $entry 0]] behind $name ($master), no larger cell"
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
