# ============================================================================
# floorplan.tcl: trg_top outline, macro placement and blockages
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

set macro_area [expr {[llength $srams] * $sram_w * $sram_h}]
set core_area  [expr {($cell_area_um2 + $macro_area) / $target_utilization}]
set core_h     [expr {[snap [expr {sqrt($core_area / $core_aspect)}] $row_h]}]
set core_w     [expr {[snap [expr {$core_h * $core_aspect}] $site_w]}]
set margin_x   [expr {ceil($die_margin / $site_w - 1e-9) * $site_w}]
set margin_y   [expr {ceil($die_margin / $row_h - 1e-9) * $row_h}]
set die_w      [expr {$core_w + 2 * $margin_x}]
set die_h      [expr {$core_h + 2 * $margin_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
make_tracks

set core   [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
    $core_w $core_h $die_w $die_h [expr {$die_w * $die_h / 1e6}]]

# ----------------------------------------------------------------------------
# SRAM bank
# ----------------------------------------------------------------------------

# The strips between and around the macro rows share the height left over.
set strip_h [expr {($core_h - $sram_rows * $sram_h) / ($sram_rows + 1)}]
if {$strip_h < $strip_min_height} {
    error "floorplan: strips of $strip_h um are below $strip_min_height um"
}

# Macro k sits in row k / 2 and column k % 2. Odd rows are mirrored so that
# each pair of rows turns the same read port towards the strip between them.
set index 0
foreach sram $srams {
    set row    [expr {$index / $sram_columns}]
    set column [expr {$index % $sram_columns}]
    set x [expr {$core_x + [snap [expr {$west_strip + $column * ($sram_w + $column_gap)}] $site_w]}]
    set top [expr {$core_y + $strip_h + $row * ($sram_h + $strip_h) + $sram_h}]
    set top [expr {[snap [expr {$top - $sram_top_offset}] $sram_top_step] + $sram_top_offset}]
    set y [snap [expr {$top - $sram_h}] 0.005]
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient -exact
    $sram setPlacementStatus FIRM
    puts [format "floorplan: %-40s row %d column %d at (%.3f, %.3f) %s" [$sram getName] $row $column $x $y $orient]
    incr index
}
set bank_x0 [expr {$core_x + $west_strip}]
set bank_x1 [expr {$bank_x0 + $sram_columns * $sram_w + ($sram_columns - 1) * $column_gap}]

# ----------------------------------------------------------------------------
# Engine column
# ----------------------------------------------------------------------------

# Engines stack on whole rows, so the channel is the widest whole number of
# rows that stays within the channel limit.
set engine_pitch [snap_down [expr {$engine_h + $engine_channel_max}] $row_h]
set stack_h      [expr {($engine_count - 1) * $engine_pitch + $engine_h}]
set engine_x     [expr {$core_x + [snap_down [expr {$core_w - $east_strip - $engine_w}] $site_w]}]
set engine_y0    [expr {$core_y + [snap_down [expr {($core_h - $stack_h) / 2}] $row_h]}]
set spine_w      [expr {$engine_x - $bank_x1}]
if {$stack_h > $core_h} {
    error "floorplan: the engine stack ($stack_h um) is taller than the core"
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
puts [format "floorplan: strips %.2f um, spine %.2f um, engine channels %.2f um" \
    $strip_h $spine_w [expr {$engine_pitch - $engine_h}]]

# ----------------------------------------------------------------------------
# Taps and halos
# ----------------------------------------------------------------------------

# The rows are cut back by the halo around every macro, which keeps cells
# off the macro edges and their pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------

# Soft blockages keep global placement out of the column gaps beside the
# macros, where cells would crowd the mouths of the routing channels. The
# strips between macro rows stay open.
foreach sram $srams {
    set box [$sram getBBox]
    set x1 [expr {[um [$box xMax]] + $macro_halo}]
    if {$x1 >= $bank_x1} continue
    set x2 [expr {$x1 + $column_gap - 2 * $macro_halo}]
    create_blockage -soft -region [list $x1 [um [$box yMin]] $x2 [um [$box yMax]]]
}

# The strips between and around the macro rows carry the read-data nets and
# every wire between the west strip and the spine. Global placement is kept
# out of them, so that the readback and match logic moves to the spine and
# leaves the strips to the wires. The read-data registers are placed beside
# their pins before global placement and stay where they are.
for {set row 0} {$row <= $sram_rows} {incr row} {
    set y1 [expr {$core_y + $row * ($sram_h + $strip_h)}]
    create_blockage -soft -region [list $bank_x0 $y1 $bank_x1 [expr {$y1 + $strip_h}]]
}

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

# The engines route on met1 to met4 themselves. The blockage stops short of
# the outline so that the router can still reach the pins at the edges.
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
# Pins
# ----------------------------------------------------------------------------

source flow/$level/pins.tcl

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source flow/scan/swap.tcl

write_db $::env(STAGE_OUTPUT).odb
