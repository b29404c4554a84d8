# ============================================================================
# picture.tcl: image of the used spares and new wires of ECO 2
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Used spares and changed nets, from the ECO stage's lists
set cells {}
set stream [open $::env(PICTURE_SPARES)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(spare_\S+)} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no cell $name in the layout"
        }
        lappend cells $inst
    }
}
close $stream
set nets {}
set stream [open $::env(PICTURE_NETS)]
foreach name [split [read $stream] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "picture: no net $name in the layout"
    }
    lappend nets $net
}
close $stream
if {![llength $cells] || ![llength $nets]} {
    error "picture: no used spare or no changed net listed"
}

# The register file's area, with the used spares near it
set xs {}
set ys {}
foreach inst $cells {
    set box [$inst getBBox]
    if {[string match spare_g4* [$inst getName]]} {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin [expr {int($::env(PICTURE_MARGIN) * $dbu)}]
set area [lmap value [list \
    [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] \
    {expr {$value / double($dbu)}}]

foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
}
foreach net $nets {
    gui::highlight_net [$net getName] 1
}

# Supply straps and the other signal wires hide the change, so they are
# left out.
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
