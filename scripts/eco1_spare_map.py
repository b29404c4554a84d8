#!/usr/bin/env python3
# ============================================================================
# eco1_spare_map.py: ECO 1 mapped onto the second base's spares
# ============================================================================
# Counts which spares of the second base's top would build every cell that
# ECO 1 added, and how far they stand from the logic that the cell joins.
# This is a count over positions, not a routed change: no net is changed
# and no timing is run. Exit 1 when a function cannot be built, exit 2 when
# an input cannot be read.

import argparse
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import defread  # noqa: E402


# ----------------------------------------------------------------------------
# Compositions
# ----------------------------------------------------------------------------
# Each function of ECO 1 and the spare kinds of flow/spares/mix.txt that can
# build it, best first. A spare input that a composition does not use stays
# on the group's LO net unless the wiring says that it goes to the HI net.

COMPOSITIONS = {
    "sdfrtp": [(("sdfrtp",),                  "same cell")],
    "and2b":  [(("and2b",),                   "same cell"),
               (("nor2", "inv"),              "NOR2 of A_N and B inverted by INV"),
               (("and3", "inv"),              "AND3 of B and A_N inverted by INV, C to HI")],
    "or2":    [(("or2",),                     "same cell"),
               (("nor2", "inv"),              "NOR2, output inverted by INV"),
               (("nor4", "inv"),              "NOR4 with C and D low, output inverted by INV")],
    "a21o":   [(("a21o",),                    "same cell"),
               (("aoi21", "inv"),             "A21OI, output inverted by INV")],
    "and3":   [(("and3",),                    "same cell"),
               (("and4",),                    "AND4 with D to HI")],
    "and4":   [(("and4",),                    "same cell"),
               (("nand2", "nand2", "nor2"),   "NOR2 of two NAND2")],
    "nor4":   [(("nor4",),                    "same cell"),
               (("nor2", "nor2", "and3"),     "AND3 of two NOR2, C to HI")],
    "buf":    [(("buf",),                     "BUF_4 for any buffer"),
               (("inv", "inv"),               "two INV in series")],
}

CELL_PREFIX = "sky130_fd_sc_hd__"


def function_of(master):
    if not master.startswith(CELL_PREFIX):
        return None
    return re.sub(r"_\d+$", "", master[len(CELL_PREFIX):])


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_mix(path):
    kinds = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 4 or not words[2].isdigit():
                raise defread.ReadError(f"{path}:{number}: expected kind, cell, count, high")
            kinds[words[1]] = words[0]
    if not kinds:
        raise defread.ReadError(f"{path}: no kind")
    return kinds


def read_lef_views(paths):
    """Size, class and pins (direction, use, centre of the first rectangle) of each LEF macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        in_port = False
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    macro = {"class": "", "width": None, "height": None, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif key == "PIN" and len(words) > 1:
                    pin = {"direction": None, "use": "SIGNAL", "point": None}
                    macro["pins"][words[1]] = pin
                elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                    pin = None
                    in_port = False
                elif pin is None and key == "CLASS":
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif pin is None and key == "SIZE" and len(words) >= 4:
                    macro["width"], macro["height"] = float(words[1]), float(words[3])
                elif pin is not None and key == "DIRECTION" and len(words) > 1:
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE" and len(words) > 1:
                    pin["use"] = words[1]
                elif pin is not None and key == "PORT":
                    in_port = True
                elif pin is not None and key == "END":
                    in_port = False
                elif in_port and key == "RECT" and pin["point"] is None and len(words) >= 5:
                    x0, y0, x1, y1 = (float(w) for w in words[1:5])
                    pin["point"] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return macros


def read_nets(path):
    """Connections (instance, pin) of every net of the NETS section; top-level pins left out."""
    nets = {}
    in_section = False
    name = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if not in_section:
                in_section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets
            text = line.strip()
            if text.startswith("- "):
                words = text.split(None, 2)
                name = words[1].replace("\\", "")
                nets[name] = []
                text = words[2] if len(words) > 2 else ""
            elif name is None:
                continue
            end = min((i for i in (text.find("+"), text.find(";")) if i >= 0), default=-1)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text if end < 0 else text[:end]):
                if instance != "PIN":
                    nets[name].append((instance.replace("\\", ""), pin))
            if end >= 0:
                name = None
    raise defread.ReadError(f"{path}: no complete NETS section")


def read_spare_list(path):
    """Cell and group of every spare that the insertion stage listed."""
    spares = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise defread.ReadError(f"{path}:{number}: expected name, cell, group, x, y, orientation")
            spares[words[0]] = (words[1], words[2])
    if not spares:
        raise defread.ReadError(f"{path}: no spare")
    return spares


def read_added(path):
    added = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("added:"):
                continue
            words = line.split()
            if len(words) < 7 or words[3] != "at":
                raise defread.ReadError(f"{path}:{number}: not understood: {line.strip()}")
            added.append((words[1], words[2]))
    if not added:
        raise defread.ReadError(f"{path}: no added cell")
    return added


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def local_to_die(component, view, point):
    """A point of a macro, in um from its lower left corner, placed as the component."""
    x, y = point
    w, h = view["width"], view["height"]
    mapped = {
        "N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
        "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x),
    }[component["orient"]]
    return component["x"] + mapped[0], component["y"] + mapped[1]


def centre(component, view):
    return local_to_die(component, view, (view["width"] / 2, view["height"] / 2))


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# ----------------------------------------------------------------------------
# Join points
# ----------------------------------------------------------------------------
# The join point of an ECO cell is the centroid of the other instances on
# its nets in the routed ECO 1 top, each instance counted once. ECO cells,
# fill and antenna diodes are left out. A macro counts at its pin, since its
# centre can lie a millimetre from the logic.

def join_points(eco_def, eco_nets, views, added):
    components = {c["name"]: c for c in eco_def["components"]}
    eco_names = {name for name, _ in added}
    nets_of = {}
    for net, connections in eco_nets.items():
        for instance, pin in connections:
            if instance in eco_names:
                nets_of.setdefault(instance, set()).add(net)

    points = {}
    for name, master in added:
        if name not in components:
            raise defread.ReadError(f"ECO cell {name} is not in the ECO 1 DEF")
        others = {}
        for net in sorted(nets_of.get(name, ())):
            for instance, pin in eco_nets[net]:
                if instance in eco_names or instance in others:
                    continue
                component = components.get(instance)
                if component is None or component["x"] is None:
                    raise defread.ReadError(f"net {net}: instance {instance} not placed in the ECO 1 DEF")
                view = views.get(component["master"])
                if view is None:
                    raise defread.ReadError(f"no LEF view of {component['master']}")
                if view["class"] in ("CORE SPACER", "CORE ANTENNACELL"):
                    continue
                if view["class"].startswith("BLOCK"):
                    port = view["pins"].get(pin)
                    if port is None or port["point"] is None:
                        raise defread.ReadError(f"no shape of pin {pin} of {component['master']}")
                    others[instance] = local_to_die(component, view, port["point"])
                else:
                    others[instance] = centre(component, view)
        if others:
            xs = [p[0] for p in others.values()]
            ys = [p[1] for p in others.values()]
            points[name] = ((sum(xs) / len(xs), sum(ys) / len(ys)), len(others))
        else:
            # Only ECO cells on its nets, so the cell's own place in ECO 1 stands in.
            points[name] = (centre(components[name], views[master]), 0)
    return points


# ----------------------------------------------------------------------------
# Free spares of the base
# ----------------------------------------------------------------------------
# A spare is free when no output pin of it is on a net with another pin and
# it is not on the list of spares used already.

def free_spares(base_def, base_nets, views, mix, listed, used):
    others_on = {}
    for net, connections in base_nets.items():
        for instance, pin in connections:
            if instance.startswith("spare_g"):
                others_on[(instance, pin)] = len(connections) - 1

    spares = {}
    for component in base_def["components"]:
        match = re.match(r"spare_g(\d+)_(.+)$", component["name"])
        if not match:
            continue
        kind = mix.get(component["master"])
        if kind is None or not re.fullmatch(re.escape(kind) + r"\d+", match.group(2)):
            raise defread.ReadError(f"spare {component['name']} ({component['master']}) fits no kind of the mix")
        if listed.get(component["name"], (None,))[0] != component["master"]:
            raise defread.ReadError(f"spare {component['name']} ({component['master']}) differs from the spare list")
        if component["x"] is None:
            raise defread.ReadError(f"spare {component['name']} is not placed")
        view = views.get(component["master"])
        if view is None:
            raise defread.ReadError(f"no LEF view of {component['master']}")
        busy = any(others_on.get((component["name"], pin), 0) > 0
                   for pin, port in view["pins"].items() if port["direction"] == "OUTPUT")
        if busy or component["name"] in used:
            continue
        spares.setdefault(kind, []).append((component["name"], centre(component, view), kind))
    return spares


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# Flops first, then the other cells by name. For each cell, the nearest free
# spares of every composition are found, and the one taken is the first in
# this order: within the radius before beyond it, fewer spares before more,
# then the smaller worst distance. A single cell of the same kind is thus
# taken whenever one is free within the radius.

def pick(point, option, spares, taken):
    chosen = []
    for kind in option:
        candidates = [s for s in spares.get(kind, ()) if s[0] not in taken and s[0] not in (c[0] for c in chosen)]
        if not candidates:
            return None
        chosen.append(min(candidates, key=lambda s: (round(distance(point, s[1]), 6), s[0])))
    return chosen


def map_cells(added, points, spares, radius):
    order = sorted(added, key=lambda cell: (function_of(cell[1]) != "sdfrtp", cell[0]))
    taken = set()
    rows = []
    for name, master in order:
        function = function_of(master)
        point, count = points[name]
        best = None
        for option, wiring in COMPOSITIONS.get(function, ()):
            chosen = pick(point, option, spares, taken)
            if chosen is None:
                continue
            worst = max(distance(point, s[1]) for s in chosen)
            rank = (worst > radius, len(chosen), round(worst, 6))
            if best is None or rank < best[0]:
                best = (rank, chosen, wiring, worst)
        if best is None:
            rows.append({"cell": name, "function": function, "point": point, "count": count,
                         "spares": [], "wiring": "cannot be built", "worst": None, "distances": []})
            continue
        _, chosen, wiring, worst = best
        taken.update(s[0] for s in chosen)
        rows.append({"cell": name, "function": function, "point": point, "count": count,
                     "spares": [s[0] for s in chosen], "kinds": [s[2] for s in chosen],
                     "wiring": wiring, "worst": worst,
                     "distances": [distance(point, s[1]) for s in chosen]})
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(rows, args, spare_count, group_count):
    print("ECO 1 on the second base's top, built from spares alone")
    print("This is a count over positions, not a routed change: no net was changed and no timing was run.")
    print(f"base      {args.def_path}: {group_count} groups, {spare_count} free spares")
    print(f"ECO 1     {args.changes}: {len(rows)} cells added")
    print(f"joins     {args.eco_def}")
    print(f"radius    {args.radius:.0f} um (beyond it marked *)")
    print("A join point is the centroid of the other cells on the ECO cell's nets in ECO 1 (count in cells).")
    print()
    print(f"{'ECO cell':<32} {'function':<8} {'join x, y (um)':>18} {'cells':>5} {'worst (um)':>10}  spares")
    for row in rows:
        point = f"{row['point'][0]:.1f}, {row['point'][1]:.1f}"
        if row["worst"] is None:
            print(f"{row['cell']:<32} {row['function']:<8} {point:>18} {row['count']:>5} {'-':>10}  cannot be built")
            continue
        mark = "*" if row["worst"] > args.radius else " "
        print(f"{row['cell']:<32} {row['function']:<8} {point:>18} {row['count']:>5} {row['worst']:>9.1f}{mark}  "
              f"{' '.join(row['spares'])}")
    print()

    built = [row for row in rows if row["worst"] is not None]
    distances = [d for row in built for d in row["distances"]]
    kinds = {}
    for row in built:
        for kind in row["kinds"]:
            kinds[kind] = kinds.get(kind, 0) + 1
    several = [row for row in built if len(row["spares"]) > 1]
    print(f"spares used            {len(distances)} for {len(built)} of {len(rows)} cells")
    print(f"by kind                {', '.join(f'{k} {n}' for k, n in sorted(kinds.items()))}")
    if distances:
        worst = max(built, key=lambda row: row["worst"])
        print(f"worst distance         {worst['worst']:.1f} um ({worst['cell']})")
        print(f"mean distance          {sum(distances) / len(distances):.1f} um over the spares used")
        print(f"beyond {args.radius:.0f} um          {sum(1 for d in distances if d > args.radius)} spares")
    print(f"from several spares    {len(several)}" +
          "".join(f"\n  {row['cell']}: {row['wiring']}" for row in several))
    failed = [row["cell"] for row in rows if row["worst"] is None]
    if failed:
        print(f"FAIL: {len(failed)} cells cannot be built from the free spares: {' '.join(failed)}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="ECO 1 mapped onto the second base's spares")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the second base's top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco-lef", action="append", help="LEFs of the ECO 1 top when they differ from --lef")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--eco-def", required=True, help="routed DEF of the ECO 1 top")
    parser.add_argument("--changes", required=True, help="eco.changes.txt of the ECO 1 top")
    parser.add_argument("--spares", required=True, help="spares.txt of the second base's top")
    parser.add_argument("--used", help="spares used already, one a line")
    parser.add_argument("--radius", type=float, default=200.0)
    args = parser.parse_args()

    try:
        mix = read_mix(args.mix)
        views = read_lef_views(args.lef)
        eco_views = read_lef_views(args.eco_lef) if args.eco_lef else views
        used = set()
        if args.used:
            with open(args.used) as stream:
                used = {line.split("#", 1)[0].strip() for line in stream} - {""}
        added = read_added(args.changes)
        listed = read_spare_list(args.spares)
        base_def = defread.read_def(args.def_path)
        base_nets = read_nets(args.def_path)
        eco_def = defread.read_def(args.eco_def)
        eco_nets = read_nets(args.eco_def)
        points = join_points(eco_def, eco_nets, eco_views, added)
        spares = free_spares(base_def, base_nets, views, mix, listed, used)
    except (OSError, defread.ReadError) as error:
        defread.fail(f"eco1_spare_map: {error}")

    placed = {c["name"] for c in base_def["components"] if c["name"].startswith("spare_g")}
    if set(listed) != placed:
        missing = sorted(set(listed) ^ placed)
        defread.fail(f"eco1_spare_map: {len(missing)} spares not both in {args.spares} and the DEF, "
                     f"first {missing[0]}")
    unknown = sorted(used - placed)
    if unknown:
        defread.fail(f"eco1_spare_map: {args.used} names no spare of the base: {' '.join(unknown)}")
    for function, options in COMPOSITIONS.items():
        for option, _ in options:
            missing = set(option) - set(mix.values())
            if missing:
                defread.fail(f"eco1_spare_map: composition of {function} needs {' '.join(sorted(missing))}, not in the mix")

    groups = {group for _, group in listed.values()}
    ties = {kind for cell, kind in mix.items() if "conb" in cell}
    free = sum(len(group) for kind, group in spares.items() if kind not in ties)
    rows = map_cells(added, points, spares, args.radius)
    sys.exit(report(rows, args, free, len(groups)))


if __name__ == "__main__":
    main()
