# ============================================================================
# clock_pins.tcl: trg_top_b3 buffers for far clock-gate pins before routing
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/settings.tcl
source flow/$level/clocks.tcl
source $::env(TOP_PNR_HOOKS)

set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# The tree builder drives the bank's clock gates, which stand at the centre
# of their loads, from leaves up to a millimetre away, and the largest
# clock buffer then leaves 190 to 220 ps of slew at their clock pins at tt
# (run B3T). Each such pin gets a buffer halfway along its wire before
# routing, so that the routed tree is balanced with it.
set gates [get_cells -quiet -filter "ref_name =~ *dlclkp*" *]
set buffered 0
foreach pin [get_pins -of_objects $gates -filter "name == CLK"] {
    with_output_to_variable text { report_slews -corner tt -digits 4 $pin }
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low slew]} {
        error "clock_pins: no slew at [get_full_name $pin] in: $text"
    }
    if {$slew <= $clock_pin_slew} continue
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
    lassign [[sta::sta_to_db_inst $driver] getLocation] driver_x driver_y
    set middle [list [expr {($load_x + $driver_x) / 2000.0}] [expr {($load_y + $driver_y) / 2000.0}]]
    # The engines' gates are dont_touch so that the tree builder keeps their
    # drive. The mark is lifted for the buffer ahead of the gate and set
    # again.
    set gate [get_cells -of_objects $pin]
    set held [string match u_gate_engine* [get_full_name $gate]]
    if {$held} {
        unset_dont_touch $gate
    }
    set failed [catch {insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell $eco_clock_buffer \
                           -location $middle -buffer_name gate_clock -net_name gate_clock} message]
    if {$held} {
        set_dont_touch $gate
    }
    if {$failed} {
        error "clock_pins: no buffer ahead of [get_full_name $pin]: $message"
    }
    puts [format "clock_pins: %s at %.1f ps, buffered halfway at %.1f %.1f" [get_full_name $pin] \
        [expr {$slew * 1000}] {*}$middle]
    incr buffered
}
puts "clock_pins: $buffered clock-gate pins buffered"

detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUTPUT).odb
