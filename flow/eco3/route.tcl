# ============================================================================
# route.tcl: ECO 3 changed nets routed in the scratch layout
# ============================================================================

source flow/$::env(LEVEL)/settings.tcl
source $::env(TOP_PNR_HOOKS)

set reports $::env(STAGE_OUTPUT)

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(STAGE_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Every unchanged net is special wiring here, so only the changed nets get
# guides, and the held wires take their tracks away as obstructions.
set_routing_layers -signal $eco_route_bottom-$eco_route_top
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Antennas are cured by bridges to another layer alone, so the router adds
# no diode or other cell.
set cells [llength [[ord::get_db_block] getInsts]]
pnr_top_route_metal_only $reports.drc.rpt $eco_route_bottom $eco_route_top

set antennas [check_antennas -report_file $reports.antenna.rpt]
if {[llength [[ord::get_db_block] getInsts]] != $cells} {
    error "route: the router added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells"
}
write_def $reports.def

# Markers between held nets alone come from their shapes as special wiring
# (a path drawn as rectangles) and are not in the layout; the final stage
# checks the spliced layout as a whole.
set routed {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        dict set routed [$net getName] 1
    }
}
set stream [open $reports.drc.rpt]
set markers [regexp -all -inline -line {^\s*srcs:.*$} [read $stream]]
close $stream
set violations 0
set held 0
foreach line $markers {
    set nets [lmap source [lrange $line 1 end] {
        expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}
    }]
    if {![llength $nets] || [llength [lmap name $nets {expr {[dict exists $routed $name] ? $name : [continue]}}]]} {
        incr violations
    } else {
        incr held
    }
}
puts "route: $violations router violations on the changed nets, $held between held nets, $antennas antenna violations"
if {$violations > 0} {
    error "route: $violations router violations on the changed nets"
}
