# ============================================================================
# classes.tcl: setup slack by path class at the slow corner
# ============================================================================
# Reads a stage's database and the class table CLASS_TABLE, and writes for
# each class its worst setup slack at ss, the number of its endpoints below
# CLASS_TARGET ns, and its worst path in full. Placed databases are timed
# with the placement's wire estimate and ideal clocks, as the placement
# stage times them; with STAGE_SPEF the routed database is timed with its
# parasitics and the built clock tree.
#
# Table lines: NAME | FROM | TO, where FROM and TO are space-separated
# tokens cell:REGEX (registers and macros by instance name), pin:REGEX
# (pins of hardened blocks), port:REGEX, or * for any. A class that
# matches no object or no path stops the run, so that a renamed register
# never leaves a class unjudged.

set ::env(CORNERS) ss
if {[info exists ::env(STAGE_SPEF)]} {
    set ::clock_tree_built 1
}
source flow/load.tcl

if {[info exists ::env(STAGE_SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

# The classes are functional paths. The layout's constraints leave the test
# controls free, so the shift paths would else fill the classes that end
# at scan flops.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set target $::env(CLASS_TARGET)
set output $::env(STAGE_OUTPUT)

# ----------------------------------------------------------------------------
# Objects of a side
# ----------------------------------------------------------------------------

set all_cells [get_cells *]
set all_ports [get_ports *]

proc side_objects {class tokens} {
    set objects {}
    # Tokens are split on blanks, not read as a Tcl list, which would take
    # the backslashes out of the patterns.
    foreach token [regexp -all -inline {\S+} $tokens] {
        if {$token eq "*"} {
            return "*"
        }
        if {![regexp {^(cell|pin|port):(.+)$} $token -> kind pattern]} {
            error "classes: $class: token $token is not cell:, pin: or port:"
        }
        set found 0
        switch $kind {
            cell {
                foreach cell $::all_cells {
                    if {[regexp -- $pattern [get_full_name $cell]]} {
                        lappend objects $cell
                        incr found
                    }
                }
            }
            pin {
                regexp {^([^/]+)/} $pattern -> instance_pattern
                foreach cell $::all_cells {
                    set name [get_full_name $cell]
                    if {![regexp -- "^[string trimleft $instance_pattern ^]" $name]} continue
                    foreach pin [get_pins -of_objects $cell] {
                        if {[regexp -- $pattern [get_full_name $pin]]} {
                            lappend objects $pin
                            incr found
                        }
                    }
                }
            }
            port {
                foreach port $::all_ports {
                    if {[regexp -- $pattern [get_full_name $port]]} {
                        lappend objects $port
                        incr found
                    }
                }
            }
        }
        if {$found == 0} {
            error "classes: $class: $token matches nothing"
        }
    }
    return $objects
}

proc path_options {from to} {
    set options {}
    if {$from ne "*"} {
        lappend options -from $from
    }
    if {$to ne "*"} {
        lappend options -to $to
    }
    return $options
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set stream [open $::env(CLASS_TABLE)]
set lines [split [read $stream] \n]
close $stream

set summary [open $output.txt w]
set details [open $output.paths.rpt w]
puts $summary "# setup slack by class at ss, endpoints below $target ns; [file tail $::env(STAGE_INPUT)]"
puts $summary [format "%-16s %9s %8s  %s" class slack_ns below worst_path]

set classes 0
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split [string map [list " | " \x1f] $line] \x1f]
    if {[llength $fields] != 3} {
        error "classes: line '$line' is not NAME | FROM | TO"
    }
    lassign $fields class from_tokens to_tokens
    set class [string trim $class]
    set from [side_objects $class [string trim $from_tokens]]
    set to   [side_objects $class [string trim $to_tokens]]
    set options [path_options $from $to]

    set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "classes: $class has no timed path"
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set below [llength [find_timing_paths -path_delay max {*}$options -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max [expr {$target - 1e-6}]]]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $summary [format "%-16s %9.3f %8d  %s -> %s" $class $slack $below $start $end]

    puts $details "==== $class"
    with_output_to_variable text {
        report_checks -path_delay max {*}$options -group_path_count 1 -fields {fanout cap slew} -digits 3
    }
    puts $details $text
    incr classes
}
if {$classes == 0} {
    error "classes: no class in $::env(CLASS_TABLE)"
}
close $summary
close $details
