# ============================================================================
# swap.tcl: scan flip-flops in place of plain ones
# ============================================================================
# Sourced by a floorplan stage after flow/load.tcl. Needs scan_enable_port;
# SCD stays on a tie cell until flow/scan/stitch.tcl builds the chains.

namespace eval scan {}

# The swap runs in a proc, so that no variable of the stage is overwritten.
proc scan::swap {} {
    global scan_enable_port
    set block [ord::get_db_block]
    set db    [ord::get_db]

    # ------------------------------------------------------------------------
    # Scan enable and tie
    # ------------------------------------------------------------------------

    set enable_port [$block findBTerm $scan_enable_port]
    if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
        error "scan swap: no port $scan_enable_port"
    }
    set enable_net [$enable_port getNet]

    if {[$block findInst scan_tie] ne "NULL"} {
        error "scan swap: the design already has scan flops"
    }
    set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
    set tie        [odb::dbInst_create $block $tie_master scan_tie]
    set tie_net    [odb::dbNet_create $block scan_tie_low]
    [$tie findITerm LO] connect $tie_net

    # ------------------------------------------------------------------------
    # Swap
    # ------------------------------------------------------------------------

    # The database swaps masters only between equal pin lists, so each flop is
    # rebuilt under its own name and its connections carried over pin by pin.
    # The scan twin (dfrtp to sdfrtp, edfxtp to sedfxtp) must have every pin of
    # the plain flop.
    set swapped [dict create]
    foreach cell [all_registers -edge_triggered -cells] {
        set inst   [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock]} continue

        set name        [$inst getName]
        set master_name [$master getName]
        set scan_name   [regsub {^sky130_fd_sc_hd__(e?df)} $master_name {sky130_fd_sc_hd__s\1}]
        set scan_master [$db findMaster $scan_name]
        if {$scan_name eq $master_name || $scan_master eq "NULL"} {
            error "scan swap: $name is a $master_name, which has no scan equivalent"
        }

        set pins {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$scan_master findMTerm $pin] eq "NULL"} {
                error "scan swap: $scan_name has no pin $pin of $master_name"
            }
            lappend pins $pin [$iterm getNet]
        }
        set location  [$inst getLocation]
        set orient    [$inst getOrient]
        set placement [$inst getPlacementStatus]

        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $pins {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $tie_net
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $placement

        dict incr swapped "$master_name -> $scan_name"
    }

    if {![dict size $swapped]} {
        error "scan swap: no flip-flops found"
    }
    dict for {change count} $swapped {
        puts [format "scan swap: %6d %s" $count $change]
    }
}

scan::swap
