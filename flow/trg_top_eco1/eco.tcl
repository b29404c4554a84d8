# ============================================================================
# eco.tcl: ECO 1 triggered flags on the routed 1.0 top
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/trg_top/settings.tcl
source flow/trg_top/clocks.tcl
source flow/trg_top_eco1/settings.tcl
source $::env(TOP_PNR_HOOKS)

set eco   $::env(STAGE_OUTPUT)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Start instances firm and untouchable
# ----------------------------------------------------------------------------

# Only cells of the change may be sized, buffered or seated, so every start
# instance is fixed in place and kept from repair before anything else. Fill
# stays touchable, since new cells take its place.
set start_status [dict create]
set start_master [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set start_status $inst [$inst getPlacementStatus]
    dict set start_master [$inst getName] $master
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
    if {$master ni $fill_cells} {
        $inst setDoNotTouch 1
    }
}

set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_signature {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set start_pins [$net getName] [pin_signature $net]
    }
}

set changes [open $eco.changes.txt w]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Registers keep their RTL names; instance names add the register kind.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
        dict set registers $register $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    $iterm getNet
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [center $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend points [center $bterm]
    }
    return $points
}

proc net_distance {net point} {
    tcl::mathfunc::min {*}[lmap p [pin_points $net] {distance $p $point}]
}

proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|clkdlybuf\w*)_\d+$} $master -> kind]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list $iterm [string match *inv* $kind]]
        }
    }
    return ""
}

# A signal is taken where its repeater tree passes nearest to the new gate,
# on a net of the same polarity as its source.
proc nearest_tap {source point} {
    set best $source
    set best_distance [net_distance $source $point]
    set queue [list [list $source 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {!$inverted} {
            set d [net_distance $net $point]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [repeater_output [$iterm getInst]]
            if {$output eq "" || [[lindex $output 0] getNet] eq "NULL"} continue
            lappend queue [list [[lindex $output 0] getNet] [expr {$inverted ^ [lindex $output 1]}]]
        }
    }
    return $best
}

# Clock of a net: the port that it comes from through repeaters and clock
# gates, and whether a gate lies on the way.
proc clock_source {net} {
    set gated 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none $gated]
        }
        set inst [$driver getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            set gated 1
            set net [pin_net $inst CLK]
            continue
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend input $iterm
            }
        }
        if {[llength $input] != 1} {
            return [list none $gated]
        }
        set net [[lindex $input 0] getNet]
    }
}

set reset_net   [pin_net [register "u_regs.response_data\[$triggered_offset\]"] RESET_B]
set enable_net  [pin_net [register "u_regs.response_data\[$triggered_offset\]"] SCE]
set access_net  [pin_net [register u_regs.short_access] Q]

set responses {}
foreach bit $triggered_bits {
    lappend responses [register "u_regs.response_data\[[expr {$triggered_offset + $bit}]\]"]
}
set bank_x 0
set bank_y 0
foreach response $responses {
    lassign [center $response] x y
    incr bank_x $x
    incr bank_y $y
}
set bank [list [expr {$bank_x / [llength $responses]}] [expr {$bank_y / [llength $responses]}]]

# ----------------------------------------------------------------------------
# Seats in the fill
# ----------------------------------------------------------------------------

# Each new cell takes the place of a run of abutting fill cells of exactly
# its width, the nearest to its target point. The fill that it replaces is
# recorded so that a cell seated again gives its run back unchanged.
set fill_masters $fill_cells
set removed_fill {}
set seats [dict create]

proc fill_rows {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::fill_masters} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
    dict map {y cells} $rows {lsort -integer -index 0 $cells}
}

proc seat {inst point} {
    set width  [[$inst getMaster] getWidth]
    set radius [expr {int($::seat_radius * $::dbu)}]
    set best {}
    set best_distance {}
    dict for {y cells} [fill_rows] {
        if {abs($y - [lindex $point 1]) > $radius} continue
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $cells $first 0]
            if {abs($start - [lindex $point 0]) > $radius} continue
            set end $start
            set run {}
            for {set next $first} {$next < $count} {incr next} {
                lassign [lindex $cells $next] x w fill
                if {$x != $end} break
                lappend run $fill
                incr end $w
                if {$end - $start >= $width} break
            }
            if {$end - $start != $width} continue
            set d [distance [list [expr {$start + $width / 2}] $y] $point]
            if {$best_distance eq "" || $d < $best_distance} {
                set best [list $start $y $run]
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "eco: no run of fill [expr {$width / double($::dbu)}] um wide within $::seat_radius um of $point for [$inst getName]"
    }
    lassign $best x y run
    set orient [[lindex $run 0] getOrient]
    set given {}
    foreach fill $run {
        lappend given [list [$fill getName] [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
        odb::dbInst_destroy $fill
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::seats [$inst getName] $given
    lappend ::removed_fill {*}$given
}

proc unseat {inst} {
    set name [$inst getName]
    if {![dict exists $::seats $name]} return
    foreach entry [dict get $::seats $name] {
        lassign $entry fill master x y orient
        set index [lsearch -exact -index 0 $::removed_fill $fill]
        set ::removed_fill [lreplace $::removed_fill $index $index]
    }
    set given [dict get $::seats $name]
    dict unset ::seats $name
    $inst setPlacementStatus NONE
    foreach entry $given {
        lassign $entry fill master x y orient
        set refill [odb::dbInst_create $::block [$::db findMaster $master] $fill]
        $refill setOrient $orient
        $refill setLocation $x $y
        $refill setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set new_cells {}
set new_nets  {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    return $net
}

# Creates a cell, connects its PIN NET pairs and seats it near its target
proc new_cell {master name point connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name of $master"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    seat $inst $point
    return $inst
}

# A start instance keeps its cell and place; only the pin moves to a new net.
proc reconnect {inst pin net} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] has no output net"
}

global_route -start_incremental

# Decode of the STATUS word: short_access and the address register
set zeros {}
set ones  {}
foreach bit $address_bits {
    set net [nearest_tap [pin_net [register "u_regs.address\[$bit\]"] Q] $bank]
    if {($status_word >> ($bit - 2)) & 1} {
        lappend ones $net
    } else {
        lappend zeros $net
    }
}
if {[llength $zeros] != 12 || [llength $ones] != 2} {
    error "eco: the decode is drawn for 12 zero and 2 one address bits"
}

set low {}
foreach group {0 1 2} {
    set inputs [lrange $zeros [expr {4 * $group}] [expr {4 * $group + 3}]]
    set net [new_net ${eco_net_prefix}status_low_$group]
    new_cell $eco_nor4 ${eco_prefix}status_low_$group $bank \
        [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3] Y $net]
    lappend low $net
}
set word [new_net ${eco_net_prefix}status_word]
new_cell $eco_and4 ${eco_prefix}status_word $bank \
    [list A [lindex $low 0] B [lindex $low 1] C [lindex $low 2] D [lindex $ones 0] X $word]
set select [new_net ${eco_net_prefix}status_select]
new_cell $eco_and3 ${eco_prefix}status_select $bank \
    [list A $word B [lindex $ones 1] C [nearest_tap $access_net $bank] X $select]

# Triggered flags and their read data
set flops {}
foreach bit $triggered_bits response $responses {
    set point    [center $response]
    set trigger  [nearest_tap [pin_net [$block findInst u_engine$bit] eng_trigger] $point]
    set arming   [nearest_tap [pin_net [register "u_arm_matrix.arm_delay\[$bit\]"] Q] $point]
    set flag     [new_net "u_regs.triggered\\\[$bit\\\]"]
    set keep     [new_net ${eco_net_prefix}triggered_keep_$bit]
    set next     [new_net ${eco_net_prefix}triggered_next_$bit]
    set status   [new_net ${eco_net_prefix}triggered_status_$bit]
    set data     [new_net ${eco_net_prefix}response_data_$bit]
    set old_data [pin_net $response D]

    set flop [new_cell $eco_flop "u_regs.triggered\\\[$bit\\\]\$_DFF_PP0_" $point \
        [list D $next RESET_B $reset_net SCE $enable_net Q $flag]]
    new_cell $eco_and_not ${eco_prefix}triggered_keep_$bit $point [list A_N $arming B $flag X $keep]
    new_cell $eco_or ${eco_prefix}triggered_next_$bit $point [list A $trigger B $keep X $next]
    new_cell $eco_or ${eco_prefix}triggered_status_$bit $point [list A $flag B $trigger X $status]
    new_cell $eco_and_or ${eco_prefix}response_data_$bit $point [list A1 $select A2 $status B1 $old_data X $data]
    reconnect $response D $data
    lappend flops $flop

    puts $changes [format "taps of bit %d: trigger %s, arming %s, old read data %s" \
        $bit [$trigger getName] [$arming getName] [$old_data getName]]
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Leaves of the ungated clk tree: nets at register clock pins that reach the
# port through clock buffers alone.
set leaves {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    if {[$inst findITerm SCD] eq "NULL"} continue
    set net [$pin getNet]
    if {$net in $leaves} continue
    if {[clock_source $net] eq [list $scan_clock 0]} {
        lappend leaves $net
    }
}
if {![llength $leaves]} {
    error "eco: no leaf of the ungated $scan_clock tree"
}
foreach flop $flops {
    set point [center $flop]
    set leaf [lindex $leaves 0]
    foreach net $leaves {
        if {[net_distance $net $point] < [net_distance $leaf $point]} {
            set leaf $net
        }
    }
    [$flop findITerm CLK] connect $leaf
    puts $changes [format "clock of %s: %s, %.1f um away" [string map {\\ ""} [$flop getName]] [$leaf getName] \
        [expr {[net_distance $leaf $point] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain c runs from scan_in[c] through a partition chain and the top's
# flops, with lockup latches between clock sections, to scan_out[c]. Repair
# may have put repeaters on a link, so each link is searched through them.
proc chain_next {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return [list flop $inst $net]
            }
            if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                return [list lockup $inst $net]
            }
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                return [list partition [list $inst $index] $net]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out\\\[*" [$bterm getName]]} {
                return [list port $bterm $net]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [repeater_output [$iterm getInst]]
            if {$output ne "" && [[lindex $output 0] getNet] ne "NULL"} {
                lappend queue [[lindex $output 0] getNet]
            }
        }
    }
    error "eco: scan chain ends at [$net getName]"
}

proc walk_chain {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
        lassign [chain_next $net] kind object link
        switch $kind {
            port {
                return $elements
            }
            partition {
                lassign $object inst index
                lappend elements [list partition $inst $link $index]
                set net [pin_net $inst "scan_out\[$index\]"]
            }
            lockup {
                lappend elements [list lockup $object $link]
                set net [pin_net $object Q]
            }
            flop {
                lappend elements [list flop $object $link [lindex [clock_source [pin_net $object CLK]] 0]]
                set net [pin_net $object Q]
            }
        }
    }
}

# Links inside a clk section: a flop whose predecessor is a flop of the
# same clock. Inserting there needs no lockup latch.
proc insertion_cost {chain flop} {
    set point [center $flop]
    set best {}
    set previous {}
    foreach element [walk_chain $chain] {
        lassign $element kind inst link root
        if {$kind eq "flop" && $root eq $::scan_clock && [lindex $previous 0] eq "flop" \
                && [lindex $previous 3] eq $::scan_clock} {
            set from [center [lindex $previous 1]]
            set to   [center $inst]
            set cost [expr {[distance $from $point] + [distance $point $to] - [distance $from $to]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $inst $link]
            }
        }
        set previous $element
    }
    if {$best eq ""} {
        error "eco: chain $chain has no $::scan_clock section"
    }
    return $best
}

set costs [dict create]
foreach chain [concat $scan_short_chains $scan_long_chains] {
    foreach flop $flops {
        dict set costs $chain $flop [insertion_cost $chain $flop]
    }
}

# Chains 6 and 7 and two different chains of 0 to 5, assigned to the flops
# at the least added wire.
proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

set best {}
foreach first $scan_long_chains {
    foreach second $scan_long_chains {
        if {$second <= $first} continue
        foreach order [permutations [concat $scan_short_chains $first $second]] {
            set cost 0
            foreach chain $order flop $flops {
                incr cost [lindex [dict get $costs $chain $flop] 0]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $order]
            }
        }
    }
}

foreach chain [lindex $best 1] flop $flops {
    lassign [dict get $costs $chain $flop] cost next link
    [$flop findITerm SCD] connect $link
    reconnect $next SCD [pin_net $flop Q]
    puts $changes [format "scan: %s into chain %d ahead of %s, %.1f um more wire" \
        [string map {\\ ""} [$flop getName]] $chain [string map {\\ ""} [$next getName]] [expr {$cost / double($dbu)}]]
}

# Chain report in the format of the placement's
proc chain_report {path} {
    set rows {}
    set name_width 24
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set point [center [$::block findBTerm "scan_in\[$chain\]"]]
        set flops 0
        set lockups 0
        set wire 0
        set sections {}
        set first ""
        set last ""
        set section ""
        set count 0
        foreach element [walk_chain $chain] {
            lassign $element kind inst link root
            switch $kind {
                partition {
                    lappend sections "[$inst getName] chain [lindex $element 3]"
                    set point [center [$inst findITerm "scan_out\[[lindex $element 3]\]"]]
                }
                lockup {
                    if {$section ne ""} {
                        lappend sections "$section $count"
                    }
                    lappend sections "lockup $section"
                    set section ""
                    set count 0
                    incr lockups
                }
                flop {
                    if {$root ne $section && $section ne ""} {
                        lappend sections "$section $count"
                        set count 0
                    }
                    set section $root
                    incr count
                    incr flops
                    incr wire [distance $point [center $inst]]
                    set point [center $inst]
                    if {$first eq ""} {
                        set first [string map {\\ ""} [$inst getName]]
                    }
                    set last [string map {\\ ""} [$inst getName]]
                }
            }
        }
        lappend sections "$section $count"
        incr wire [distance $point [center [$::block findBTerm "scan_out\[$chain\]"]]]
        set name_width [expr {max($name_width, [string length $first], [string length $last])}]
        lappend rows [list $chain $flops $lockups [expr {$wire / double($::dbu) / 1000.0}] $first $last [join $sections ", "]]
    }
    set layout "%-5s  %6s  %7s  %9s  %-${name_width}s  %-${name_width}s  %s"
    set stream [open $path w]
    puts $stream [format $layout chain flops lockups "wire (mm)" first last "clock sections"]
    foreach row $rows {
        lassign $row chain flops lockups wire first last sections
        puts $stream [format $layout $chain $flops $lockups [format %.2f $wire] $first $last $sections]
    }
    close $stream
}

chain_report [file join [file dirname $eco] scan_chains.txt]

# ----------------------------------------------------------------------------
# Repair of the new nets
# ----------------------------------------------------------------------------

# Start nets that the change leaves as they were are kept from buffering, so
# repair works on the new nets, the nets whose pins changed and the new
# cells alone. Cells that it adds or sizes are seated again in the fill.
proc keep_start_nets {} {
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {SIGNAL CLOCK} || ![dict exists $::start_pins $name]} continue
        $net setDoNotTouch [expr {[dict get $::start_pins $name] eq [pin_signature $net]}]
    }
}

proc seat_repairs {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_master $name]} continue
        if {[dict exists $::seats $name]} {
            set width 0
            foreach entry [dict get $::seats $name] {
                incr width [[$::db findMaster [lindex $entry 1]] getWidth]
            }
            if {$width == [[$inst getMaster] getWidth]} continue
            unseat $inst
        }
        if {$inst ni $::new_cells} {
            lappend ::new_cells $inst
        }
        seat $inst [center $inst]
    }
}

proc repair {} {
    keep_start_nets
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_cell_moves -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin $::eco_hold_margin -skip_cell_moves
    repair_design -slew_margin 10 -cap_margin 10
    seat_repairs
}

# The routed design is extracted at each corner, and ss and ff are read for
# the next round of repair.
proc extract_corners {prefix} {
    foreach corner {ss tt ff} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::extraction_rules($corner)
        write_spef ${prefix}_$corner.spef
    }
    foreach corner {ss ff} {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

set route_args [list -bottom_routing_layer $route_layer_bottom -top_routing_layer $route_layer_top]

# First round on placement estimates, second on the extracted routes
estimate_parasitics -placement
repair
global_route -end_incremental
detailed_route -output_drc $eco.drc.rpt -verbose 1 {*}$route_args

extract_corners $eco.round
global_route -start_incremental
repair
global_route -end_incremental
detailed_route -output_drc $eco.drc.rpt -verbose 1 {*}$route_args

global_connect
set antennas   [check_antennas -report_file $eco.antenna.rpt]
set violations [pnr_top_router_violations $eco.drc.rpt]

# ----------------------------------------------------------------------------
# Placement kept
# ----------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus [dict get $start_status $inst]
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

foreach inst $new_cells {
    puts $changes "added: [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
}
foreach entry $removed_fill {
    puts $changes "removed: [lindex $entry 0] [lindex $entry 1] at [lrange $entry 2 3]"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name] && [dict get $start_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        puts $changes "moved: [string map {\\ ""} $name]"
        incr moved
    }
}
puts $changes [format "cells added: %d, fill cells removed: %d, cells moved: %d" \
    [llength $new_cells] [llength $removed_fill] $moved]
close $changes

write_db $eco.odb
if {$violations > 0 || $antennas > 0 || $moved > 0} {
    error "eco: $violations router violations, $antennas antenna violations and $moved moved cells"
}
