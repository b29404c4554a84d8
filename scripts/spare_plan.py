#!/usr/bin/env python3
# ============================================================================
# spare_plan.py: planned centres of the second base's spare groups
# ============================================================================
# Reads a placed DEF of the level's release 1.0 layout and writes the centre
# of each spare group, for the insertion stage (flow/spares/insert.tcl):
#
#   1. count: share x placed cells / cells per group, rounded up;
#   2. centres: weighted k-means over the logic cells, so that groups are
#      denser where logic is dense, each centre moved to the nearest point
#      outside the keep-outs (pin keep-out along the die edge, macro
#      clearance, channels between macros);
#   3. coverage: while a logic cell outside the channels and halos lies
#      farther than --radius from every centre, a group is added at the
#      allowed point nearest to it;
#   4. register file: groups are added near the register file's cells until
#      --regfile-groups centres lie within --regfile-radius of their centre.
#
# The plan radius lies below the spare check's 200 um, since the second
# base's own placement moves the logic a little. The output is committed as
# flow/LEVEL/spare_groups.txt and says that it is generated.

import argparse
import math
import random
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import defread  # noqa: E402


def boxes_of(design, macros, args):
    """Keep-out boxes (x0, y0, x1, y1) in um and the channel and halo boxes."""
    die = design["die"]
    e = args.edge_keepout
    keepouts = [(die[0], die[1], die[2], die[1] + e), (die[0], die[3] - e, die[2], die[3]),
                (die[0], die[1], die[0] + e, die[3]), (die[2] - e, die[1], die[2], die[3])]
    excluded = []  # halos and channels, left out of coverage
    c = args.macro_clearance
    for m in macros:
        keepouts.append((m[0] - c, m[1] - c, m[2] + c, m[3] + c))
        h = args.halo
        excluded.append((m[0] - h, m[1] - h, m[2] + h, m[3] + h))
    for a in macros:
        for b in macros:
            if a is b:
                continue
            x0, x1 = max(a[0], b[0]), min(a[2], b[2])
            gap = b[1] - a[3]
            if x1 > x0 and 0 < gap <= args.channel_max:
                keepouts.append((x0, a[3], x1, b[1]))
                excluded.append((x0, a[3], x1, b[1]))
            y0, y1 = max(a[1], b[1]), min(a[3], b[3])
            gap = b[0] - a[2]
            if y1 > y0 and 0 < gap <= args.channel_max:
                keepouts.append((a[2], y0, b[0], y1))
                excluded.append((a[2], y0, b[0], y1))
            # Where two channels cross between four macros
            gap_x, gap_y = b[0] - a[2], b[1] - a[3]
            if 0 < gap_x <= args.channel_max and 0 < gap_y <= args.channel_max:
                keepouts.append((a[2], a[3], b[0], b[1]))
                excluded.append((a[2], a[3], b[0], b[1]))
    return keepouts, excluded


def inside(point, box, grow_x=0.0, grow_y=0.0):
    return box[0] - grow_x <= point[0] <= box[2] + grow_x and box[1] - grow_y <= point[1] <= box[3] + grow_y


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0] if __doc__ else None)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--share", type=float, default=0.02)
    parser.add_argument("--cells-per-group", type=int, default=25)
    parser.add_argument("--radius", type=float, default=170.0)
    parser.add_argument("--edge-keepout", type=float, default=15.0)
    parser.add_argument("--macro-clearance", type=float, default=15.0)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--channel-max", type=float, default=70.0)
    parser.add_argument("--regfile", default="")
    parser.add_argument("--regfile-groups", type=int, default=4)
    parser.add_argument("--regfile-radius", type=float, default=170.0)
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", default="the placed release 1.0 layout", help="the layout read, for the header")
    parser.add_argument("--target", default="spare-plan", help="the make target that writes the plan, for the header")
    args = parser.parse_args()

    lef = defread.read_lef_macros(args.lef)
    design = defread.read_def(args.def_path)
    logic, macros = [], []
    placed = 0
    for comp in design["components"]:
        if comp["status"] is None:
            continue
        view = lef.get(comp["master"])
        if view is None:
            sys.exit(f"spare_plan: no LEF view of {comp['master']}")
        kind = view["class"] or ""
        box = (comp["x"], comp["y"], comp["x"] + view["width"], comp["y"] + view["height"])
        if kind.startswith("BLOCK"):
            macros.append(box)
            continue
        if comp["name"].startswith("spare_"):
            continue  # a plan's own spares, where the layout read has them
        if kind.startswith("CORE") and kind != "CORE SPACER":
            placed += 1  # fill left out
        if kind != "CORE":
            continue  # taps, fill, diodes
        logic.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, comp["name"]))
    if not logic:
        sys.exit("spare_plan: no logic cell in the DEF")

    keepouts, excluded = boxes_of(design, macros, args)
    core = defread.core_box(design)

    # Allowed centres on a 5 um grid, with room for a group of about 60 x 6 um
    allowed = []
    x = core[0] + 30.0
    while x < core[2] - 30.0:
        y = core[1] + 6.0
        while y < core[3] - 6.0:
            if not any(inside((x, y), box, 30.0, 6.0) for box in keepouts):
                allowed.append((x, y))
            y += 5.0
        x += 5.0

    def nearest_allowed(point):
        return min(allowed, key=lambda a: (a[0] - point[0]) ** 2 + (a[1] - point[1]) ** 2)

    covered = [c for c in logic if not any(inside(c, box) for box in excluded)]

    # 1, 2: count and weighted k-means (every cell weighs one)
    count = max(1, math.ceil(args.share * placed / args.cells_per_group))
    rng = random.Random(1)
    points = [(c[0], c[1]) for c in logic]
    centres = [points[rng.randrange(len(points))]]
    while len(centres) < count:
        weights = [min((p[0] - q[0]) ** 2 + (p[1] - q[1]) ** 2 for q in centres) for p in points]
        total = sum(weights)
        pick = rng.random() * total
        for p, w in zip(points, weights):
            pick -= w
            if pick <= 0:
                centres.append(p)
                break
    for _ in range(40):
        sums = [[0.0, 0.0, 0] for _ in centres]
        for p in points:
            k = min(range(len(centres)), key=lambda i: (p[0] - centres[i][0]) ** 2 + (p[1] - centres[i][1]) ** 2)
            sums[k][0] += p[0]
            sums[k][1] += p[1]
            sums[k][2] += 1
        centres = [(s[0] / s[2], s[1] / s[2]) if s[2] else c for s, c in zip(sums, centres)]
    centres = [nearest_allowed(c) for c in centres]
    planned = len(centres)

    # 3: coverage
    def distance(p, q):
        return math.hypot(p[0] - q[0], p[1] - q[1])

    added_coverage = 0
    gaps = [min(distance(c, q) for q in centres) for c in covered]
    while True:
        index = max(range(len(covered)), key=lambda i: gaps[i])
        if gaps[index] <= args.radius:
            break
        centre = nearest_allowed(covered[index])
        if distance(centre, covered[index]) > args.radius:
            sys.exit(f"spare_plan: {covered[index][2]} at ({covered[index][0]:.1f}, {covered[index][1]:.1f}) um "
                     f"lies {distance(centre, covered[index]):.1f} um from the nearest allowed centre")
        centres.append(centre)
        gaps = [min(g, distance(c, centre)) for g, c in zip(gaps, covered)]
        added_coverage += 1

    # 4: register file
    added_regfile = 0
    regfile = None
    if args.regfile:
        cells = [c for c in logic if c[2].startswith(args.regfile)]
        if not cells:
            sys.exit(f"spare_plan: no cell named {args.regfile}*")
        regfile = (sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells))
        while sum(distance(regfile, q) <= args.regfile_radius for q in centres) < args.regfile_groups:
            # the allowed point nearest the register file that lies at least
            # 60 um from every centre
            options = [a for a in allowed if distance(a, regfile) <= args.regfile_radius
                       and min(distance(a, q) for q in centres) >= 60.0]
            if not options:
                sys.exit("spare_plan: no room for another group near the register file")
            centres.append(min(options, key=lambda a: distance(a, regfile)))
            added_regfile += 1

    centres.sort(key=lambda c: (round(c[1], 3), c[0]))
    worst = max(min(distance(c, q) for q in centres) for c in covered)
    with open(args.output, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write(f"# spare_groups.txt: planned centres of the spare groups of {args.level}\n")
        out.write("# " + "=" * 76 + "\n")
        out.write(f"# Generated by scripts/spare_plan.py (make {args.target}); do not edit.\n")
        out.write(f"# From {args.source}, {placed} placed cells, {len(logic)} logic cells.\n")
        out.write(f"# Groups: {planned} for {args.share:.0%} of the placed cells, {added_coverage} added for\n")
        out.write(f"# coverage within {args.radius:.0f} um, {added_regfile} added near the register file.\n")
        out.write(f"# Farthest covered logic cell from a centre: {worst:.1f} um.\n")
        if regfile:
            out.write(f"# Register file ({args.regfile}*) centre: ({regfile[0]:.1f}, {regfile[1]:.1f}) um.\n")
        out.write("#\n# group  x (um)    y (um)\n")
        for index, (x, y) in enumerate(centres):
            out.write(f"{index:<7d} {x:9.2f} {y:9.2f}\n")
    print(f"spare_plan: {args.level}: {len(centres)} groups ({planned} by share, {added_coverage} for coverage, "
          f"{added_regfile} near the register file), farthest cell {worst:.1f} um")


if __name__ == "__main__":
    main()
