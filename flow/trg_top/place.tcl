# ============================================================================
# place.tcl: trg_top placement, repair and legalization
# ============================================================================

source flow/load.tcl
source flow/$level/settings.tcl

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set core   [$block getCoreArea]
set row_h  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_w [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# ----------------------------------------------------------------------------
# Read-data registers beside the SRAM pins
# ----------------------------------------------------------------------------

# A read-data pin may drive only 27.6 fF in its half cycle, so every cell that
# it drives is put in the first free row outside the halo, straight across
# from the pin. These cells stay fixed while the rest is placed around them,
# and are legalized with the rest afterwards.
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set core_y [expr {[$core yMin] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set beside {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    set box [$sram getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        if {$pin_y > $middle_y} {
            set edge [expr {[$box yMax] / double($dbu) + $macro_halo}]
            set y [expr {$core_y + ceil(($edge - $core_y) / $row_h - 1e-6) * $row_h}]
        } else {
            set edge [expr {[$box yMin] / double($dbu) - $macro_halo}]
            set y [expr {$core_y + (floor(($edge - $core_y) / $row_h + 1e-6) - 1) * $row_h}]
        }
        set y_dbu [expr {round($y * $dbu)}]
        if {![dict exists $row_orient $y_dbu]} {
            error "place: no row at y $y um for [$sram getName]/[[$iterm getMTerm] getName]"
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock]} continue
            set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            set x [expr {$core_x + round(($pin_x - $width / 2 - $core_x) / $site_w) * $site_w}]
            $inst setOrient [dict get $row_orient $y_dbu]
            $inst setLocation [expr {round($x * $dbu)}] $y_dbu
            $inst setPlacementStatus FIRM
            lappend beside $inst
        }
    }
}
puts "place: [llength $beside] read-data loads put beside their SRAM pins"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# conb_1 abutting some cells (o21ai_0, and3_1) breaks the rule npc.2, so it
# keeps one site free on each side through every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Chains ordered by the first placement
source flow/scan/stitch.tcl

foreach inst $beside {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup

# Setup repair resizes and removes buffers, which can leave long nets over
# their slew limit, so the limits are repaired once more.
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $::env(STAGE_OUTPUT)
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_design_area > $reports.area.rpt

set areas [dict create cells 0.0 srams 0.0 engines 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set kind cells
    if {[$master getName] eq $sram_master} { set kind srams }
    if {[$master getName] eq $engine_master} { set kind engines }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set occupied [expr {[dict get $areas cells] + [dict get $areas srams] + [dict get $areas engines]}]

set summary [open $reports.summary.txt w]
puts $summary [format "%-36s %.3f" "setup WNS ss (ns)" [sta::worst_slack -max -corner ss]]
puts $summary [format "%-36s %.3f" "setup TNS ss (ns)" [sta::total_negative_slack -max -corner ss]]
puts $summary [format "%-36s %.3f" "hold WNS ff (ns)"  [sta::worst_slack -min -corner ff]]
puts $summary [format "%-36s %.0f" "core area (um2)" $core_area]
puts $summary [format "%-36s %.0f" "top cells with taps (um2)" [dict get $areas cells]]
puts $summary [format "%-36s %.0f" "SRAMs (um2)" [dict get $areas srams]]
puts $summary [format "%-36s %.0f" "engine outlines (um2)" [dict get $areas engines]]
puts $summary [format "%-36s %.1f" "utilization, engines by outline (%)" [expr {100 * $occupied / $core_area}]]
close $summary

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
