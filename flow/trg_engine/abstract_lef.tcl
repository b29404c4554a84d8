# ============================================================================
# abstract_lef.tcl: routed engine outline, pins and blockages as LEF
# ============================================================================

source flow/load.tcl

# Every routing layer of the engine is blocked over the whole outline, so the
# top routes no signal across it and reaches only the pins.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT).lef

# ----------------------------------------------------------------------------
# Antenna values
# ----------------------------------------------------------------------------
# The top's antenna repair sees the engine only through these values, so a
# wired input pin without a gate area or an output pin without a diffusion
# area stops the stage. Pins that reach no cell (test_mode) have neither.

set unwired {}
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend unwired [$port getName]
    }
}

set stream [open $::env(STAGE_OUTPUT).lef]
set text [read $stream]
close $stream

set pins [regexp -all -inline {PIN (\S+)\n(.*?)END \1\n} $text]
if {[llength $pins] / 3 != [llength [[ord::get_db_block] getBTerms]]} {
    error "abstract: [expr {[llength $pins] / 3}] pins read back from the LEF"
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
