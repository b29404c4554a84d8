#!/usr/bin/env python3
# ============================================================================
# eco_design.py: design description of an ECO level
# ============================================================================
# Writes the design description of an ECO level from the project's
# design.json: the RTL, bench and include paths point into the patched copy
# of the sources under build/, and the bench's files and runs are those of
# the patched tb/bench.json. A speed grade gives its clock periods and the
# bench's period argument (--clock, --plusarg). The output is a generated
# file under build/ and is not committed.

import argparse
import json
import sys


def moved(path, source):
    for folder in ("rtl", "tb"):
        if path == folder or path.startswith(folder + "/"):
            return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("source", help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("output")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="another period (and target) for a clock port, as for a speed grade")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="added to every run of the bench, such as +period_ns=8.0")
    parser.add_argument("--flow", nargs=2, metavar=("CONFIG", "SDC"),
                        help="the level's own make include and constraints")
    args = parser.parse_args()

    try:
        with open(args.design) as stream:
            design = json.load(stream)
        design["files"] = [moved(path, args.source) for path in design["files"]]
        design["inc"] = [moved(path, args.source) for path in design["inc"]]
        with open(f"{args.source}/tb/bench.json") as stream:
            bench = json.load(stream)
        bench.pop("gate_bench", None)
        own = design.get("bench", {})
        design["bench"] = bench
        files = bench["files"]
        if "instance" in own:
            # A partition's bench is the top's bench around one instance. Its
            # files leave out the partition's RTL, which the design names.
            bench["instance"] = own["instance"]
            files = own["files"] + [path for path in files
                                    if path not in own["files"] and moved(path, args.source) not in design["files"]]
        bench["files"] = [moved(path, args.source) for path in files]
        bench["inc"] = [moved(path, args.source) for path in bench["inc"]]
        if design.get("model"):
            design["model"] = moved(design["model"], args.source)
        for item in args.clock:
            port, _, value = item.partition("=")
            clocks = [clock for clock in design["clocks"] if clock["port"] == port]
            if len(clocks) != 1:
                raise KeyError(f"no clock port {port}")
            clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(value)
        if args.flow:
            design["flow"] = {"config": args.flow[0], "sdc": [args.flow[1]]}
        if args.plusarg:
            extra = " ".join(args.plusarg)
            bench["plusargs"] = [f"{runs} {extra}" for runs in bench["plusargs"]]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"eco_design: {args.design}: {error}")

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
