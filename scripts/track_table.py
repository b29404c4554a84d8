#!/usr/bin/env python3
# ============================================================================
# track_table.py: nets against tracks in the top's strips, spine and channels
# ============================================================================
# Reads the top's floorplan DEF, where the macros and pins are placed and the
# standard cells are not yet, and counts the nets that each routing region
# must carry:
#
#   bank strip   nets that leave the strip at the spine end: wires that cross
#                the bank between the west strip and the spine, the strip's
#                own read-out, and the spine's wires to the macro pins that
#                face the strip;
#   spine cut    nets with spine-side pins above and below a level;
#   channel      nets between the east strip and the spine.
#
# Cells get a region by rule: loads of a read-data pin sit in the strip that
# the pin faces, and logic fed mostly from one strip's cells stays in that
# strip; cells on a sample or trigger port sit in the west or east strip;
# drivers of a macro's side pins sit at the pin; the rest is in the spine.
# Spine cells take their height from a quadratic placement in y alone,
# with the fixed pins, strip cells and port cells held. A spine cut counts
# the nets that reach a fixed pin, a strip or a port cell; nets between
# spine cells alone are local logic, whose height the estimate cannot tell.
# Tracks are the preferred-direction tracks of met1 and met3 (strips and
# channels) or met2 and met4 (spine cuts, less the met4 straps), each less
# its global-route reserve.

import argparse
import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import defread  # noqa: E402

PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}


def read_lef_geometry(paths):
    """Size of each macro and the centre of each pin's first shape."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}, "direction": {}}
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN" and pin is None:
                    pin = words[1].replace("\\", "")
                elif pin and words[0] == "DIRECTION":
                    macros[macro]["direction"][pin] = words[1]
                elif pin and words[0] == "RECT" and pin not in macros[macro]["pins"]:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    macros[macro]["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1].replace("\\", "") == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = pin = None
    return macros


def place_point(component, lef, local):
    """Die coordinates of a point of a placed macro (orientations N and FS)."""
    width, height = lef["size"]
    x, y = local
    if component["orient"] in ("FS", "MX"):
        y = height - y
    elif component["orient"] not in ("N", "R0"):
        raise defread.ReadError(f"{component['name']}: orientation {component['orient']} not handled")
    return component["x"] + x, component["y"] + y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's floorplan DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell, SRAM and partition LEFs")
    parser.add_argument("--sram", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--engine", default="trg_engine")
    parser.add_argument("--reserve", action="append", default=[], metavar="LAYER=SHARE",
                        help="global-route reserve of a layer, as in the layout settings")
    parser.add_argument("--strap", default="1.6,60", help="width and pitch of the met4 straps (um)")
    parser.add_argument("--iterations", type=int, default=3000)
    parser.add_argument("--west-ports", default="samp_")
    parser.add_argument("--east-ports", default="trig_")
    args = parser.parse_args()

    reserve = {layer: 0.0 for layer in PITCH}
    for item in args.reserve:
        layer, _, share = item.partition("=")
        reserve[layer] = float(share)
    strap_width, strap_pitch = map(float, args.strap.split(","))

    try:
        design = defread.read_def(args.def_path)
        nets = defread.read_def_nets(args.def_path)
        lefs = read_lef_geometry(args.lef)
    except (OSError, defread.ReadError) as error:
        sys.exit(f"track_table: {error}")

    components = {c["name"]: c for c in design["components"]}
    ports = {p["name"]: p for p in design["pins"]}
    core = defread.core_box(design)
    for name in (args.sram, args.engine):
        if name not in lefs:
            sys.exit(f"track_table: no LEF for {name}")

    # Regions of the floorplan
    srams = [c for c in design["components"] if c["master"] == args.sram]
    engines = sorted((c for c in design["components"] if c["master"] == args.engine), key=lambda c: c["y"])
    if not srams or not engines or any(c["x"] is None for c in srams + engines):
        sys.exit("track_table: the macros are not placed")
    sram_w, sram_h = lefs[args.sram]["size"]
    engine_w, engine_h = lefs[args.engine]["size"]
    bank_x0 = min(c["x"] for c in srams)
    bank_x1 = max(c["x"] + sram_w for c in srams)
    engine_x0 = engines[0]["x"]
    rows = sorted({c["y"] for c in srams})
    strips = []
    low = core[1]
    for y in rows:
        strips.append((low, y))
        low = y + sram_h
    strips.append((low, core[3]))
    channels = [(a["y"] + engine_h, b["y"]) for a, b in zip(engines, engines[1:])]

    def strip_of(y):
        return min(range(len(strips)), key=lambda s: abs((strips[s][0] + strips[s][1]) / 2 - y))

    def is_sequential(master):
        pins = lefs.get(master, {}).get("direction", {})
        return any(pin in pins for pin in ("CLK", "GATE", "GATE_N", "CLK_N"))

    def direction(instance, pin):
        if instance == "PIN":
            return "INPUT" if ports[pin].get("use") != "OUTPUT" else "OUTPUT"
        master = components[instance]["master"]
        return lefs.get(master, {}).get("direction", {}).get(pin)

    # Fixed points: ports and macro pins, as (region, x, y)
    def fixed_point(instance, pin):
        if instance == "PIN":
            port = ports[pin]
            if port["x"] is None:
                return None
            if port["x"] <= core[0]:
                return ("west", port["x"], port["y"])
            if port["x"] >= core[2]:
                return ("east", port["x"], port["y"])
            return ("spine", port["x"], port["y"])
        component = components[instance]
        master = component["master"]
        if master not in (args.sram, args.engine):
            return None
        local = lefs[master]["pins"].get(pin)
        if local is None:
            raise defread.ReadError(f"{instance}: no shape for pin {pin}")
        x, y = place_point(component, lefs[master], local)
        if master == args.engine:
            return ("east" if x > component["x"] + engine_w / 2 else "spine", x, y)
        if abs(x - component["x"]) < 1.0:
            return ("west", x, y)
        if abs(x - (component["x"] + sram_w)) < 1.0:
            return ("spine" if x >= bank_x1 - 1.0 else "west", x, y)
        return ("strip", x, y)

    # Cell regions
    cell_nets = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and components.get(instance, {}).get("x") is None:
                cell_nets.setdefault(instance, []).append((net, pin))
    region = {}
    height = {}
    for net, connections in nets.items():
        points = [(i, p, fixed_point(i, p)) for i, p in connections]
        for instance, pin, point in points:
            if point is None or point[0] != "strip" or direction(instance, pin) != "OUTPUT":
                continue
            for load, load_pin in connections:
                if load != "PIN" and load in cell_nets:
                    region[load] = ("strip", strip_of(point[2]))
        for instance, pin in connections:
            if instance != "PIN" or not (pin.startswith(args.west_ports) or pin.startswith(args.east_ports)):
                continue
            side = "west" if pin.startswith(args.west_ports) else "east"
            for cell, _ in connections:
                if cell != "PIN" and cell in cell_nets and cell not in region:
                    region[cell] = (side, None)
                    height[cell] = ports[pin]["y"]
        for instance, pin, point in points:
            if point is None or point[0] not in ("west", "spine") or instance == "PIN":
                continue
            if direction(instance, pin) != "INPUT":
                continue
            for cell, cell_pin in connections:
                if cell != "PIN" and cell in cell_nets and cell not in region and direction(cell, cell_pin) == "OUTPUT":
                    region[cell] = (point[0], None)
                    height[cell] = point[2]

    driver = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and direction(instance, pin) == "OUTPUT":
                driver[net] = instance
    changed = True
    while changed:
        changed = False
        for cell, connections in cell_nets.items():
            if cell in region or is_sequential(components[cell]["master"]):
                continue
            inputs = [driver.get(net) for net, pin in connections if direction(cell, pin) == "INPUT"]
            strips_in = [region.get(d) for d in inputs if d is not None]
            for candidate in {r for r in strips_in if r and r[0] == "strip"}:
                if inputs and strips_in.count(candidate) * 2 >= len(inputs):
                    region[cell] = candidate
                    changed = True
                    break
    for cell in cell_nets:
        region.setdefault(cell, ("spine", None))
        if region[cell][0] == "strip":
            low, high = strips[region[cell][1]]
            height[cell] = (low + high) / 2

    net_points = {net: [(i, p, fixed_point(i, p)) for i, p in connections] for net, connections in nets.items()}

    # Heights of the spine cells: a quadratic placement in y alone, each net
    # a star, solved by repeated averaging with the fixed heights held
    free = sorted(cell for cell in cell_nets if cell not in height)
    index_of = {cell: number for number, cell in enumerate(free)}
    star_cell, star_net, fixed_sum, fixed_count = [], [], [], []
    for number, (net, points) in enumerate(net_points.items()):
        known = [point[2] if point else height[instance] for instance, _, point in points
                 if point or instance in height]
        fixed_sum.append(sum(known))
        fixed_count.append(len(known))
        for instance, _, point in points:
            if not point and instance in index_of:
                star_cell.append(index_of[instance])
                star_net.append(number)
    star_cell = numpy.array(star_cell, dtype=int)
    star_net = numpy.array(star_net, dtype=int)
    fixed_sum = numpy.array(fixed_sum)
    fixed_count = numpy.array(fixed_count)
    free_y = numpy.full(len(free), (core[1] + core[3]) / 2)
    net_free = numpy.bincount(star_net, minlength=len(net_points))
    cell_degree = numpy.bincount(star_cell, minlength=len(free))
    active = (fixed_count + net_free) > 1
    for _ in range(args.iterations):
        star = (fixed_sum + numpy.bincount(star_net, weights=free_y[star_cell], minlength=len(net_points)))
        star = star / numpy.maximum(fixed_count + net_free, 1)
        mask = active[star_net]
        sums = numpy.bincount(star_cell[mask], weights=star[star_net[mask]], minlength=len(free))
        degree = numpy.bincount(star_cell[mask], minlength=len(free))
        free_y = numpy.where(degree > 0, sums / numpy.maximum(degree, 1), free_y)
    for cell, y in zip(free, free_y):
        height[cell] = float(y)

    # Counts
    strip_count = [{"crossing": 0, "read-out": 0, "to pins": 0} for _ in strips]
    spine_levels = sorted({(a + b) / 2 for a, b in strips[1:-1]} | {(a + b) / 2 for a, b in channels}
                          | {y + sram_h / 2 for y in rows})
    spine_count = {level: 0 for level in spine_levels}
    channel_count = [0 for _ in channels]
    for net, points in net_points.items():
        located = []
        for instance, pin, point in points:
            if point:
                located.append((point[0], point[2], None))
            else:
                kind, index = region[instance]
                located.append((kind, height.get(instance), index))
        if len(located) < 2:
            continue
        west = [y for kind, y, _ in located if kind == "west" and y is not None]
        east = [kind for kind, _, _ in located if kind in ("spine", "east")]
        if not west and any(kind == "west" for kind, _, _ in located):
            west = [(core[1] + core[3]) / 2]
        strip_cells = {index for kind, _, index in located if kind == "strip" and index is not None}
        strip_pins = [y for kind, y, index in located if kind == "strip" and index is None]
        if strip_cells:
            if len(strip_cells) == 1 and (east or west or strip_pins):
                if east:
                    strip_count[strip_cells.pop()]["read-out"] += 1
            elif len(strip_cells) > 1:
                for index in strip_cells:
                    strip_count[index]["read-out"] += 1
        elif west and east:
            strip_count[strip_of(sum(west) / len(west))]["crossing"] += 1
        elif east and strip_pins:
            for index in {strip_of(y) for y in strip_pins}:
                strip_count[index]["to pins"] += 1
        anchored = any(point or instance not in index_of for instance, _, point in points)
        spine_side = [y for kind, y, _ in located if kind in ("spine", "east") and y is not None]
        if not anchored:
            spine_side = []
        spine_side += [(strips[index][0] + strips[index][1]) / 2 for kind, _, index in located
                       if kind == "strip" and index is not None and east]
        if len(spine_side) > 1:
            for level in spine_levels:
                if min(spine_side) < level < max(spine_side):
                    spine_count[level] += 1
        east_only = [y for kind, y, _ in located if kind == "east" and y is not None]
        if east_only and len(east_only) < len(located) and channels:
            mean = sum(east_only) / len(east_only)
            index = min(range(len(channels)), key=lambda c: abs((channels[c][0] + channels[c][1]) / 2 - mean))
            channel_count[index] += 1

    def tracks(length, layers):
        return sum(int(length / PITCH[layer]) * (1 - reserve[layer]) for layer in layers)

    spine_w = engine_x0 - bank_x1
    straps = 2 * int(spine_w / strap_pitch + 1) * int((strap_width + PITCH["met4"]) / PITCH["met4"] + 0.999)
    spine_tracks = tracks(spine_w, ["met2", "met4"]) - straps * (1 - reserve["met4"])

    print(f"Nets against tracks, {args.def_path}")
    print(f"reserves: " + ", ".join(f"{layer} {reserve[layer]:.2f}" for layer in PITCH))
    print()
    print(f"{'region':<16} {'from':>8} {'to':>8} {'size':>7} {'nets':>6} {'tracks':>7} {'use':>6}   detail")
    worst = 0.0
    for index, (low, high) in enumerate(strips):
        count = strip_count[index]
        total = sum(count.values())
        available = tracks(high - low, ["met1", "met3"])
        worst = max(worst, total / available)
        detail = ", ".join(f"{name} {value}" for name, value in count.items())
        print(f"{'bank strip ' + str(index):<16} {low:8.1f} {high:8.1f} {high - low:7.1f} {total:6d} {available:7.0f} "
              f"{100 * total / available:5.0f}%   {detail}")
    for level in spine_levels:
        total = spine_count[level]
        worst = max(worst, total / spine_tracks)
        print(f"{'spine cut':<16} {level:8.1f} {'':>8} {spine_w:7.1f} {total:6d} {spine_tracks:7.0f} "
              f"{100 * total / spine_tracks:5.0f}%   met4 straps {straps} tracks")
    for index, (low, high) in enumerate(channels):
        total = channel_count[index]
        available = tracks(high - low, ["met1", "met3"])
        worst = max(worst, total / available)
        print(f"{'channel ' + str(index) + '-' + str(index + 1):<16} {low:8.1f} {high:8.1f} {high - low:7.1f} "
              f"{total:6d} {available:7.0f} {100 * total / available:5.0f}%")
    print()
    print(f"highest use {100 * worst:.0f}% of the tracks after reserves")


if __name__ == "__main__":
    main()
