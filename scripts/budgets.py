#!/usr/bin/env python3
# ============================================================================
# budgets.py: partition port budgets table from the constraints
# ============================================================================
# budgets.py --engine SDC --name TABLE [--modes ...] > TABLE

import argparse
import os
import subprocess
import sys
import tempfile

SIGNOFF_PROCS = "/opt/signoff/sdc.tcl"

# The constraints run in tclsh. Budget commands print one record each, the
# other SDC commands do nothing, and any command not listed here stops the
# run, so that a new kind of budget is never dropped unseen.
RECORDER = r"""
proc emit {kind side value clock reference objects} {
    puts [join [list @ $kind $side $value $clock $reference [join $objects " "]] \t]
}

proc objects {words} {
    set patterns {}
    foreach word $words {
        if {[string index $word 0] ne "-"} {
            lappend patterns {*}$word
        }
    }
    return $patterns
}
proc get_ports {args}  { objects $args }
proc get_pins {args}   { objects $args }
proc get_cells {args}  { objects $args }
proc get_nets {args}   { objects $args }
proc get_clocks {args} { objects $args }
proc get_lib_cells {args} { return {} }
proc all_inputs {args}  { return {(all inputs)} }
proc all_outputs {args} { return {(all outputs)} }
proc all_clocks {args}  { return {(all clocks)} }

proc at_mean_arrival {clock} { list -clock $clock -reference_pin (mean) }
proc mean_clock_arrival {args} { return 0.0 }

proc port_delay {kind words} {
    set side both
    set clock ""
    set reference "(clock pin)"
    set values {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
            -clock         { set clock [lindex $words [incr i]] }
            -reference_pin { set reference [lindex $words [incr i]] }
            -max - -min    { set side [string range $word 1 end] }
            -add_delay     {}
            default {
                if {[string index $word 0] eq "-"} {
                    error "budgets: $kind option $word is not read"
                }
                lappend values $word
            }
        }
    }
    if {[llength $values] != 2} {
        error "budgets: $kind with [llength $values] values: $words"
    }
    lassign $values value objects
    emit $kind $side $value $clock $reference $objects
}
proc set_input_delay {args}  { port_delay set_input_delay $args }
proc set_output_delay {args} { port_delay set_output_delay $args }

proc path_delay {kind words} {
    set points {}
    set values {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
            -from - -to - -through { lappend points $word {*}[lindex $words [incr i]] }
            -ignore_clock_latency  { lappend points $word }
            default {
                if {[string index $word 0] eq "-"} {
                    error "budgets: $kind option $word is not read"
                }
                lappend values $word
            }
        }
    }
    if {[llength $values] != 1} {
        error "budgets: $kind with [llength $values] values: $words"
    }
    emit $kind [expr {$kind eq "set_max_delay" ? "max" : "min"}] [lindex $values 0] "" "" $points
}
proc set_max_delay {args} { path_delay set_max_delay $args }
proc set_min_delay {args} { path_delay set_min_delay $args }

foreach command {
    current_design create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_propagated_clock set_timing_derate set_case_analysis
    set_driving_cell set_load set_max_transition set_max_capacitance
    set_max_fanout set_false_path set_multicycle_path set_clock_groups
} {
    proc $command {args} {}
}

rename source tcl_source
proc source {path} {
    if {$path ne "SIGNOFF_PROCS"} {
        uplevel #0 [list tcl_source $path]
    }
}
""".replace("SIGNOFF_PROCS", SIGNOFF_PROCS)


def read_budgets(path, mode):
    mode_line = "unset -nocomplain ::env(SIGNOFF_MODE)"
    if mode != "flow":
        mode_line = f"set ::env(SIGNOFF_MODE) {mode}"
    script = f"{RECORDER}\n{mode_line}\nsource {{{path}}}\n"
    # tclsh goes on after an error in a script read from its input, so the
    # script is passed as a file.
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as stream:
        stream.write(script)
        stream.flush()
        try:
            result = subprocess.run(["tclsh", stream.name], capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"budgets: {path} in mode {mode}: {error}")
    if result.returncode != 0:
        first = (result.stderr.strip().splitlines() or ["no message"])[0]
        sys.exit(f"budgets: {path} in mode {mode} stopped: {first}")
    records = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] != "@" or len(fields) != 7:
            sys.exit(f"budgets: unexpected output from {path}: {line}")
        records.append(fields[1:])
    return records


# One row per constraint and object list, with its min and max values, and
# the modes that give exactly those values joined into one row.
def rows_of(level, path, modes):
    by_mode = {}
    order = []
    for mode in modes:
        for kind, side, value, clock, reference, objects in read_budgets(path, mode):
            key = (kind, clock, reference, objects)
            if key not in order:
                order.append(key)
            entry = by_mode.setdefault((mode, key), {"min": "", "max": ""})
            for name in (("min", "max") if side == "both" else (side,)):
                entry[name] = f"{float(value):.3f}"
    rows = []
    for key in order:
        merged = {}
        for mode in modes:
            entry = by_mode.get((mode, key))
            if entry:
                merged.setdefault((entry["min"], entry["max"]), []).append(mode)
        for (low, high), names in merged.items():
            kind, clock, reference, objects = key
            if clock and reference != "(mean)":
                clock = f"{clock} {reference}"
            rows.append([level, ",".join(names), kind, clock or "-", low or "-", high or "-", objects])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True)
    parser.add_argument("--name", required=True, help="file name of the table, for its title line")
    parser.add_argument("--modes", nargs="+", default=["flow", "func", "scan"])
    options = parser.parse_args()

    if not os.path.isfile(options.engine):
        sys.exit(f"budgets: no {options.engine}")
    rows = rows_of("trg_engine", options.engine, options.modes)
    if not rows:
        sys.exit("budgets: no port delay or path delay in the constraints")

    header = ["level", "modes", "constraint", "clock", "min_ns", "max_ns", "objects"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header) - 1)]
    print(f"# {options.name}: port budgets of trg_engine at both levels")
    print(f"# Generated by scripts/budgets.py (modes {' '.join(options.modes)}); do not edit.")
    print(f"#   trg_engine  {options.engine}")
    print("#   trg_top     the engine's slow view with these budgets in its arcs (scripts/budget_view.py),")
    print("#               read by the top's layout; sign-off and flat timing read the plain views")
    print("# Port delays count from the mean clock arrival at the level's registers")
    print("# unless the clock column names another reference. Mode flow is the layout's.")
    for row in [header] + rows:
        cells = [row[i].ljust(widths[i]) if i < 4 else row[i].rjust(widths[i]) for i in range(len(widths))]
        print("  ".join(cells + [row[-1]]).rstrip())


if __name__ == "__main__":
    main()
