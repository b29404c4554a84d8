#!/usr/bin/env python3
# ============================================================================
# clock_sinks.py: clk sink arrivals by branch on two extractions
# ============================================================================
"""Prints the clk sinks of the flat design by clock gate or engine, with
their arrivals on two extractions (sinks.txt of flow/trg_top_g125/clock_sinks.tcl)."""

import argparse
import statistics
import sys


def read_sinks(path):
    sinks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) not in (4, 5):
                sys.exit(f"clock_sinks: {path}:{number} not understood: {line.rstrip()}")
            try:
                arrival = float(fields[1])
            except ValueError:
                sys.exit(f"clock_sinks: {path}:{number} has no arrival: {line.rstrip()}")
            name = fields[0]
            gates = fields[3].split(",") if len(fields) == 5 else []
            if name.startswith("u_engine"):
                group = name.split("/")[0] + " registers"
            elif name.endswith("/clk0"):
                group = "SRAM clk0 pins"
            else:
                group = "top, " + (gates[0].split(".")[0] if gates else "no gate")
            sinks[name] = (group, arrival)
    if not sinks:
        sys.exit(f"clock_sinks: {path} holds no sink")
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="sinks.txt of the first extraction")
    parser.add_argument("second", help="sinks.txt of the second extraction")
    parser.add_argument("--names", nargs=2, default=["router", "sign-off"])
    arguments = parser.parse_args()

    first = read_sinks(arguments.first)
    second = read_sinks(arguments.second)
    if first.keys() != second.keys():
        sys.exit("clock_sinks: the two files hold different sinks")

    groups = {}
    for name, (group, arrival) in first.items():
        groups.setdefault(group, []).append((arrival, second[name][1]))

    left, right = arguments.names
    print(f"{'Branch':<28} {'sinks':>6}  {left + ' min':>11} {'mean':>6} {'max':>6}  "
          f"{right + ' min':>13} {'mean':>6} {'max':>6}  {'gap mean':>8} {'max':>6}")
    for group in sorted(groups):
        pairs = groups[group]
        a = [pair[0] for pair in pairs]
        b = [pair[1] for pair in pairs]
        gap = [pair[1] - pair[0] for pair in pairs]
        print(f"{group:<28} {len(pairs):>6}  {min(a):>11.3f} {statistics.mean(a):>6.3f} {max(a):>6.3f}  "
              f"{min(b):>13.3f} {statistics.mean(b):>6.3f} {max(b):>6.3f}  "
              f"{statistics.mean(gap):>8.3f} {max(gap):>6.3f}")
    for label, sinks in ((left, first), (right, second)):
        arrivals = [arrival for _, arrival in sinks.values()]
        print(f"{label}: {len(arrivals)} sinks, {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
              f"skew {max(arrivals) - min(arrivals):.3f} ns")


if __name__ == "__main__":
    main()
