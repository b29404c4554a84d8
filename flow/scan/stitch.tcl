# ============================================================================
# stitch.tcl: scan chains ordered by placement
# ============================================================================
# Sourced by a placement stage right after its first global placement. Needs
# scan_chains, the scan port names, scan_partition and scan_sync_first.
# scan_exclude, where it is set, holds name patterns of flops that stay off
# every chain: the tied-off spare cells of the second base.

# The procs below live in the namespace scan, and the stitch runs in one of
# them, so that no variable or proc of the stage is overwritten.
namespace eval scan {
    variable roots    [dict create]
    variable new_nets 0
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc scan::port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return [$port getNet]
}

proc scan::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan::output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# input of a buffer or inverter, NULL for any other cell
proc scan::repeater_input {inst} {
    set inputs  {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] != 1 || $outputs != 1} {
        return NULL
    }
    return [lindex $inputs 0]
}

# Returns {port NAME INVERSIONS}, {pin ITERM INVERSIONS} or {none {} 0}.
# Timing-driven global placement has already buffered the scan enable and the
# SCD tie, with inverter pairs, so every source is traced through them.
proc scan::source_of {net} {
    set inversions 0
    while {1} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName] $inversions]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none {} $inversions]
        }
        set input [repeater_input [$driver getInst]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list pin $driver $inversions]
        }
        if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [$input getNet]
    }
}

# removes repeaters below a net that drive nothing any more
proc scan::prune {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater_input $inst] eq "NULL"} continue
        set output [[output_of $inst] getNet]
        if {$output ne "NULL"} {
            prune $output
            if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
            odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
    }
}

# New nets are numbered, since instance names carry brackets and dollars.
proc scan::output_net {iterm} {
    variable new_nets
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_net_$new_nets]
        incr new_nets
        $iterm connect $net
    }
    return [$iterm getNet]
}

proc scan::move_input {iterm net} {
    if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
    }
}

proc scan::excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan::center_of {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc scan::distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# A clock is traced through repeaters and clock gates to its port. Anything
# else stops the stitch, an odd number of inverters too, because a lockup
# latch behind a falling-edge section would need the other polarity.
proc scan::clock_root {net} {
    variable roots
    if {[dict exists $roots $net]} {
        return [dict get $roots $net]
    }
    set trace $net
    set inversions 0
    while {1} {
        lassign [source_of $trace] kind object count
        incr inversions $count
        if {$kind eq "port" && $inversions % 2 == 0} {
            dict set roots $net $object
            return $object
        }
        if {$kind ne "pin" || [[$object getMTerm] getName] ne "GCLK"} {
            error "scan stitch: cannot trace clock [$net getName] back to a port without inversion"
        }
        set trace [[[$object getInst] findITerm CLK] getNet]
    }
}

proc scan::stitch {} {
    global scan_chains scan_in_port scan_out_port scan_enable_port scan_partition scan_sync_first scan_exclude
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set exclude {}
    if {[info exists scan_exclude]} {
        set exclude $scan_exclude
    }
    set excluded [dict create]

    # ------------------------------------------------------------------------
    # Scan flip-flops
    # ------------------------------------------------------------------------

    set flops      {}
    set domain     [dict create]
    set sync_first [dict create]
    foreach cell [all_registers -edge_triggered -cells] {
        set flop [sta::sta_to_db_inst $cell]
        if {[[$flop getMaster] isBlock]} continue
        set name [$flop getName]
        if {[excluded $name $exclude]} {
            dict set excluded $flop 1
            continue
        }
        if {[$flop findITerm SCD] eq "NULL" || [$flop findITerm CLK] eq "NULL"} {
            error "scan stitch: $name is a [[$flop getMaster] getName], not a rising-edge scan flop"
        }
        dict set domain $flop [clock_root [[$flop findITerm CLK] getNet]]
        foreach pattern $scan_sync_first {
            if {[string match $pattern $name]} {
                dict set sync_first $flop $pattern
            }
        }
        lappend flops $flop
    }

    # A synchronizer pattern that matches nothing would drop the guard below
    # without notice, for instance after a rename in the RTL.
    foreach pattern $scan_sync_first {
        if {$pattern ni [dict values $sync_first]} {
            error "scan stitch: no flop matches the synchronizer stage $pattern"
        }
    }

    foreach flop $flops {
        lassign [source_of [[$flop findITerm SCE] getNet]] kind source inversions
        if {$kind ne "port" || $source ne $scan_enable_port || $inversions % 2} {
            error "scan stitch: SCE of [$flop getName] comes from $kind $source through $inversions inverters"
        }
    }

    # ------------------------------------------------------------------------
    # Partitions
    # ------------------------------------------------------------------------

    # Chain k runs through chain k % width of partition instance k / width, with
    # the instances in the order of their names.
    set partitions {}
    if {$scan_partition ne ""} {
        set master [$db findMaster $scan_partition]
        if {$master eq "NULL"} {
            error "scan stitch: no master $scan_partition"
        }
        set width 0
        set partition_clock {}
        foreach pin [$master getMTerms] {
            if {[string match "${scan_in_port}\\\[*\\\]" [$pin getName]]} {
                incr width
            }
            if {[$pin getSigType] eq "CLOCK"} {
                lappend partition_clock [$pin getName]
            }
        }
        if {[llength $partition_clock] != 1} {
            error "scan stitch: $scan_partition has clock pins {$partition_clock}, expected one"
        }

        set named {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] eq $master} {
                lappend named [list [$inst getName] $inst]
            }
        }
        set partitions [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
        if {$width * [llength $partitions] != $scan_chains} {
            error "scan stitch: [llength $partitions] instances of $scan_partition with $width chains each, for $scan_chains chains"
        }
    }

    # ------------------------------------------------------------------------
    # Order by location
    # ------------------------------------------------------------------------

    # The flops are read along a serpentine of horizontal bands, west to east in
    # even bands and back in odd ones, and the run is cut into chains. A band of
    # twice the mean flop pitch keeps each step short in both directions.
    set core   [$block getCoreArea]
    set core_y [$core yMin]
    set band   [expr {2.0 * sqrt([$core dx] * double([$core dy]) / [llength $flops])}]

    set ordered {}
    foreach flop $flops {
        lassign [center_of $flop] x y
        set row [expr {int(($y - $core_y) / $band)}]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    # lsort is stable, so the sort by band keeps the order along each band
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 2}]

    set per_chain [expr {[llength $flops] / $scan_chains}]
    set extra     [expr {[llength $flops] % $scan_chains}]
    set runs  {}
    set start 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set count [expr {$per_chain + ($chain < $extra)}]
        lappend runs [lrange $ordered $start [expr {$start + $count - 1}]]
        incr start $count
    }

    # ------------------------------------------------------------------------
    # Stitch
    # ------------------------------------------------------------------------

    set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
    set ties   {}
    set report {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set run      [lindex $runs $chain]
        set in_port  "${scan_in_port}\[$chain\]"
        set out_port "${scan_out_port}\[$chain\]"
        set net      [port_net $in_port]
        set clock    {}
        set sections {}

        # partition chain first, straight from the port
        if {[llength $partitions]} {
            set inst  [lindex $partitions [expr {$chain / $width}]]
            set index [expr {$chain % $width}]
            set pin   [$inst findITerm "${scan_in_port}\[$index\]"]
            if {[$pin getNet] eq "NULL" || [source_of [$pin getNet]] ne [list port $in_port 0]} {
                move_input $pin $net
            }
            set pin       [$inst findITerm "${scan_out_port}\[$index\]"]
            set net       [output_net $pin]
            set source    [center_of $pin]
            set clock_net [[$inst findITerm $partition_clock] getNet]
            set clock     [clock_root $clock_net]
            lappend sections "[$inst getName] chain $index"
        } else {
            set source [center_of [$block findBTerm $in_port]]
        }

        # direction that starts nearer the source and ends nearer the port
        set sink    [center_of [$block findBTerm $out_port]]
        set forward [expr {[distance $source [center_of [lindex $run 0]]] + [distance [center_of [lindex $run end]] $sink]}]
        set reverse [expr {[distance $source [center_of [lindex $run end]]] + [distance [center_of [lindex $run 0]] $sink]}]
        if {$reverse < $forward} {
            set run [lreverse $run]
        }

        # one section for each clock, the partition's first
        set clocks [lsort -unique [lmap flop $run {dict get $domain $flop}]]
        if {$clock in $clocks} {
            set clocks [linsert [lsearch -all -inline -not -exact $clocks $clock] 0 $clock]
        }
        set first   {}
        set last    {}
        set lockups 0
        set wire    0.0
        set point   $source
        foreach section_clock $clocks {
            set section {}
            foreach flop $run {
                if {[dict get $domain $flop] eq $section_clock} {
                    lappend section $flop
                }
            }

            # A synchronizer's first stage must not end a section, where it would
            # drive a latch or a port beside its second stage, so the last other
            # flop of the section is moved to the end.
            set tail -1
            for {set position 0} {$position < [llength $section]} {incr position} {
                if {![dict exists $sync_first [lindex $section $position]]} {
                    set tail $position
                }
            }
            if {$tail < 0} {
                error "scan stitch: chain $chain has only synchronizer stages on $section_clock"
            }
            set section [concat [lreplace $section $tail $tail] [list [lindex $section $tail]]]

            # The lockup latch is open while the launching clock is low, so the
            # next section takes the data half a cycle after launch, whatever the
            # skew between the two trees.
            if {$clock ne "" && $clock ne $section_clock} {
                set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
                [$lockup findITerm D] connect $net
                [$lockup findITerm GATE_N] connect $clock_net
                set net [output_net [$lockup findITerm Q]]
                set beside [expr {$last ne "" ? $last : [lindex $section 0]}]
                $lockup setLocation {*}[$beside getLocation]
                $lockup setPlacementStatus PLACED
                lappend sections "lockup $clock"
                incr lockups
            }

            foreach flop $section {
                move_input [$flop findITerm SCD] $net
                set net   [output_net [$flop findITerm Q]]
                set wire  [expr {$wire + [distance $point [center_of $flop]]}]
                set point [center_of $flop]
            }
            set clock     $section_clock
            set clock_net [[[lindex $section end] findITerm CLK] getNet]
            if {$first eq ""} {
                set first [lindex $section 0]
            }
            set last [lindex $section end]
            lappend sections "$section_clock [llength $section]"
        }

        # The netlist drives each scan output through a buffer from a tie cell.
        # That buffer stays as the port driver and takes the last flop's output.
        set driver [driver_of [port_net $out_port]]
        set input  NULL
        if {$driver ne "NULL"} {
            set input [repeater_input [$driver getInst]]
        }
        set kind none
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            lassign [source_of [$input getNet]] kind tie
        }
        if {$kind ne "pin" || ![string match sky130_fd_sc_hd__conb_* [[[$tie getInst] getMaster] getName]]} {
            error "scan stitch: $out_port is not driven through a buffer from a tie cell"
        }
        lappend ties [$tie getInst]
        move_input $input $net

        set wire [expr {($wire + [distance $point $sink]) / [$block getDefUnits] / 1000.0}]
        lappend report [list $chain [llength $run] $lockups $wire [$first getName] [$last getName] [join $sections ", "]]
    }

    # ------------------------------------------------------------------------
    # Ties
    # ------------------------------------------------------------------------

    set stitched [dict create]
    foreach flop $flops {
        dict set stitched $flop 1
    }
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && ![dict exists $stitched $inst] && ![dict exists $excluded $inst]} {
            error "scan stitch: [$inst getName] is on no chain"
        }
    }

    set scan_tie [$block findInst scan_tie]
    if {$scan_tie ne "NULL"} {
        lappend ties $scan_tie
    }
    foreach tie [lsort -unique $ties] {
        set used 0
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            prune $net
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                set used 1
            } else {
                odb::dbNet_destroy $net
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    set path   [file join [file dirname $::env(STAGE_OUTPUT)] scan_chains.txt]
    set stream [open $path w]
    set name_width 24
    foreach line $report {
        foreach name [lrange $line 4 5] {
            set name_width [expr {max($name_width, [string length [string map {\\ ""} $name]])}]
        }
    }
    set layout "%-5s  %6s  %7s  %9s  %-${name_width}s  %-${name_width}s  %s"
    puts $stream [format $layout chain flops lockups "wire (mm)" first last "clock sections"]
    foreach line $report {
        lassign $line chain flops lockups wire first last sections
        puts $stream [format $layout $chain $flops $lockups [format %.2f $wire] \
            [string map {\\ ""} $first] [string map {\\ ""} $last] $sections]
    }
    close $stream
    puts "scan stitch: [llength $flops] flops in $scan_chains chains, report in $path"
    if {[llength $exclude]} {
        puts "scan stitch: [dict size $excluded] flops left off the chains by name ($exclude)"
    }
}

scan::stitch
