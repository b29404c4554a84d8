# ============================================================================
# picture.tcl: routed level with its spare groups highlighted
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_PATTERN) [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
        incr count
    }
}
if {!$count} {
    error "picture: no cell matches $::env(PICTURE_PATTERN)"
}
puts "picture: $count spare cells highlighted"

# Supply straps would hide the cells. The image needs an area in the GUI.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
