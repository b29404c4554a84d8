#!/usr/bin/env python3
# ============================================================================
# mark_groups.py: frames round the spare groups of a layout picture
# ============================================================================

import argparse
import subprocess
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import defread  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("spares")
    parser.add_argument("def_path")
    parser.add_argument("output")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--margin-um", type=float, default=12.0)
    args = parser.parse_args()

    die = defread.read_def(args.def_path)["die"]
    groups = {}
    with open(args.spares) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            name, _cell, group, x, y, _orient = line.split()
            box = groups.setdefault(group, [float(x), float(y), float(x), float(y)])
            box[0], box[1] = min(box[0], float(x)), min(box[1], float(y))
            box[2], box[3] = max(box[2], float(x) + 12.0), max(box[3], float(y) + 5.44)
    if not groups:
        sys.exit(f"mark_groups: no spare in {args.spares}")

    # The picture shows the die with north up, so y is turned over.
    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    draws = []
    for x0, y0, x1, y1 in groups.values():
        m = args.margin_um
        left, right = (x0 - m - die[0]) * scale, (x1 + m - die[0]) * scale
        top, bottom = (die[3] - y1 - m) * scale, (die[3] - y0 + m) * scale
        draws.append(f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")
    command = ["convert", args.image, "-resize", f"{args.width}x{height}!", "-fill", "none",
               "-stroke", "cyan", "-strokewidth", "2"]
    for draw in draws:
        command += ["-draw", draw]
    command += ["-colors", "64", args.output]
    subprocess.run(command, check=True)
    print(f"mark_groups: {len(groups)} groups framed in {args.output}")


if __name__ == "__main__":
    main()
