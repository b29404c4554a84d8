# ============================================================================
# place.tcl: trg_top_b3 placement, with the strip logic held in its strip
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
# Strip words
# ----------------------------------------------------------------------------

# Each strip's match and readback words are built from that strip's
# registers alone, so only the words leave the strip. The gates of each
# word go to the middle of its strip, under the registers that they read,
# and stay there through global placement like the registers.
# Gates between the read registers and a strip word: the word's fan-in
# cone back to the registers, less what the registers do not feed.
proc cone_of {net registers} {
    set cells {}
    set front [list $net]
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach current $front {
            foreach pin [$current getITerms] {
                if {![$pin isOutputSignal]} continue
                set inst [$pin getInst]
                if {[dict exists $seen [$inst getName]] || [dict exists $registers $inst]} continue
                if {[[$inst getMaster] isSequential]} continue
                dict set seen [$inst getName] 1
                lappend cells $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set front $next
    }
    set fed [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $cells {
            if {[dict exists $fed $inst]} continue
            foreach input [$inst getITerms] {
                set source [$input getNet]
                if {![$input isInputSignal] || $source eq "NULL"} continue
                foreach pin [$source getITerms] {
                    if {![$pin isOutputSignal]} continue
                    set driver [$pin getInst]
                    if {[dict exists $registers $driver] || [dict exists $fed $driver]} {
                        dict set fed $inst 1
                        set changed 1
                    }
                }
            }
        }
    }
    dict keys $fed
}

set registers [dict create]
foreach inst $beside { dict set registers $inst 1 }
set cone [dict create]
foreach net [$block getNets] {
    if {![string match {u_word.strip_*} [$net getName]]} continue
    foreach inst [cone_of $net $registers] { dict set cone $inst 1 }
}

# Each gate goes under the mean place of the registers and gates before it.
set where [dict create]
foreach inst $beside {
    dict set where $inst [$inst getLocation]
}
set left [dict keys $cone]
while {[llength $left] > 0} {
    set waiting {}
    foreach inst $left {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set ready 1
        foreach input [$inst getITerms] {
            set source [$input getNet]
            if {![$input isInputSignal] || $source eq "NULL"} continue
            foreach pin [$source getITerms] {
                if {![$pin isOutputSignal]} continue
                set driver [$pin getInst]
                if {[dict exists $where $driver]} {
                    lassign [dict get $where $driver] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                } elseif {[dict exists $cone $driver]} {
                    set ready 0
                }
            }
        }
        if {!$ready} {
            lappend waiting $inst
            continue
        }
        dict set where $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    if {[llength $waiting] == [llength $left]} {
        error "place: the strip word gates form a loop"
    }
    set left $waiting
}
set held {}
foreach inst [dict keys $cone] {
    lassign [dict get $where $inst] x y
    lappend held [list $inst $x $y]
}

# The strips lie between the macro rows and the core's edges.
set edges [list [$core yMin] [$core yMax]]
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    lappend edges [[$sram getBBox] yMin] [[$sram getBBox] yMax]
}
set edges [lsort -integer -unique $edges]
set placed_words 0
foreach entry $held {
    lassign $entry inst x y
    set middle ""
    foreach {low high} $edges {
        if {$y >= $low && $y <= $high} { set middle [expr {($low + $high) / 2}] }
    }
    if {$middle eq ""} {
        error "place: [$inst getName] reads registers outside the strips"
    }
    set row_y [expr {[$core yMin] + round(($middle - [$core yMin]) / ($row_h * $dbu)) * round($row_h * $dbu)}]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation [expr {round($x)}] $row_y
    $inst setPlacementStatus FIRM
    lappend beside $inst
    incr placed_words
}
puts "place: $placed_words strip word gates held in their strips"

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

# The strips' blockages kept global placement out, but buffers that repair
# puts on the strips' own nets were legalized out of the strips with them,
# up to the west strip. Repair and legalization may use the strips.
set bank_x0 1e12
set bank_x1 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    set bank_x0 [expr {min($bank_x0, [[$sram getBBox] xMin])}]
    set bank_x1 [expr {max($bank_x1, [[$sram getBBox] xMax])}]
}
set lifted 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && abs([$box xMin] - $bank_x0) < $dbu && abs([$box xMax] - $bank_x1) < $dbu} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
puts "place: $lifted strip blockages lifted for repair"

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
