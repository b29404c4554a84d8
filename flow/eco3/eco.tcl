# ============================================================================
# eco.tcl: ECO 3, the table strobes cleared on a clk edge, by spare cells
# ============================================================================
# Each register of the change keeps its flop, place and scan link. Its clear
# pin leaves the reset tree for the tie-high net of a spare group, and its D
# pin takes a spare AND of the next state and the synchronized reset from
# the same group, so that the reset clears it on the next clk edge. The
# level's settings (flow/LEVEL/settings.tcl) name the registers and spares.

set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/settings.tcl

set eco   $::env(STAGE_OUTPUT)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc bare {name} {
    string map {\\ ""} $name
}

proc pin_signature {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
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

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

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

proc tie_net {name} {
    regexp "^${::spare_prefix}\\d+_(lo|hi)\$" $name
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while every input sits on a tie net of its group and its
# output drives nothing.
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_(\[a-z0-9\]+?)(\\d+)\$" [$inst getName] -> group kind index]} continue
    # kind is the name's stem; take matches the kind with its digits
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![tie_net [$net getName]]} {
                set free 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            set free 0
        }
    }
    dict set spares [$inst getName] [list $group $kind $free]
}

set used {}
set used_rows {}

# The free spare of the kinds given nearest to a point, as {distance inst},
# or nothing
proc nearest_free {kinds point} {
    set best ""
    dict for {name entry} $::spares {
        lassign $entry group kind free
        if {!$free || ![llength [lmap k $kinds {expr {[regexp "_${k}\\d+\$" $name] ? $k : [continue]}}]]} continue
        set inst [$::block findInst $name]
        if {$inst in $::used} continue
        set d [distance [center $inst] $point]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $inst]
        }
    }
    return $best
}

proc take {kinds function point} {
    set best [nearest_free $kinds $point]
    if {$best eq ""} {
        error "eco: no free spare of kind $kinds left for $function"
    }
    lassign $best d inst
    if {$d > $::gate_reach * $::dbu} {
        error "eco: the nearest free spare for $function lies [um $d] um away, beyond $::gate_reach um"
    }
    lappend ::used $inst
    lappend ::used_rows [list $inst $function]
    puts $::changes [format "spare for %s: %s, %s um away" $function [$inst getName] [um $d]]
    return $inst
}

# The nearest free NAND2 within reach whose group also has a free inverter,
# as {nand inv}, or nothing
proc nearest_pair {point} {
    set best ""
    dict for {name entry} $::spares {
        lassign $entry group kind free
        if {!$free || ![regexp "_${::gate_pair_nand}\\d+\$" $name]} continue
        set nand [$::block findInst $name]
        if {$nand in $::used} continue
        set d [distance [center $nand] $point]
        if {$d > $::gate_reach * $::dbu || ($best ne "" && $d >= [lindex $best 0])} continue
        set inv ""
        dict for {other member} $::spares {
            lassign $member other_group other_kind other_free
            if {$other_group != $group || !$other_free || ![regexp "_${::gate_pair_inv}\\d+\$" $other]} continue
            set candidate [$::block findInst $other]
            if {$candidate in $::used} continue
            if {$inv eq "" || [distance [center $candidate] [center $nand]] < [distance [center $inv] [center $nand]]} {
                set inv $candidate
            }
        }
        if {$inv ne ""} {
            set best [list $d $nand $inv]
        }
    }
    if {$best eq ""} {
        return ""
    }
    lrange $best 1 2
}

proc use {inst function point} {
    lappend ::used $inst
    lappend ::used_rows [list $inst $function]
    puts $::changes [format "spare for %s: %s, %s um away" $function [$inst getName] [um [distance [center $inst] $point]]]
}

# The tie cell of a spare's group, listed once as used
proc group_tie {inst function} {
    lassign [dict get $::spares [$inst getName]] group
    set tie [$::block findInst ${::spare_prefix}${group}_tie0]
    if {$tie eq "NULL"} {
        error "eco: group $group has no tie cell"
    }
    if {$tie ni $::used} {
        lappend ::used $tie
        lappend ::used_rows [list $tie $function]
    }
    return $tie
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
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

proc connect {inst connections} {
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        reconnect $iterm $net
    }
}

proc move_pin {inst pin net reason} {
    set old [reconnect [$inst findITerm $pin] $net]
    puts $::changes [format "pin moved: %s/%s from %s to %s (%s)" [bare [$inst getName]] $pin \
        [bare [$old getName]] [bare [$net getName]] $reason]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "eco: [$inst getName] has no output"
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

foreach name $eco_registers {
    set flop   [register $name]
    set master [[$flop getMaster] getName]
    if {![string match $clear_flop_pattern $master]} {
        error "eco: $name is a $master, not a flop with a clear pin"
    }
    set reset [pin_net $flop RESET_B]
    set next  [pin_net $flop D]
    if {[tie_net [$reset getName]]} {
        error "eco: $name has its clear pin tied already"
    }
    set short [string map {. _ [ _ ] ""} $name]
    set leaf  [lindex [split $name .] end]
    set net   [new_net ${eco_net_prefix}${short}_next]

    # A NAND2 and an inverter of one group take the next state and the reset,
    # the inverter driving the flop. Where no such pair is free within reach,
    # an AND3 or AND4 takes the next state on A and the reset on every other
    # input.
    set pair [nearest_pair [center $flop]]
    if {[llength $pair]} {
        lassign $pair gate inv
        use $gate "${leaf}_next_n" [center $flop]
        use $inv "${leaf}_next" [center $flop]
        set net_n [new_net ${eco_net_prefix}${short}_next_n]
        connect $gate [list A $next B $reset Y $net_n]
        connect $inv [list A $net_n Y $net]
    } else {
        set gate [take $gate_kinds "${leaf}_next" [center $flop]]
        set pins {}
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
            set pin [[$iterm getMTerm] getName]
            lappend pins $pin [expr {$pin eq "A" ? $next : $reset}]
        }
        lappend pins [output_pin $gate] $net
        connect $gate $pins
    }
    set tie   [group_tie $gate "reset off"]
    set high  [pin_net $tie HI]
    move_pin $flop D $net "next state cleared by the synchronized reset"
    move_pin $flop RESET_B $high "clear pin held off"
    puts $changes [format "register %s: %s at %s %s, reset %s, next state %s" $name $master \
        [um [lindex [$flop getLocation] 0]] [um [lindex [$flop getLocation] 1]] [bare [$reset getName]] [bare [$next getName]]]
}

# Every input of a used gate has left its group's tie cell
foreach inst $used {
    if {[string match *_tie0 [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [tie_net [$net getName]]} {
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
puts $stream [format "# %-22s %-32s %s" instance function "pin=net ..."]
foreach row [lsort -index 1 [lmap row $used_rows {list [[lindex $row 0] getName] [lindex $row 1] [lindex $row 0]}]] {
    lassign $row name function inst
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend pins "[[$iterm getMTerm] getName]=[bare [[$iterm getNet] getName]]"
    }
    puts $stream [format "%-24s %-32s %s" $name [string map {" " _} $function] [join [lsort $pins] " "]]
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
puts $changes [format "spares used: %d, nets changed: %d, cells added, removed, moved or resized: %d" \
    [llength $used] [llength $changed] [llength $moved]]
close $changes

write_db $eco.odb
write_def $eco.def
if {[llength $moved]} {
    error "eco: cells changed: [lrange $moved 0 9]"
}
