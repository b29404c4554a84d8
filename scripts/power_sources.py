#!/usr/bin/env python3
# ============================================================================
# power_sources.py: IR-drop feed points from the supply straps
# ============================================================================

import argparse
import os
import re
import sys


class ReadError(Exception):
    pass


ORIENTS = ("N", "S", "FN", "FS")
DEF_ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SKIPPED_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "VOLTAGE": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "FIXEDBUMP": 0}


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.die = None
        self.vias = {}
        self.components = []
        self.wires = {}
        self.via_uses = {}


def section_statements(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        return None
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    statements = [s for s in statements if s]
    if len(statements) != int(match.group(1)):
        raise ReadError(f"{path}: {name} declares {match.group(1)} entries, {len(statements)} were read")
    return statements


def tokens_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def read_point(words, index, previous, where):
    if words[index] != "(":
        raise ReadError(f"{where}: expected '(' at '{' '.join(words[index:index + 4])}'")
    end = next((at for at in range(index + 1, min(index + 6, len(words))) if words[at] == ")"), -1)
    if end - index not in (3, 4):
        raise ReadError(f"{where}: unreadable point at '{' '.join(words[index:index + 5])}'")
    values = []
    for axis, word in enumerate(words[index + 1:index + 3]):
        if word == "*":
            if previous is None:
                raise ReadError(f"{where}: '*' with no point before it")
            values.append(previous[axis])
        elif re.fullmatch(r"-?\d+", word):
            values.append(int(word))
        else:
            raise ReadError(f"{where}: '{word}' is not a coordinate")
    extension = None
    if end - index == 4:
        if not re.fullmatch(r"-?\d+", words[index + 3]):
            raise ReadError(f"{where}: '{words[index + 3]}' is not an extension")
        extension = int(words[index + 3])
    return (values[0], values[1]), extension, end + 1


def read_vias(layout, statements):
    for statement in statements or []:
        words = tokens_of(statement)
        if words[0] != "-":
            raise ReadError(f"{layout.path}: VIAS entry '{statement[:60]}' does not start with '-'")
        name = words[1]
        layers = set()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers = {words[at + 1], words[at + 3]}
        else:
            for at, word in enumerate(words):
                if word in ("RECT", "POLYGON") and at + 1 < len(words):
                    layers.add(words[at + 1])
        if not layers:
            raise ReadError(f"{layout.path}: via {name} names no layers")
        layout.vias[name] = layers


def read_components(layout, statements, master):
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"{layout.path}: COMPONENTS entry '{statement[:60]}' is unreadable")
        if words[2] != master:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            raise ReadError(f"{layout.path}: {words[1]} ({master}) is not placed")
        if place.group(4) not in DEF_ORIENTS:
            raise ReadError(f"{layout.path}: {words[1]} has orientation '{place.group(4)}'")
        layout.components.append({"name": words[1].replace("\\", ""), "x": int(place.group(2)),
                                  "y": int(place.group(3)), "orient": place.group(4)})


def add_segment(layout, net, layer, width, start, end, extensions, where):
    if start[0] != end[0] and start[1] != end[1]:
        raise ReadError(f"{where}: diagonal wire {start} to {end} on {layer}")
    # Special wires end flush with their points unless a point states its
    # own extension, so the half width applies across the wire only.
    half = width / 2
    begin_ext = extensions[0] or 0
    end_ext = extensions[1] or 0
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        low, high = (x0, begin_ext), (x1, end_ext)
        if x0 > x1:
            low, high = high, low
        box = (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)
        direction = "horizontal"
    else:
        low, high = (y0, begin_ext), (y1, end_ext)
        if y0 > y1:
            low, high = high, low
        box = (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])
        direction = "vertical"
    layout.wires.setdefault((net, layer), []).append({"box": box, "direction": direction, "width": width})


def read_wiring(layout, net, words, index, where):
    while True:
        if index + 1 >= len(words):
            raise ReadError(f"{where}: wiring ends after '{' '.join(words[-3:])}'")
        layer, width = words[index], words[index + 1]
        if not re.fullmatch(r"\d+", width):
            raise ReadError(f"{where}: '{width}' is not a wire width on {layer}")
        width = int(width)
        index += 2

        # wire options
        while index < len(words) and words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] == "STYLE":
                raise ReadError(f"{where}: wire style {words[index + 2]} is not read")
            index += 3

        # points and vias
        previous = None
        previous_extension = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            if words[index] == "(":
                point, extension, index = read_point(words, index, previous, where)
                if previous is not None and width > 0 and point != previous:
                    add_segment(layout, net, layer, width, previous, point, (previous_extension, extension), where)
                previous, previous_extension = point, extension
            elif words[index] == "MASK":
                index += 2
            elif words[index] in ("RECT", "VIRTUAL"):
                raise ReadError(f"{where}: '{words[index]}' in a wire path is not read")
            else:
                name = words[index]
                if previous is None:
                    raise ReadError(f"{where}: via {name} with no point before it")
                index += 1
                if index < len(words) and words[index] in DEF_ORIENTS:
                    index += 1
                if index < len(words) and words[index] == "DO":
                    raise ReadError(f"{where}: via array of {name} is not read")
                layout.via_uses.setdefault(net, []).append({"name": name, "at": previous})
        if previous is None:
            raise ReadError(f"{where}: wire on {layer} has no point")
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def read_special_net(layout, statement):
    words = tokens_of(statement)
    if words[0] != "-" or len(words) < 2:
        raise ReadError(f"{layout.path}: SPECIALNETS entry '{statement[:60]}' is unreadable")
    net = words[1]
    where = f"{layout.path}: special net {net}"
    index = 2
    while index < len(words) and words[index] == "(":
        end = next((at for at in range(index + 1, min(index + 6, len(words))) if words[at] == ")"), None)
        if end is None:
            raise ReadError(f"{where}: connection '{' '.join(words[index:index + 4])}' not closed")
        index = end + 1
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise ReadError(f"{where}: unexpected '{' '.join(words[index:index + 4])}'")
        keyword = words[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER"):
            index = read_wiring(layout, net, words, index, where)
        elif keyword == "SHIELD":
            index = read_wiring(layout, net, words, index + 1, where)
        elif keyword == "RECT":
            layer = words[index]
            first, _, index = read_point(words, index + 1, None, where)
            second, _, index = read_point(words, index, None, where)
            box = (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
            layout.wires.setdefault((net, layer), []).append({"box": box, "direction": None, "width": None})
        elif keyword in SKIPPED_OPTIONS:
            index += SKIPPED_OPTIONS[keyword]
        else:
            raise ReadError(f"{where}: '+ {keyword}' is not read")


def read_layout(path, master=None):
    try:
        with open(path, errors="strict") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: {error}")
    text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
    layout = Layout(path)

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    layout.scale = int(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise ReadError(f"{path}: no rectangular DIEAREA")
    layout.die = tuple(int(value) for value in die.groups())

    read_vias(layout, section_statements(text, "VIAS", path))
    if master:
        components = section_statements(text, "COMPONENTS", path)
        if components is None:
            raise ReadError(f"{path}: no COMPONENTS section")
        read_components(layout, components, master)

    nets = section_statements(text, "SPECIALNETS", path)
    if nets is None:
        raise ReadError(f"{path}: no SPECIALNETS section")
    for statement in nets:
        read_special_net(layout, statement)
    return layout


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def to_top(point, place, size):
    x, y = point
    width, height = size
    local = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}[place["orient"]]
    return (place["x"] + local[0], place["y"] + local[1])


def from_top(point, place, size):
    # All four orientations are their own inverse about the cell's centre.
    return to_top((point[0] - place["x"], point[1] - place["y"]), {"x": 0, "y": 0, "orient": place["orient"]}, size)


def box_to_top(box, place, size):
    corners = [to_top((box[0], box[1]), place, size), to_top((box[2], box[3]), place, size)]
    return (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners))


def um(value, scale):
    return round(value / scale, 4)


# ----------------------------------------------------------------------------
# Checks on the result
# ----------------------------------------------------------------------------

def check_points(layout, layer, points, what):
    if not points:
        raise ReadError(f"{what}: no feed point on any net")
    for net, net_points in points.items():
        if not net_points:
            raise ReadError(f"{what}: no feed point on {net}")
        wires = layout.wires.get((net, layer), [])
        others = [(other, wire) for other in points if other != net for wire in layout.wires.get((other, layer), [])]
        for point in net_points:
            where = f"{what}: {net} point ({um(point[0], layout.scale)}, {um(point[1], layout.scale)})"
            if not inside(point, layout.die):
                raise ReadError(f"{where} lies outside the die")
            if not any(inside(point, wire["box"]) for wire in wires):
                raise ReadError(f"{where} is on no {layer} wire of {net} in {layout.path}")
            shorted = sorted({other for other, wire in others if inside(point, wire["box"])})
            if shorted:
                raise ReadError(f"{where} is on a {layer} wire of {', '.join(shorted)} too")


def write_sources(path, layer, points, scale, comments):
    lines = [f"# {line}" for line in comments] + ["", "[power]"]
    for net in sorted(points):
        lines.append(f"sources.{net} = [")
        for x, y in sorted(points[net], key=lambda p: (p[1], p[0])):
            lines.append(f'    ["{layer}", {um(x, scale):.3f}, {um(y, scale):.3f}],')
        lines.append("]")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".part", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


# ----------------------------------------------------------------------------
# Top level: strap ends at the die edge
# ----------------------------------------------------------------------------

def top_sources(arguments):
    layout = read_layout(arguments.def_file)
    reach = arguments.edge_um * layout.scale
    x0, y0, x1, y1 = layout.die
    points = {}
    for net in arguments.nets:
        straps = [wire for wire in layout.wires.get((net, arguments.layer), []) if wire["direction"]]
        if not straps:
            raise ReadError(f"{layout.path}: {net} has no {arguments.layer} strap")
        net_points = []
        at_edge = 0
        for strap in straps:
            bx0, by0, bx1, by1 = strap["box"]
            inset = strap["width"] / 2
            ends = []
            if strap["direction"] == "horizontal":
                middle = (by0 + by1) / 2
                if bx0 - x0 <= reach:
                    ends.append((bx0 + inset, middle))
                if x1 - bx1 <= reach:
                    ends.append((bx1 - inset, middle))
            else:
                middle = (bx0 + bx1) / 2
                if by0 - y0 <= reach:
                    ends.append((middle, by0 + inset))
                if y1 - by1 <= reach:
                    ends.append((middle, by1 - inset))
            at_edge += bool(ends)
            net_points.extend(ends)
        points[net] = net_points
        print(f"{net:<6} {len(straps):>4} {arguments.layer} straps, {at_edge:>4} at the die edge, {len(net_points):>4} feed points")

    check_points(layout, arguments.layer, points, layout.path)
    write_sources(arguments.output, arguments.layer, points, layout.scale, [
        f"Generated by scripts/power_sources.py from {layout.path}, not edited.",
        f"Both ends of every {arguments.layer} strap that reaches within {arguments.edge_um} um of the die edge.",
    ])
    print(f"{sum(len(p) for p in points.values())} feed points written to {arguments.output}")


# ----------------------------------------------------------------------------
# Partition: crossings of the top's straps at each placed position
# ----------------------------------------------------------------------------

def longest_unfed_run(straps, points):
    # Longest stretch of a strap from its nearest feed point: the whole end
    # run past the last point, half of a run between two points.
    longest = 0.0
    for strap in straps:
        bx0, by0, bx1, by1 = strap["box"]
        vertical = strap["direction"] == "vertical"
        low, high = (by0, by1) if vertical else (bx0, bx1)
        along = sorted(p[1] if vertical else p[0] for p in points if inside(p, strap["box"]))
        if not along:
            return float("inf")
        runs = [along[0] - low, high - along[-1]] + [(b - a) / 2 for a, b in zip(along, along[1:])]
        longest = max(longest, max(runs))
    return longest


def partition_sources(arguments):
    top = read_layout(arguments.top_def, master=arguments.master)
    part = read_layout(arguments.def_file)
    if top.scale != part.scale:
        raise ReadError(f"{top.path} and {part.path} have different database units ({top.scale}, {part.scale})")
    if part.die[:2] != (0, 0):
        raise ReadError(f"{part.path}: the die does not start at the origin")
    size = (part.die[2], part.die[3])
    if not top.components:
        raise ReadError(f"{top.path}: no placed {arguments.master}")

    for net in arguments.nets:
        for layout in (top, part):
            unknown = sorted({use["name"] for use in layout.via_uses.get(net, []) if use["name"] not in layout.vias})
            if unknown:
                raise ReadError(f"{layout.path}: {net} uses vias that its VIAS section does not define: {', '.join(unknown)}")

    positions = []
    for place in top.components:
        if place["orient"] not in ORIENTS:
            raise ReadError(f"{top.path}: {place['name']} is rotated ({place['orient']}), which is not read")
        outline = box_to_top((0, 0) + size, place, size)
        points = {}
        rows = []
        for net in arguments.nets:
            straps = [wire for wire in part.wires.get((net, arguments.layer), []) if wire["direction"]]
            if not straps:
                raise ReadError(f"{part.path}: {net} has no {arguments.layer} strap")
            top_straps = [wire["box"] for wire in top.wires.get((net, arguments.top_layer), [])]
            vias = [use["at"] for use in top.via_uses.get(net, [])
                    if {arguments.layer, arguments.top_layer} <= top.vias[use["name"]] and inside(use["at"], outline)]
            placed = [box_to_top(strap["box"], place, size) for strap in straps]

            # every via inside the outline must land on a strap of the net
            for via in vias:
                if not any(inside(via, box) for box in placed):
                    raise ReadError(f"{top.path}: {net} via at ({um(via[0], top.scale)}, {um(via[1], top.scale)}) over "
                                    f"{place['name']} lands on no {arguments.layer} strap of {net} in {part.path}")

            crossings = 0
            fed = []
            for box in placed:
                for top_box in top_straps:
                    region = overlap(box, top_box)
                    if not region:
                        continue
                    crossings += 1
                    if any(inside(via, region) for via in vias):
                        centre = ((region[0] + region[2]) / 2, (region[1] + region[3]) / 2)
                        fed.append(from_top(centre, place, size))
            points[net] = fed
            rows.append((net, crossings, len(fed), longest_unfed_run(straps, fed)))

        check_points(part, arguments.layer, points, f"{part.path} at {place['name']}")
        worst = max(row[3] for row in rows)
        positions.append({"place": place, "points": points, "rows": rows, "worst": worst})

    # report
    print(f"{'position':<12} {'net':<6} {'crossings':>9} {'with via':>9} {'longest unfed run (um)':>23}")
    for position in positions:
        for net, crossings, fed, run in position["rows"]:
            print(f"{position['place']['name']:<12} {net:<6} {crossings:>9} {fed:>9} {um(run, part.scale):>23.2f}")

    for position in positions:
        name = position["place"]["name"]
        write_sources(os.path.join(arguments.positions, f"{name}.toml"), arguments.layer, position["points"], part.scale, [
            f"Generated by scripts/power_sources.py from {part.path} and {top.path}, not edited.",
            f"{arguments.master} fed where the top's {arguments.top_layer} straps via down to its {arguments.layer} straps at {name}.",
        ])
    chosen = max(positions, key=lambda p: (p["worst"], -sum(len(v) for v in p["points"].values())))
    name = chosen["place"]["name"]
    write_sources(arguments.output, arguments.layer, chosen["points"], part.scale, [
        f"Generated by scripts/power_sources.py from {part.path} and {top.path}, not edited.",
        f"{arguments.master} fed where the top's {arguments.top_layer} straps via down to its {arguments.layer} straps at {name},",
        f"the position with the longest {arguments.layer} run from a feed point ({um(chosen['worst'], part.scale):.2f} um).",
    ])
    print(f"{len(positions)} positions written to {arguments.positions}; {name} written to {arguments.output}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="IR-drop feed points for the sign-off [power] table")
    levels = parser.add_subparsers(dest="level", required=True)

    top = levels.add_parser("top", help="ends of the top's straps at the die edge")
    top.add_argument("def_file", metavar="DEF")
    top.add_argument("--layer", default="met5")
    top.add_argument("--nets", nargs="+", default=["VPWR", "VGND"])
    top.add_argument("--edge-um", type=float, default=10.0)
    top.add_argument("--output", required=True)

    partition = levels.add_parser("partition", help="crossings of the top's straps over each placed partition")
    partition.add_argument("def_file", metavar="DEF")
    partition.add_argument("--top-def", required=True)
    partition.add_argument("--master", required=True)
    partition.add_argument("--layer", default="met4")
    partition.add_argument("--top-layer", default="met5")
    partition.add_argument("--nets", nargs="+", default=["VPWR", "VGND"])
    partition.add_argument("--output", required=True)
    partition.add_argument("--positions", required=True, help="folder for one file per placed position")

    arguments = parser.parse_args()
    try:
        (top_sources if arguments.level == "top" else partition_sources)(arguments)
    except (ReadError, ValueError, IndexError) as error:
        print(f"power_sources: ERROR: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
