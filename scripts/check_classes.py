#!/usr/bin/env python3
# ============================================================================
# check_classes.py: placed setup slack of every path class against a bar
# ============================================================================

import argparse
import re
import sys


def read_table(path):
    rows = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("# setup slack by class"):
        sys.exit(f"check_classes: {path} is no table of flow/classes.tcl")
    for line in lines[1:]:
        if line.startswith("class "):
            continue
        match = re.match(r"^(\S+)\s+(-?\d+\.\d+)\s+(\d+)\s+(.*)$", line)
        if not match:
            sys.exit(f"check_classes: {path}: line not understood: {line}")
        rows.append((match.group(1), float(match.group(2)), int(match.group(3)), match.group(4)))
    if not rows:
        sys.exit(f"check_classes: {path} holds no class")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--target", type=float, required=True, help="least setup slack in ns")
    args = parser.parse_args()

    failed = 0
    for path in args.tables:
        for name, slack, below, path_text in read_table(path):
            ok = slack >= args.target
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'}  {path}: {name} {slack:+.3f} ns against {args.target:+.3f}"
                  + ("" if ok else f", worst {path_text}"))
    print(f"CLASSES {'FAIL' if failed else 'PASS'}: {failed} classes below {args.target:+.3f} ns")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
