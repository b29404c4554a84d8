# ============================================================================
# picture.tcl: image of the ECO's new cells on the routed top
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells of the change, from the list of changes
set block [ord::get_db_block]
set stream [open $::env(PICTURE_CHANGES)]
set cells {}
foreach line [split [read $stream] "\n"] {
    if {[regexp {^added: (\S+) } $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no cell $name in the layout"
        }
        lappend cells $inst
    }
}
close $stream
if {![llength $cells]} {
    error "picture: the list of changes names no added cell"
}

# Area round the new cells
set dbu [$block getDefUnits]
set margin [expr {int($::env(PICTURE_MARGIN) * $dbu)}]
set xs {}
set ys {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set area [lmap value [list \
    [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] \
    {expr {$value / double($dbu)}}]

foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
}

# Supply straps and signal wires hide the cells, so they are left out.
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
