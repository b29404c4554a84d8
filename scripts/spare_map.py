#!/usr/bin/env python3
# ============================================================================
# spare_map.py: spare-cell map of a level with the used spares marked
# ============================================================================

import argparse
import sys


def read_rows(path):
    with open(path) as stream:
        return [line.rstrip("\n") for line in stream]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares", help="the level's spare list (spares.txt of its base)")
    parser.add_argument("used", help="list of used spares: instance, function, pins")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        used = {}
        for line in read_rows(args.used):
            words = line.split("#", 1)[0].split()
            if words:
                if len(words) < 2:
                    raise ValueError(f"{args.used}: no function for {words[0]}")
                used[words[0]] = words[1]
        if not used:
            raise ValueError(f"{args.used}: no used spare")
        rows = read_rows(args.spares)
        header = [row for row in rows if row.startswith("#")]
        body = [row for row in rows if row.strip() and not row.startswith("#")]
        names = {row.split()[0] for row in body}
        unknown = sorted(set(used) - names)
        if unknown:
            raise ValueError(f"used spares not in {args.spares}: {', '.join(unknown[:5])}")
    except (OSError, ValueError) as error:
        sys.exit(f"spare_map: {error}")

    width = max(len(row) for row in body)
    with open(args.output, "w") as stream:
        for row in header:
            stream.write(f"{row:<{width}}  used as\n")
        for row in body:
            stream.write(f"{row:<{width}}  {used.get(row.split()[0], '-')}\n")
    print(f"spare_map: {len(used)} of {len(body)} spares marked as used")


if __name__ == "__main__":
    main()
