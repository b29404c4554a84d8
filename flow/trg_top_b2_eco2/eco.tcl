# ============================================================================
# eco.tcl: ECO 2 connections of spare cells on the routed second base
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/trg_top/settings.tcl
source flow/trg_top/clocks.tcl
source flow/trg_top_b2_eco2/settings.tcl

set eco   $::env(STAGE_OUTPUT)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc pin_signature {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc bare {name} {
    string map {\\ ""} $name
}

set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [bare [$inst getName]] -> register]} {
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
        error "eco: [bare [$inst getName]]/$pin is not connected"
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

proc um {value} {
    format %.1f [expr {$value / double($::dbu)}]
}

proc mean_point {objects} {
    set x 0
    set y 0
    foreach object $objects {
        lassign [center $object] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {round($x / [llength $objects])}] [expr {round($y / [llength $objects])}]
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
    if {![regexp {__(bufinv|buf|clkbuf|inv|clkinv|dlygate\w*|clkdlybuf\w*)_\d+$} $master -> kind]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list $iterm [string match *inv* $kind]]
        }
    }
    return ""
}

proc weak_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *_1 [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A signal is taken where its repeater tree passes nearest to the gate that
# reads it, on a net of the polarity asked for. Repeaters of the weakest
# size are passed over, since a long new branch would overload them.
proc nearest_tap {source point {polarity 0}} {
    set best ""
    set best_distance ""
    set queue [list [list $source 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {$inverted == $polarity && [llength [pin_points $net]] && ($net eq $source || ![weak_driver $net])} {
            set d [net_distance $net $point]
            if {$best eq "" || $d < $best_distance} {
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
    if {$best eq ""} {
        error "eco: no net of polarity $polarity in the repeater tree of [bare [$source getName]]"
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

# ----------------------------------------------------------------------------
# Spares near the register file
# ----------------------------------------------------------------------------

set regfile_cells {}
foreach inst [$block getInsts] {
    if {[string first $regfile_prefix [bare [$inst getName]]] == 0} {
        lappend regfile_cells $inst
    }
}
set regfile [mean_point $regfile_cells]

# Members of each group by kind; a group is a candidate while it is complete
# and its centre lies within the radius.
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_(\[a-z0-9\]+?)(\\d+)\$" [$inst getName] -> group kind index]} {
        dict lappend groups $group $inst
    }
}
set candidates {}
set radius [expr {$group_radius * $dbu}]
foreach group [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $group]
    set tie [$block findInst ${spare_prefix}${group}_tie0]
    if {$tie eq "NULL"} {
        error "eco: group $group has no tie cell"
    }
    set complete 1
    foreach inst $members {
        if {$inst eq $tie} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getITerms]] > 1} {
                set complete 0
            }
        }
    }
    set d [distance [mean_point $members] $regfile]
    if {$complete && $d <= $radius} {
        lappend candidates $group
        puts $changes [format "candidate group %d at %s um from the register file" $group [um $d]]
    }
}
if {[llength $candidates] < 4} {
    error "eco: [llength $candidates] complete spare groups near the register file"
}

set used {}
set used_rows {}

# The unused spare of a kind nearest to a point, in the groups given
proc take {kind function point {groups ""}} {
    if {$groups eq ""} {
        set groups $::candidates
    }
    set best ""
    foreach group $groups {
        foreach inst [dict get $::groups $group] {
            if {$inst in $::used} continue
            if {![regexp "_${kind}\\d+\$" [$inst getName]]} continue
            set d [distance [center $inst] $point]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $inst]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no unused $kind spare left in groups $groups for $function"
    }
    set inst [lindex $best 1]
    lappend ::used $inst
    lappend ::used_rows [list $inst $function]
    return $inst
}

# The candidate group nearest to a point, among those not yet given a role
proc nearest_group {point role} {
    set best ""
    foreach group $::candidates {
        if {[dict exists $::roles $group]} continue
        set d [distance [mean_point [dict get $::groups $group]] $point]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $group]
        }
    }
    if {$best eq ""} {
        error "eco: no candidate group left for $role"
    }
    dict set ::roles [lindex $best 1] $role
    puts $::changes [format "group %d: %s, %s um away" [lindex $best 1] $role [um [lindex $best 0]]]
    return [lindex $best 1]
}
set roles [dict create]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        error "eco: net $name exists"
    }
    odb::dbNet_create $::block $name
}

# The tie nets and spares are kept from repair, so their flags are lifted
# for the move and set again after it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    set keep [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        set keep_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep_old
    }
    $iterm connect $net
    $inst setDoNotTouch [lindex $keep 0]
    $net setDoNotTouch [lindex $keep 1]
    return $old
}

# A used spare's pins leave the tie cell for the nets given as PIN NET pairs.
proc connect {inst connections} {
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        reconnect $iterm $net
    }
}

# A pin of a start cell moves to a new net; the change list names it.
proc move_pin {inst pin net reason} {
    set old [reconnect [$inst findITerm $pin] $net]
    puts $::changes [format "pin moved: %s/%s from %s to %s (%s)" [bare [$inst getName]] $pin \
        [bare [$old getName]] [bare [$net getName]] $reason]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco: [bare [$inst getName]] has no output net"
}

# ----------------------------------------------------------------------------
# Signals of the change
# ----------------------------------------------------------------------------

set write_reg   [register u_regs.write]
set start_reg   [register u_regs.start]
set access_reg  [register u_regs.short_access]
set decode      [mean_point [list $write_reg $start_reg $access_reg]]

set flags {}
foreach bit $triggered_bits {
    set flop  [register "u_regs.triggered\[$bit\]"]
    set flag  [pin_net $flop Q]
    set gate  ""
    foreach iterm [[pin_net $flop D] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "eco: flag $bit has no next-state gate"
    }
    set arm   [pin_net [register "u_arm_matrix.arm_delay\[$bit\]"] Q]
    set arm_pin ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $arm} {
            set arm_pin [[$iterm getMTerm] getName]
        }
    }
    if {$arm_pin eq ""} {
        error "eco: the next-state gate [bare [$gate getName]] of flag $bit does not read arm_delay\[$bit\]"
    }
    lappend flags [list $bit $flop $flag $gate $arm_pin $arm [mean_point [list $flop $gate]]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The zero test of the address takes all three NOR2 of two groups next to
# the access registers. Each flag then takes the remaining group nearest to
# it, so that its logic is local and only the strobes cross between groups.
set zero_groups [list [nearest_group $decode "address zero test"] [nearest_group $decode "address zero test"]]
set flag_groups {}
foreach entry $flags {
    lappend flag_groups [nearest_group [lindex $entry 6] "flag [lindex $entry 0]"]
}

# ----------------------------------------------------------------------------
# Decode of the STATUS word
# ----------------------------------------------------------------------------

# STATUS reads and writes are decoded in two levels after the address taps:
# six NOR2 and an AND3 in each zero group, and an AND4 of the one bits with
# the access strobes, joined by an AND3 for each strobe.
set zeros {}
set ones  {}
foreach bit $address_bits {
    set net [nearest_tap [pin_net [register "u_regs.address\[$bit\]"] Q] $decode]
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
foreach group $zero_groups part {0 1} {
    set point [mean_point [dict get $groups $group]]
    set pairs {}
    foreach pair {0 1 2} {
        set first [expr {6 * $part + 2 * $pair}]
        set net [new_net ${eco_net_prefix}address_zero_[expr {3 * $part + $pair}]]
        connect [take nor2 "address_zero\[[expr {3 * $part + $pair}]\]" $point $group] \
            [list A [lindex $zeros $first] B [lindex $zeros [expr {$first + 1}]] Y $net]
        lappend pairs $net
    }
    set net [new_net ${eco_net_prefix}address_low_$part]
    connect [take and3 "address_low\[$part\]" $point $group] \
        [list A [lindex $pairs 0] B [lindex $pairs 1] C [lindex $pairs 2] X $net]
    lappend low $net
}

set write    [nearest_tap [pin_net $write_reg Q] $decode]
set start    [nearest_tap [pin_net $start_reg Q] $decode]
set access   [nearest_tap [pin_net $access_reg Q] $decode]
set write_n  [new_net ${eco_net_prefix}write_n]
set ones_w   [new_net ${eco_net_prefix}status_write_high]
set ones_r   [new_net ${eco_net_prefix}status_read_high]
set strobe   [new_net ${eco_net_prefix}write_strobe]
set strobe_n [new_net ${eco_net_prefix}write_strobe_n]
set read     [new_net ${eco_net_prefix}read_strobe]
set read_out [new_net ${eco_net_prefix}read_strobe_buffered]
set read_n   [new_net ${eco_net_prefix}read_strobe_n]

connect [take inv write_n $decode] [list A $write Y $write_n]
connect [take and4 status_write_high $decode] [list A [lindex $ones 0] B [lindex $ones 1] C $start D $write X $ones_w]
connect [take and4 status_read_high $decode] [list A [lindex $ones 0] B [lindex $ones 1] C $access D $write_n X $ones_r]
connect [take and3 write_strobe $decode] [list A [lindex $low 0] B [lindex $low 1] C $ones_w X $strobe]
connect [take and3 read_strobe $decode] [list A [lindex $low 0] B [lindex $low 1] C $ones_r X $read]

# The strobes reach cells in each of the four flag groups.
connect [take inv write_strobe_n $decode] [list A $strobe Y $strobe_n]
connect [take buf read_strobe_buffered $decode] [list A $read X $read_out]
connect [take inv read_strobe_n $decode] [list A $read_out Y $read_n]

# ----------------------------------------------------------------------------
# Flag logic
# ----------------------------------------------------------------------------

set flops {}
foreach entry $flags group $flag_groups {
    lassign $entry bit flop flag gate arm_pin arm point
    set point   [mean_point [dict get $groups $group]]
    set trigger [nearest_tap [pin_net [$block findInst u_engine$bit] eng_trigger] $point]
    set data    [nearest_tap [pin_net [register "u_regs.data\[[expr {$triggered_offset + $bit}]\]"] Q] $point]
    set reset   [pin_net $flop RESET_B]

    set clear_next [new_net ${eco_net_prefix}clear_next_$bit]
    set clear      [new_net "u_regs.clear\\\[$bit\\\]"]
    set seen_next  [new_net ${eco_net_prefix}seen_next_$bit]
    set seen       [new_net "u_regs.seen\\\[$bit\\\]"]
    set arm_clear  [new_net ${eco_net_prefix}arm_clear_$bit]
    set arm_or     [new_net ${eco_net_prefix}arm_or_clear_$bit]
    set hold_n     [new_net ${eco_net_prefix}seen_hold_n_$bit]
    set hold       [new_net ${eco_net_prefix}seen_hold_$bit]
    set renew      [new_net ${eco_net_prefix}seen_renew_$bit]

    # The trigger arrives last, so it selects between the two outcomes
    # right ahead of the SEEN flop.
    set clear_flop [take sdfrtp "clear\[$bit\]" $point $group]
    set seen_flop  [take sdfrtp "seen\[$bit\]" $point $group]
    connect $clear_flop [list D $clear_next Q $clear RESET_B $reset]
    connect $seen_flop  [list D $seen_next Q $seen RESET_B $reset]
    connect [take and2b "clear_next\[$bit\]" $point $group] [list A_N $strobe_n B $data X $clear_next]
    connect [take a21o "arm_clear\[$bit\]" $point $group] [list A1 $clear A2 $seen B1 $arm X $arm_clear]
    connect [take or2 "arm_or_clear\[$bit\]" $point $group] [list A $arm B $clear X $arm_or]
    connect [take aoi21 "seen_hold_n\[$bit\]" $point $group] [list A1 $read_out A2 $flag B1 $seen Y $hold_n]
    connect [take nor2 "seen_hold\[$bit\]" $point $group] [list A $arm_or B $hold_n Y $hold]
    connect [take nor2 "seen_renew\[$bit\]" $point $group] [list A $arm_or B $read_n Y $renew]
    connect [take mux2 "seen_next\[$bit\]" $point $group] [list A0 $hold A1 $renew S $trigger X $seen_next]
    move_pin $gate $arm_pin $arm_clear "flag $bit next state takes the clear term"
    lappend flops $clear_flop $seen_flop

    puts $changes [format "taps of flag %d: trigger %s, data %s, arming %s, reset %s" $bit \
        [bare [$trigger getName]] [bare [$data getName]] [bare [$arm getName]] [bare [$reset getName]]]
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Leaves of the ungated clk tree at the register file's flops
set leaves {}
foreach inst $regfile_cells {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {$net in $leaves} continue
    if {[clock_source $net] eq [list $scan_clock 0]} {
        lappend leaves $net
    }
}
if {![llength $leaves]} {
    error "eco: no leaf of the ungated $scan_clock tree at the register file"
}
# Each leaf takes a limited number of new sinks, so that its slew at the
# clock pins stays near the base's.
set sinks [dict create]
foreach flop $flops {
    set point [center $flop]
    set leaf ""
    foreach net $leaves {
        if {[dict exists $sinks $net] && [dict get $sinks $net] >= $leaf_new_sinks} continue
        if {$leaf eq "" || [net_distance $net $point] < [net_distance $leaf $point]} {
            set leaf $net
        }
    }
    if {$leaf eq ""} {
        error "eco: no leaf with room for [$flop getName]"
    }
    dict incr sinks $leaf
    set away [net_distance $leaf $point]
    connect $flop [list CLK $leaf]
    puts $changes [format "clock of %s: %s, %s um away" [$flop getName] [$leaf getName] [um $away]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain c runs from scan_in[c] through a partition chain and the top's
# flops, with lockup latches between clock sections, to scan_out[c].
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

proc link_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: scan link [bare [$net getName]] has no driver"
}

# Links inside a clk section: a flop whose predecessor is a flop of the
# same clock. Joining there needs no lockup latch. The wire from the link's
# driver counts twice, since it loads a flop's functional output or a small
# repeater.
proc insertion_cost {chain flop} {
    set point [center $flop]
    set best {}
    set previous {}
    foreach element [walk_chain $chain] {
        lassign $element kind inst link root
        if {$kind eq "flop" && $root eq $::scan_clock && [lindex $previous 0] eq "flop" \
                && [lindex $previous 3] eq $::scan_clock} {
            set driver [link_driver $link]
            set from   [center $driver]
            set to     [center $inst]
            set wire   [expr {[distance $from $point] + [distance $point $to] - [distance $from $to]}]
            set cost   [expr {$wire + [distance $from $point]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $inst $link $wire [lindex $previous 1] $driver]
            }
        }
        set previous $element
    }
    if {$best eq ""} {
        error "eco: chain $chain has no $::scan_clock section"
    }
    return $best
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains $chain
}
if {[llength $chains] != [llength $flops]} {
    error "eco: [llength $flops] flops for [llength $chains] chains"
}

set costs [dict create]
foreach chain $chains {
    foreach flop $flops {
        dict set costs $chain $flop [insertion_cost $chain $flop]
    }
}

# One flop a chain, at the least added wire over every assignment
proc assign {chains flops} {
    if {![llength $flops]} {
        return [list 0 {}]
    }
    set flop [lindex $flops 0]
    set best ""
    foreach chain $chains {
        set cost [lindex [dict get $::costs $chain $flop] 0]
        if {$best ne "" && $cost >= [lindex $best 0]} continue
        lassign [assign [lsearch -all -inline -not -exact $chains $chain] [lrange $flops 1 end]] rest order
        set total [expr {$cost + $rest}]
        if {$best eq "" || $total < [lindex $best 0]} {
            set best [list $total [concat $chain $order]]
        }
    }
    return $best
}

# A long link gets a spare buffer at its driving end: near the link's
# driver from the nearest group that has one, or near the new flop from the
# candidate groups. The scan enable is taken from its tree near the flop.
set link_max    [expr {$scan_link_max * $dbu}]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
lassign [assign $chains $flops] total order
foreach chain $order flop $flops {
    lassign [dict get $costs $chain $flop] cost next link wire previous driver
    if {[distance [center $driver] [center $flop]] > $link_max} {
        set net [new_net ${eco_net_prefix}scan_in_$chain]
        connect [take buf "scan_in\[$chain\]" [center $driver] [dict keys $groups]] [list A $link X $net]
        set link $net
    }
    connect $flop [list SCD $link SCE [nearest_tap $scan_enable [center $flop]]]
    set out [pin_net $flop Q]
    if {[distance [center $flop] [center $next]] > $link_max} {
        set net [new_net ${eco_net_prefix}scan_out_$chain]
        connect [take buf "scan_out\[$chain\]" [center $flop]] [list A $out X $net]
        set out $net
    }
    move_pin $next SCD $out "scan chain $chain joined ahead of it"
    puts $changes [format "scan: %s into chain %d after %s and ahead of %s, %s um more wire" \
        [$flop getName] $chain [bare [$previous getName]] [bare [$next getName]] [um $wire]]
}

# Chain report in the format of the placement's
proc chain_report {path} {
    set rows {}
    set name_width 24
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set point [center [$::block findBTerm "scan_in\[$chain\]"]]
        set count_flops 0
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
                    incr count_flops
                    incr wire [distance $point [center $inst]]
                    set point [center $inst]
                    if {$first eq ""} {
                        set first [bare [$inst getName]]
                    }
                    set last [bare [$inst getName]]
                }
            }
        }
        lappend sections "$section $count"
        incr wire [distance $point [center [$::block findBTerm "scan_out\[$chain\]"]]]
        set name_width [expr {max($name_width, [string length $first], [string length $last])}]
        lappend rows [list $chain $count_flops $lockups [expr {$wire / double($::dbu) / 1000.0}] $first $last [join $sections ", "]]
    }
    set layout "%-5s  %6s  %7s  %9s  %-${name_width}s  %-${name_width}s  %s"
    set stream [open $path w]
    puts $stream [format $layout chain flops lockups "wire (mm)" first last "clock sections"]
    foreach row $rows {
        lassign $row chain count_flops lockups wire first last sections
        puts $stream [format $layout $chain $count_flops $lockups [format %.2f $wire] $first $last $sections]
    }
    close $stream
}

chain_report [file join [file dirname $eco] scan_chains.txt]

# Every input of a used spare has left its group's tie cell
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [regexp "^${spare_prefix}\\d+_(lo|hi)\$" [$net getName]]} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left on its tie"
        }
    }
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Nets whose pins changed lose their wires; every other net keeps its own.
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [pin_signature $net]} continue
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach name [dict keys $start_pins] {
    if {[$block findNet $name] eq "NULL"} {
        error "eco: net $name was removed"
    }
}

set stream [open $eco.nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
    puts $stream [$net getName]
    puts $changes "net rerouted: [bare [$net getName]]"
}
close $stream

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

set stream [open $eco.spares_used.txt w]
puts $stream [format "# %-22s %-16s %s" instance function "pin=net ..."]
foreach row [lsort -index 1 [lmap row $used_rows {list [[lindex $row 0] getName] [lindex $row 1] [lindex $row 0]}]] {
    lassign $row name function inst
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend pins "[[$iterm getMTerm] getName]=[bare [[$iterm getNet] getName]]"
    }
    puts $stream [format "%-24s %-16s %s" $name $function [join [lsort $pins] " "]]
}
close $stream

# ----------------------------------------------------------------------------
# Cells kept
# ----------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} {
        lappend moved "added $name"
    } elseif {[dict get $start_place $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved "changed $name"
    }
}
if {[dict size $start_place] != [llength [$block getInsts]]} {
    lappend moved "cell count [dict size $start_place] to [llength [$block getInsts]]"
}

foreach inst $used {
    puts $changes [format "spare used: %s %s at %s %s" [$inst getName] [[$inst getMaster] getName] \
        [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
}
puts $changes [format "spares used: %d, nets changed: %d, cells added, removed, moved or resized: %d" \
    [llength $used] [llength $changed] [llength $moved]]
close $changes

write_db $eco.odb
write_def $eco.def
if {[llength $moved]} {
    error "eco: cells changed: [lrange $moved 0 9]"
}
