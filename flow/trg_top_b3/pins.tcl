# ============================================================================
# pins.tcl: trg_top_b3 port placement by interface and edge
# ============================================================================
# Release 1.0's edges, layers and order. The north and south groups end
# short of the engine column, so that none lies over a partition.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# Ports whose names match a pattern, in index order.
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    lsort -dictionary $found
}

# Spreads the ports evenly along one edge, between two coordinates in um.
proc place_on_edge {ports edge layer from to} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set count [llength $ports]
    if {$count == 0} { error "pins: no port for the $edge edge" }
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "pins: %3d on the %-5s edge from %7.1f to %7.1f um, %.1f um apart" $count $edge $from $to $step]
}

set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# The spine lies between the SRAM bank and the engine column.
set bank_x1  0
set engine_x 1e9
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] \
        $sram_master   { set bank_x1  [expr {max($bank_x1, [$box xMax] / double($dbu))}] } \
        $engine_master { set engine_x [expr {min($engine_x, [$box xMin] / double($dbu))}] }
}
set spine_mid [expr {($bank_x1 + $engine_x) / 2}]

# ----------------------------------------------------------------------------
# Sample inputs, west
# ----------------------------------------------------------------------------

# samp_data runs from bit 0 in the south to bit 127 in the north, the order of
# the SRAM rows whose addresses it carries. samp_valid sits in the middle.
set samples [ports_matching {samp_data*}]
set middle  [expr {[llength $samples] / 2}]
set west    [concat [lrange $samples 0 $middle-1] samp_valid [lrange $samples $middle end]]
place_on_edge $west west $pin_layer_we \
    [expr {$core_y0 + $pin_edge_keepout}] [expr {$core_y1 - $pin_edge_keepout}]

# ----------------------------------------------------------------------------
# Trigger report, east
# ----------------------------------------------------------------------------

set east [concat trig_strobe [ports_matching {trig_engine*}] [ports_matching {trig_timestamp*}]]
set east_span [expr {0.5 * ($core_y1 - $core_y0)}]
set east_mid  [expr {($core_y0 + $core_y1) / 2}]
place_on_edge $east east $pin_layer_we \
    [expr {$east_mid - $east_span / 2}] [expr {$east_mid + $east_span / 2}]

# ----------------------------------------------------------------------------
# Register port, north
# ----------------------------------------------------------------------------

# One channel after the other, with the clock and reset in the middle.
set write_side [ports_matching {s_axi_aw* s_axi_w* s_axi_b*}]
set read_side  [ports_matching {s_axi_ar* s_axi_r*}]
set north [concat $write_side axi_clk axi_rst_n $read_side]
set north_span [expr {$north_pin_pitch * [llength $north]}]
set north_end  [expr {min($spine_mid + $north_span / 2, $engine_x - $pin_column_keepout)}]
place_on_edge $north north $pin_layer_ns [expr {$north_end - $north_span}] $north_end

# ----------------------------------------------------------------------------
# Arm, scan, clock and reset, south
# ----------------------------------------------------------------------------

set south [concat \
    [ports_matching {scan_in*}] scan_en test_mode [ports_matching {arm_in*}] \
    rst_n clk \
    [ports_matching {arm_out*}] [ports_matching {scan_out*}]]
set south_span [expr {$south_pin_pitch * [llength $south]}]
set south_end  [expr {min($spine_mid + $south_span / 2, $engine_x - $pin_column_keepout)}]
place_on_edge $south south $pin_layer_ns [expr {$south_end - $south_span}] $south_end

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set placed [concat $west $east $north $south]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "pins: port [$bterm getName] has no edge" }
}
