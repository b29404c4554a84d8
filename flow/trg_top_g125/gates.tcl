# ============================================================================
# gates.tcl: bank clock gates placed at the centre of their loads
# ============================================================================

source flow/load.tcl
source flow/$level/settings.tcl

# The table and recognizer gates clock sinks across the whole bank but
# were placed by their enables in the spine. Their gated trunks then ran
# 1.1 to 1.8 mm, which the sign-off extraction prices up to 0.27 ns slower
# than the router's (run R12: flat skew 0.861 ns). Each gate goes to the
# centre of its loads, where the tree builder branches from it, and is
# locked there.
set block [ord::get_db_block]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set moved {}
foreach name $bank_clock_gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "gates: no clock gate $name"
    }
    set net [[$gate findITerm GCLK] getNet]
    set count 0
    set sum_x 0
    set sum_y 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        lassign [$pin getAvgXY] found x y
        if {!$found} {
            error "gates: no location of [[$pin getInst] getName]"
        }
        incr count
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {$count == 0} {
        error "gates: $name drives no load"
    }
    lassign [$gate getLocation] old_x old_y
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    $gate setLocation [expr {$x - $x % $site_width}] $y
    $gate setPlacementStatus PLACED
    lappend moved [list $gate $name $count $old_x $old_y $x $y]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Report
foreach entry $moved {
    lassign $entry gate name count old_x old_y x y
    lassign [$gate getLocation] new_x new_y
    $gate setPlacementStatus LOCKED
    puts [format "gates: %s, %d loads, from %.1f %.1f to %.1f %.1f (load centre %.1f %.1f)" \
        $name $count [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] \
        [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

write_db $::env(STAGE_OUTPUT).odb
