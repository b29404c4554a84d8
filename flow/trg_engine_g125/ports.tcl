# ============================================================================
# ports.tcl: engine port buffers held at their pins
# ============================================================================

source flow/load.tcl
source flow/$level/settings.tcl

# At 8 ns the tree stage's setup repair pulled input buffers up to 110 um
# from their pins, and the long met3 stubs inside the partition broke the
# antenna rule at the top (run GS1). The port buffers, each alone on its
# port's net, are locked where placement put them, at the pins. The clock
# port's net, which reaches every register before the tree, is left alone.
set fixed 0
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pins [$net getITerms]
    if {[llength $pins] != 1} continue
    set inst [[lindex $pins 0] getInst]
    if {![string match *buf* [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    incr fixed
}
puts "ports: $fixed port buffers locked of [llength [[ord::get_db_block] getBTerms]] ports"
if {$fixed == 0} {
    error "ports: no cell on a port net"
}

write_db $::env(STAGE_OUTPUT).odb
