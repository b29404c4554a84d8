#!/usr/bin/env python3
# ============================================================================
# ir_sum.py: IR drop of both levels per rail, and their sum
# ============================================================================
# Reads the drop of each rail from the report.json of the sign-off command's
# IR check: one run of the top, and one run of the engine at each position.
# The engine's worst position is added to the top, rail by rail.

import argparse
import json
import re
import sys

RAILS = ("VPWR", "VGND")
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")


class ReadError(Exception):
    pass


def rail_drops(folder):
    path = f"{folder}/report.json"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ReadError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or "items" not in check:
        raise ReadError(f"{path}: no IR check in the run")
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ReadError(f"{path}: {name} not understood: {item.get('text')!r}")
        drops[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), item.get("status"))
    for rail in RAILS:
        if rail not in drops:
            raise ReadError(f"{path}: no drop on {rail}")
    return report.get("verdict"), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off output folder of the top")
    parser.add_argument("--engine", action="append", required=True, metavar="POSITION=FOLDER",
                        help="sign-off output folder of the engine's IR run at one position")
    parser.add_argument("--total-pct", type=float, required=True)
    args = parser.parse_args()

    faults = []
    try:
        top_verdict, top = rail_drops(args.top)
        engines = {}
        for entry in args.engine:
            position, _, folder = entry.partition("=")
            if not folder:
                raise ReadError(f"--engine {entry}: no folder")
            engines[position] = rail_drops(folder)[1]
    except ReadError as error:
        print(f"ir_sum: {error}")
        print("IR SUM FAIL")
        sys.exit(2)

    print(f"Static IR drop in per cent of the supply, top {args.top}, engine {len(engines)} positions")
    print()
    print(f"{'Rail':<6} {'top':>8} {'limit':>6}  {'engine, worst':>14} {'at':<10} {'limit':>6}  {'sum':>8} {'limit':>6}  Result")
    for rail in RAILS:
        top_drop, top_limit, top_status = top[rail]
        position = max(engines, key=lambda name: engines[name][rail][0])
        engine_drop, engine_limit, engine_status = engines[position][rail]
        total = top_drop + engine_drop
        passed = top_drop <= top_limit and engine_drop <= engine_limit and total <= args.total_pct
        print(f"{rail:<6} {top_drop:8.4f} {top_limit:6g}  {engine_drop:14.4f} {position:<10} {engine_limit:6g}  "
              f"{total:8.4f} {args.total_pct:6g}  {'pass' if passed else 'FAIL'}")
        if not passed:
            faults.append(f"{rail}: top {top_drop:.4f}%, engine {engine_drop:.4f}% at {position}, sum {total:.4f}%")
    print()
    print(f"{'Position':<10} " + " ".join(f"{rail:>8}" for rail in RAILS))
    for position, drops in sorted(engines.items()):
        print(f"{position:<10} " + " ".join(f"{drops[rail][0]:8.4f}" for rail in RAILS))
    print()
    for fault in faults:
        print(f"FAIL  {fault}")
    print("IR SUM FAIL" if faults else "IR SUM PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
