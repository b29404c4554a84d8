# ============================================================================
# abstract_lef.tcl: routed top outline, pins and blockages as LEF
# ============================================================================

source flow/load.tcl

# Every layer is blocked over the whole outline. met5 carries only the
# supply straps, which stay open to the chip grid as the VPWR and VGND pins.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT).lef

# ----------------------------------------------------------------------------
# Pins read back
# ----------------------------------------------------------------------------

set stream [open $::env(STAGE_OUTPUT).lef]
set text [read $stream]
close $stream

set ports [[ord::get_db_block] getBTerms]
set pins [regexp -all -inline {PIN (\S+)\n(.*?)END \1\n} $text]
if {[llength $pins] / 3 != [llength $ports]} {
    error "abstract: [expr {[llength $pins] / 3}] pins read back from the LEF, [llength $ports] ports"
}

set supplies [regexp -all {USE (POWER|GROUND) ;} $text]
if {$supplies != 2} {
    error "abstract: $supplies supply pins in the LEF, expected VPWR and VGND"
}

# ----------------------------------------------------------------------------
# Antenna values
# ----------------------------------------------------------------------------
# Chip integration checks antennas across the boundary with these values
# alone. Ports that reach no cell (the ignored AXI address and protection
# bits) have none.

set unwired {}
foreach port $ports {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend unwired [$port getName]
    }
}

set missing {}
foreach {block name body} $pins {
    if {$name in $unwired || ![regexp {DIRECTION (INPUT|OUTPUT)} $body -> direction] || [regexp {USE (POWER|GROUND)} $body]} {
        continue
    }
    set keyword [expr {$direction eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
    if {[string first $keyword $body] < 0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "abstract: [llength $missing] pins have no antenna area, first [lrange $missing 0 4]"
}
