# ============================================================================
# insert.tcl: spare groups of the second base, after the power grid
# ============================================================================
# Reads the group mix (spare_mix) and the planned centre of each group
# (spare_groups), and puts every group on free legal sites near its centre,
# in two abutting rows, before global placement. A group keeps out of the
# pin keep-out along the die edge, of every macro by spare_macro_clearance
# (its halo and the rows that the flow gives to cells beside macro pins),
# and of the channels between two macros. Each spare is FIRM and don't-touch,
# so that placement, repair, the clock tree, fill and routing go round it.
# Every input goes to the group's tie cell: low, or high for the pins that
# the mix names (the clear of a flop). Outputs stay unconnected.
#
# Writes the database and STAGE_OUTPUT.txt, one line for each spare:
# name, cell, group, x and y of its origin (um), orientation.

source flow/load.tcl
source flow/$level/settings.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc dbu {um} { expr {round($um * [[ord::get_db_block] getDefUnits])} }
proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDefUnits])} }

# ----------------------------------------------------------------------------
# Mix and plan
# ----------------------------------------------------------------------------

proc read_table {path columns} {
    set rows {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != $columns} {
            error "spares: $path: expected $columns fields in '$line'"
        }
        lappend rows $line
    }
    close $stream
    if {![llength $rows]} {
        error "spares: $path holds no entry"
    }
    return $rows
}

set kinds {}
foreach entry [read_table $spare_mix 4] {
    lassign $entry kind cell count high
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no cell $cell"
    }
    if {$high eq "-"} {
        set high {}
    } else {
        set high [split $high ,]
    }
    foreach pin $high {
        if {[$master findMTerm $pin] eq "NULL"} {
            error "spares: $cell has no pin $pin"
        }
    }
    lappend kinds [list $kind $master $count $high]
}

set tie_kinds [lmap entry $kinds {
    if {[string match *conb* [[lindex $entry 1] getName]]} { lindex $entry 0 } else { continue }
}]
if {[llength $tie_kinds] != 1} {
    error "spares: the mix needs one tie cell kind, has {$tie_kinds}"
}
set tie_kind [lindex $tie_kinds 0]

set groups [read_table $spare_groups 3]

# ----------------------------------------------------------------------------
# Rows, occupied sites and keep-outs
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set keepouts {}
set edge [dbu $spare_edge_keepout]
lappend keepouts [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge}]]
lappend keepouts [list [$die xMin] [expr {[$die yMax] - $edge}] [$die xMax] [$die yMax]]
lappend keepouts [list [$die xMin] [$die yMin] [expr {[$die xMin] + $edge}] [$die yMax]]
lappend keepouts [list [expr {[$die xMax] - $edge}] [$die yMin] [$die xMax] [$die yMax]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set clearance [dbu $spare_macro_clearance]
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                           [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

# A channel is the gap between two macros that face each other across at
# most spare_channel_max.
set channel_max [dbu $spare_channel_max]
set channels 0
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set ba [$a getBBox]
        set bb [$b getBBox]
        set x0 [expr {max([$ba xMin], [$bb xMin])}]
        set x1 [expr {min([$ba xMax], [$bb xMax])}]
        set gap [expr {[$bb yMin] - [$ba yMax]}]
        if {$x1 > $x0 && $gap > 0 && $gap <= $channel_max} {
            lappend keepouts [list $x0 [$ba yMax] $x1 [$bb yMin]]
            incr channels
        }
        set y0 [expr {max([$ba yMin], [$bb yMin])}]
        set y1 [expr {min([$ba yMax], [$bb yMax])}]
        set gap [expr {[$bb xMin] - [$ba xMax]}]
        if {$y1 > $y0 && $gap > 0 && $gap <= $channel_max} {
            lappend keepouts [list [$ba xMax] $y0 [$bb xMin] $y1]
            incr channels
        }
    }
}
puts "spares: [llength $macros] macros, $channels channels kept clear"

# Rows, which macros cut into pieces, by their lower edge and their west end,
# with the occupied spans of each
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows "[$box yMin] [$box xMin]" [list $row [$box xMin] [$box xMax] [$box yMax] {} [$box yMin]]
}
set row_keys [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $rows]]]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]

proc occupy {key x0 x1} {
    global rows
    set entry [dict get $rows $key]
    lset entry 4 [concat [lindex $entry 4] [list [list $x0 $x1]]]
    dict set rows $key $entry
}

set rows_at [dict create]
foreach key $row_keys {
    dict lappend rows_at [lindex $key 0] $key
}
set row_y0 [lindex [lindex $row_keys 0] 0]

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set y [expr {$row_y0 + max(0, ([$box yMin] - $row_y0) / $row_h) * $row_h}]
    for {} {$y < [$box yMax]} {incr y $row_h} {
        if {![dict exists $rows_at $y]} continue
        foreach key [dict get $rows_at $y] {
            lassign [dict get $rows $key] row x0 x1 top
            if {[$box yMin] < $top && [$box xMin] < $x1 && [$box xMax] > $x0} {
                occupy $key [$box xMin] [$box xMax]
            }
        }
    }
}

# 1 when [x0, x1) in the row is inside the row, on no cell and in no
# keep-out, with gap sites free on both sides
proc free {key x0 x1 gap} {
    global rows keepouts site_w
    lassign [dict get $rows $key] row row_x0 row_x1 top spans y
    set a [expr {$x0 - $gap * $site_w}]
    set b [expr {$x1 + $gap * $site_w}]
    if {$x0 < $row_x0 || $x1 > $row_x1} {
        return 0
    }
    foreach span $spans {
        if {$a < [lindex $span 1] && $b > [lindex $span 0]} {
            return 0
        }
    }
    foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y < $ky1 && $top > $ky0} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------
# The cells of a group alternate between its two rows, widest first, and
# the tie cell stands in the middle of the second row, so that its nets stay
# short. A row is filled from the start column eastwards, leaving
# spare_gap_sites free beside each cell; a row that spans more than
# spare_max_span fails the place.

set members {}
foreach entry $kinds {
    lassign $entry kind master count high
    if {$kind eq $tie_kind} continue
    for {set n 0} {$n < $count} {incr n} {
        lappend members [list $kind$n $kind $master $high [$master getWidth]]
    }
}
set members [lsort -integer -decreasing -index 4 $members]
set lower {}
set upper {}
set index 0
foreach member $members {
    if {$index % 2} { lappend upper $member } else { lappend lower $member }
    incr index
}
set tie_master [lindex [lsearch -inline -index 0 $kinds $tie_kind] 1]
set middle [expr {[llength $upper] / 2}]
set upper [linsert $upper $middle [list ${tie_kind}0 $tie_kind $tie_master {} [$tie_master getWidth]]]

set max_span [dbu $spare_max_span]

# {name kind master high x y} for each member, or {} when they do not fit
proc pack {key members start gap max_span} {
    global site_w rows
    lassign [dict get $rows $key] row row_x0 row_x1 top spans y
    set cursor [expr {$row_x0 + int(ceil(($start - $row_x0) / double($site_w))) * $site_w}]
    set placed {}
    foreach member $members {
        lassign $member name kind master high width
        while {![free $key $cursor [expr {$cursor + $width}] $gap]} {
            incr cursor $site_w
            if {$cursor + $width - $start > $max_span} {
                return {}
            }
        }
        lappend placed [list $name $kind $master $high $cursor $key]
        incr cursor [expr {$width + $gap * $site_w}]
    }
    if {$cursor - $start > $max_span} {
        return {}
    }
    return $placed
}

set spare_insts {}
set spare_nets  {}
set out [open $::env(STAGE_OUTPUT).txt w]
puts $out [format "%-28s %-28s %5s %10s %10s %s" "# name" cell group "x (um)" "y (um)" orient]
set total 0
set step  [expr {10 * $site_w}]
foreach entry $groups {
    lassign $entry group cx cy
    set cx [dbu $cx]
    set cy [dbu $cy]

    # Row pairs and start columns, nearest the planned centre first. The
    # second row abuts the first from above and overlaps it.
    set candidates {}
    foreach key $row_keys {
        lassign [dict get $rows $key] row x0 x1 top spans y
        if {abs($top - $cy) > [dbu 120] || ![dict exists $rows_at $top]} continue
        if {$x1 < $cx - [dbu 200] || $x0 > $cx + [dbu 200]} continue
        foreach key2 [dict get $rows_at $top] {
            lassign [dict get $rows $key2] row2 u0 u1 top2 spans2 y2
            if {$u1 <= $x0 || $u0 >= $x1} continue
            set dy [expr {abs($top - $cy)}]
            for {set shift [dbu -150]} {$shift <= [dbu 150]} {incr shift $step} {
                lappend candidates [list [expr {hypot($dy, abs($shift))}] $key $key2 $shift]
            }
        }
    }
    set found {}
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance key key2 shift
        set start [expr {$cx + $shift - $max_span / 2}]
        set a [pack $key $lower $start $spare_gap_sites $max_span]
        if {![llength $a]} continue
        set b [pack $key2 $upper $start $spare_gap_sites $max_span]
        if {![llength $b]} continue
        set found [concat $a $b]
        break
    }
    if {![llength $found]} {
        error "spares: no room for group $group near ([um $cx], [um $cy]) um"
    }

    # Cells, ties and nets
    set low  [odb::dbNet_create $block spare_g${group}_lo]
    set high [odb::dbNet_create $block spare_g${group}_hi]
    set tie  {}
    set insts {}
    foreach member $found {
        lassign $member name kind master high_pins x key
        set y [lindex [dict get $rows $key] 5]
        set inst [odb::dbInst_create $block $master spare_g${group}_$name]
        if {$inst eq "NULL"} {
            error "spares: cannot create spare_g${group}_$name"
        }
        $inst setOrient [[lindex [dict get $rows $key] 0] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend spare_insts $inst
        occupy $key $x [expr {$x + [$master getWidth]}]
        if {$kind eq $tie_kind} {
            set tie $inst
        }
        lappend insts [list $inst $high_pins]
        puts $out [format "%-28s %-28s %5s %10.3f %10.3f %s" [$inst getName] [$master getName] $group \
            [um $x] [um $y] [$inst getOrient]]
        incr total
    }
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    foreach pair $insts {
        lassign $pair inst high_pins
        if {$inst eq $tie} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] in $high_pins} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
    }
    lappend spare_nets $low $high
    puts [format "spares: group %s at (%.1f, %.1f) um" $group [um [lindex [lindex $found 0] 4]] \
        [um [lindex [dict get $rows [lindex [lindex $found 0] 5]] 5]]]
}
close $out

# Supplies first: a don't-touch cell takes no new connection.
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "spares: [llength $groups] groups, $total cells"

write_db $::env(STAGE_OUTPUT).odb
