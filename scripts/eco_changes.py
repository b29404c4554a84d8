#!/usr/bin/env python3
# ============================================================================
# eco_changes.py: cells and nets an ECO changed, from two DEFs
# ============================================================================
# Compares the start layout of an ECO with its result. Prints every cell
# added, removed, moved or resized and every net rerouted, each net with its
# cause: new, pins (its connections changed) or neighbour (same connections,
# other wires). The run fails where a rerouted wire crosses a hardened
# partition, since the ECO routes round the partitions on met1 to met4.
# A net whose wires are the same pieces written in another order is listed
# as reordered and not counted as rerouted.

import argparse
import re
import sys

FILL = re.compile(r"^sky130_fd_sc_hd__fill_\d+$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class ReadError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ReadError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def entries(body):
    for entry in re.split(r";\s*\n", body):
        entry = " ".join(entry.split())
        if entry.startswith("- "):
            yield entry


def read_def(path):
    try:
        with open(path, errors="replace") as stream:
            text = stream.read()
    except OSError as error:
        raise ReadError(str(error))

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")

    count, body = section(text, "COMPONENTS", path)
    components = {}
    for entry in entries(body):
        words = entry.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[words[1]] = (words[2], placed.groups()[1:] if placed else None)
    if len(components) != count:
        raise ReadError(f"{path}: COMPONENTS declares {count} but {len(components)} were read")

    count, body = section(text, "NETS", path)
    nets = {}
    for entry in entries(body):
        head, _, rest = entry.partition(" + ")
        name = head.split()[1]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        routing = re.search(r"\+ (ROUTED|FIXED|NOSHIELD) (.*)$", "+ " + rest)
        nets[name] = (pins, routing.group(2) if routing else "")
    if len(nets) != count:
        raise ReadError(f"{path}: NETS declares {count} but {len(nets)} were read")
    return int(units.group(1)), components, nets


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def segments(routing):
    """Straight wire pieces of a net as pairs of points, '*' taken from the last."""
    pieces = []
    for part in re.split(r"\bNEW\b", routing):
        points = []
        x = y = None
        for px, py in POINT.findall(part):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for first, second in zip(points, points[1:]):
            pieces.append((first, second))
    return pieces


def pieces(routing):
    """Wire pieces of a net, each as written between NEW keywords, in no order."""
    return frozenset(" ".join(part.split()) for part in re.split(r"\bNEW\b", routing))


def crosses(piece, box):
    (x1, y1), (x2, y2) = piece
    xmin, ymin, xmax, ymax = box
    return max(x1, x2) > xmin and min(x1, x2) < xmax and max(y1, y2) > ymin and min(y1, y2) < ymax


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("result", help="DEF of the ECO's layout")
    parser.add_argument("--partition", action="append", default=[], help="master name of a hardened partition")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the partitions' sizes")
    parser.add_argument("--inset", type=float, default=5.0, help="um inside a partition's edge that its pins reach")
    args = parser.parse_args()

    try:
        units, start_cells, start_nets = read_def(args.start)
        result_units, cells, nets = read_def(args.result)
        sizes = read_sizes(args.lef)
    except (OSError, ReadError) as error:
        sys.exit(f"eco_changes: {error}")
    if units != result_units:
        sys.exit("eco_changes: the two DEFs have different units")

    added = sorted(name for name in cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in cells)
    moved = sorted(name for name in cells if name in start_cells and cells[name][1] != start_cells[name][1])
    resized = sorted(name for name in cells if name in start_cells and cells[name][0] != start_cells[name][0])
    fill_removed = [name for name in removed if FILL.match(start_cells[name][0])]
    cells_removed = [name for name in removed if not FILL.match(start_cells[name][0])]

    rerouted = []
    reordered = []
    for name, (pins, routing) in sorted(nets.items()):
        if name not in start_nets:
            rerouted.append((name, "new"))
        elif pins != start_nets[name][0]:
            rerouted.append((name, "pins"))
        elif routing != start_nets[name][1]:
            if pieces(routing) == pieces(start_nets[name][1]):
                reordered.append(name)
            else:
                rerouted.append((name, "neighbour"))

    # Partitions, shrunk by the reach of their pins
    boxes = []
    inset = int(args.inset * units)
    for name, (master, place) in cells.items():
        if master not in args.partition:
            continue
        if master not in sizes or place is None:
            sys.exit(f"eco_changes: no size or place for partition {name} ({master})")
        x, y, orient = int(place[0]), int(place[1]), place[2]
        width, height = (int(v * units) for v in sizes[master])
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        boxes.append((name, (x + inset, y + inset, x + width - inset, y + height - inset)))
    if args.partition and not boxes:
        sys.exit(f"eco_changes: no instance of {', '.join(args.partition)}")

    over = []
    for name, cause in rerouted:
        for piece in segments(nets[name][1]):
            for partition, box in boxes:
                if crosses(piece, box):
                    over.append((name, partition))
                    break

    for name in added:
        print(f"added: {name} {cells[name][0]}")
    for name in fill_removed:
        print(f"fill removed: {name} {start_cells[name][0]}")
    for name in cells_removed:
        print(f"removed: {name} {start_cells[name][0]}")
    for name in moved:
        print(f"moved: {name}")
    for name in resized:
        print(f"resized: {name} {start_cells[name][0]} -> {cells[name][0]}")
    for name, cause in rerouted:
        print(f"rerouted: {name} ({cause})")
    for name in reordered:
        print(f"reordered: {name}")
    for name, partition in sorted(set(over)):
        print(f"over a partition: {name} crosses {partition}")

    causes = {cause: sum(1 for _, c in rerouted if c == cause) for cause in ("new", "pins", "neighbour")}
    print(f"cells added {len(added)}, fill removed {len(fill_removed)}, cells removed {len(cells_removed)}, "
          f"moved {len(moved)}, resized {len(resized)}; nets rerouted {len(rerouted)} "
          f"(new {causes['new']}, pins {causes['pins']}, neighbour {causes['neighbour']}), "
          f"reordered {len(reordered)}; "
          f"nets over a partition {len(set(name for name, _ in over))}")
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
