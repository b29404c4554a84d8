# ============================================================================
# floorplan.tcl: trg_top_b3 outline, macros, strips and blockages
# ============================================================================

source flow/load.tcl
source flow/$level/settings.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

set srams   [instances_of $sram_master]
set engines [instances_of $engine_master]
if {[llength $srams] != $sram_columns * $sram_rows} {
    error "floorplan: [llength $srams] instances of $sram_master, expected [expr {$sram_columns * $sram_rows}]"
}
if {[llength $engines] != $engine_count} {
    error "floorplan: [llength $engines] instances of $engine_master, expected $engine_count"
}

set sram_w   [um [[$db findMaster $sram_master] getWidth]]
set sram_h   [um [[$db findMaster $sram_master] getHeight]]
set engine_w [um [[$db findMaster $engine_master] getWidth]]
set engine_h [um [[$db findMaster $engine_master] getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds whole rows and sites within the margin.
set margin_x [expr {ceil($die_margin / $site_w - 1e-9) * $site_w}]
set margin_y [expr {ceil($die_margin / $row_h - 1e-9) * $row_h}]
set core_w   [snap_down [expr {$die_width - 2 * $margin_x}] $site_w]
set core_h   [snap_down [expr {$die_height - 2 * $margin_y}] $row_h]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
make_tracks

set core   [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
    $core_w $core_h $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# ----------------------------------------------------------------------------
# SRAM bank
# ----------------------------------------------------------------------------

# The strips share the height that the macro rows leave. Each macro row
# starts above the strips below it, and its top is moved to the grid on
# which the macro pins route.
set strips_h [expr {$core_h - $sram_rows * $sram_h}]
if {[llength $strip_shares] != $sram_rows + 1} {
    error "floorplan: [llength $strip_shares] strip shares for [expr {$sram_rows + 1}] strips"
}
set share_sum [expr [join $strip_shares +]]
set row_y {}
set below 0.0
for {set row 0} {$row < $sram_rows} {incr row} {
    set below [expr {$below + $strips_h * [lindex $strip_shares $row] / $share_sum}]
    set top [expr {$core_y + $below + ($row + 1) * $sram_h}]
    set top [expr {[snap [expr {$top - $sram_top_offset}] $sram_top_step] + $sram_top_offset}]
    lappend row_y [snap [expr {$top - $sram_h}] 0.005]
}

# Macro k sits in row k / 2 and column k % 2. Odd rows are mirrored so that
# each pair of rows turns the same read port towards the strip between them.
set index 0
foreach sram $srams {
    set row    [expr {$index / $sram_columns}]
    set column [expr {$index % $sram_columns}]
    set x [expr {$core_x + [snap [expr {$west_strip + $column * ($sram_w + $column_gap)}] $site_w]}]
    set y [lindex $row_y $row]
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient -exact
    $sram setPlacementStatus FIRM
    puts [format "floorplan: %-40s row %d column %d at (%.3f, %.3f) %s" [$sram getName] $row $column $x $y $orient]
    incr index
}
set bank_x0 [expr {$core_x + $west_strip}]
set bank_x1 [expr {$bank_x0 + $sram_columns * $sram_w + ($sram_columns - 1) * $column_gap}]

set strip_bounds {}
set low $core_y
foreach y $row_y {
    lappend strip_bounds [list $low $y]
    set low [expr {$y + $sram_h}]
}
lappend strip_bounds [list $low [expr {$core_y + $core_h}]]
set index 0
foreach bounds $strip_bounds {
    lassign $bounds y1 y2
    puts [format "floorplan: strip %d from %.2f to %.2f um, %.2f um" $index $y1 $y2 [expr {$y2 - $y1}]]
    if {$y2 - $y1 < 2 * $macro_halo + $row_h} {
        error "floorplan: strip $index is too low for a row between the halos"
    }
    incr index
}

# ----------------------------------------------------------------------------
# Engine column
# ----------------------------------------------------------------------------

# Engines stack on whole rows, with the widest channel within the limit
# that still fits the core.
set engine_pitch [snap_down [expr {$engine_h + $engine_channel_max}] $row_h]
set stack_h      [expr {($engine_count - 1) * $engine_pitch + $engine_h}]
while {$stack_h > $core_h && $engine_pitch > $engine_h} {
    set engine_pitch [expr {$engine_pitch - $row_h}]
    set stack_h      [expr {($engine_count - 1) * $engine_pitch + $engine_h}]
}
set engine_x  [expr {$core_x + [snap_down [expr {$core_w - $east_strip - $engine_w}] $site_w]}]
set engine_y0 [expr {$core_y + [snap_down [expr {($core_h - $stack_h) / 2}] $row_h]}]
set spine_w   [expr {$engine_x - $bank_x1}]
if {$stack_h > $core_h} {
    error "floorplan: the engine stack ($stack_h um) is taller than the core"
}
if {$engine_pitch - $engine_h < 0} {
    error "floorplan: the engines overlap"
}
if {$spine_w < $spine_min_width} {
    error "floorplan: the spine is $spine_w um wide, below $spine_min_width um"
}

set index 0
foreach engine $engines {
    set y [expr {$engine_y0 + $index * $engine_pitch}]
    place_macro -macro_name [$engine getName] -location [list $engine_x $y] -orientation R0 -exact
    $engine setPlacementStatus FIRM
    puts [format "floorplan: %-40s at (%.3f, %.3f)" [$engine getName] $engine_x $y]
    incr index
}
puts [format "floorplan: spine %.2f um, engine channels %.2f um, east strip %.2f um" \
    $spine_w [expr {$engine_pitch - $engine_h}] [expr {$core_x + $core_w - $engine_x - $engine_w}]]

# ----------------------------------------------------------------------------
# Taps and halos
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------

# Column gaps beside the macros
foreach sram $srams {
    set box [$sram getBBox]
    set x1 [expr {[um [$box xMax]] + $macro_halo}]
    if {$x1 >= $bank_x1} continue
    set x2 [expr {$x1 + $column_gap - 2 * $macro_halo}]
    create_blockage -soft -region [list $x1 [um [$box yMin]] $x2 [um [$box yMax]]]
}

# Bank strips, which carry the wires between the west strip and the spine
foreach bounds $strip_bounds {
    lassign $bounds y1 y2
    create_blockage -soft -region [list $bank_x0 $y1 $bank_x1 $y2]
}

# Engine channels
for {set index 1} {$index < $engine_count} {incr index} {
    set y1 [expr {$engine_y0 + ($index - 1) * $engine_pitch + $engine_h + $macro_halo}]
    set y2 [expr {$engine_y0 + $index * $engine_pitch - $macro_halo}]
    if {$y2 > $y1} {
        create_blockage -soft -region [list $engine_x $y1 [expr {$engine_x + $engine_w}] $y2]
    }
}

# ----------------------------------------------------------------------------
# Routing blockages over the engines
# ----------------------------------------------------------------------------

foreach engine $engines {
    set box [$engine getBBox]
    set reach [expr {round($engine_pin_reach * $dbu)}]
    foreach name $engine_blocked {
        set layer [[$db getTech] findLayer $name]
        odb::dbObstruction_create $block $layer \
            [expr {[$box xMin] + $reach}] [expr {[$box yMin] + $reach}] \
            [expr {[$box xMax] - $reach}] [expr {[$box yMax] - $reach}]
    }
}

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Pins and scan flip-flops
# ----------------------------------------------------------------------------

source flow/$level/pins.tcl
source flow/scan/swap.tcl

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
