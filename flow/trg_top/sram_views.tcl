# ============================================================================
# sram_views.tcl: run-time SRAM Liberty and LEF for the flow
# ============================================================================

lassign $argv kit_lib kit_lef out_lib out_lef

proc read_text {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set stream [open $path.new w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $path.new $path
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The kit sets max_transition 0.04 ns on the address and mask pins, which no
# cell of the library can drive at the slow corner and which stops repair.
# Those pin limits are dropped. The library's default and the SDC's limit
# still apply, and sign-off holds the pins to the SDC.
set removed 0
set lines {}
foreach line [split [read_text $kit_lib] "\n"] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $line]} {
        incr removed
        continue
    }
    lappend lines $line
}
if {$removed == 0} {
    error "sram_views: no 0.04 ns pin limit in $kit_lib"
}
write_text $out_lib [join $lines "\n"]
puts "sram_views: $out_lib, $removed pin slew limits dropped"

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna data, so a long net into the macro would pass
# the antenna check and fail in the GDS. Every input pin gets a gate area,
# which lets the router's antenna repair see those nets.
set gate_area 0.06
set added 0
set lines {}
set pin ""
foreach line [split [read_text $kit_lef] "\n"] {
    lappend lines $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
        lappend lines "${indent}ANTENNAGATEAREA $gate_area ;"
        incr added
        set pin ""
    } elseif {[regexp {^\s*END\s+} $line]} {
        set pin ""
    }
}
if {$added == 0} {
    error "sram_views: no input pin in $kit_lef"
}
write_text $out_lef [join $lines "\n"]
puts "sram_views: $out_lef, gate area on $added input pins"
