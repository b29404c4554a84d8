#!/usr/bin/env python3
# ============================================================================
# check_spares.py: spare groups of a routed level
# ============================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread

# OpenDB orientations, as the insertion stage writes them, against DEF
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
ROTATED = {"W", "E", "FW", "FE"}

SCAN_CLOCK_PINS = ("SCD", "SCE", "CLK")
SHOWN           = 5


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_mix(path):
    kinds = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[2].isdigit():
                raise defread.ReadError(f"{path}:{number}: expected kind, cell, count and high pins")
            kind, cell, count, high = words
            kinds.append({"kind": kind, "cell": cell, "count": int(count),
                          "high": set() if high == "-" else set(high.split(","))})
    ties = [entry["kind"] for entry in kinds if "conb" in entry["cell"]]
    if len(ties) != 1:
        raise defread.ReadError(f"{path}: needs exactly one tie cell kind, has {ties}")
    return kinds, ties[0]


def read_spares(path):
    spares = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6:
                raise defread.ReadError(f"{path}:{number}: expected name, cell, group, x, y and orientation")
            name, cell, group, x, y, orient = words
            spares.append({"name": name, "cell": cell, "group": int(group),
                           "x": float(x), "y": float(y), "orient": orient})
    if not spares:
        raise defread.ReadError(f"{path} lists no spare")
    return spares


# Spares used by an ECO, one a line: the instance, optionally its function
# and its pins as PIN=NET. A line with the name alone is the older form.
def read_used(path):
    if not path:
        return []
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            name, rest = words[0], words[1:]
            function = None
            if rest and "=" not in rest[0]:
                function, rest = rest[0], rest[1:]
            pins = {}
            for word in rest:
                pin, _, net = word.partition("=")
                if not pin or not net or "=" in net:
                    raise defread.ReadError(f"{path}:{number}: expected PIN=NET, found '{word}'")
                if pin in pins:
                    raise defread.ReadError(f"{path}:{number}: pin {pin} of {name} given twice")
                pins[pin] = net
            entries.append({"name": name, "function": function, "pins": pins})
    return entries


# Expected members of one group: {name: (kind, cell, high pins)}
def members_of(group, kinds):
    members = {}
    for entry in kinds:
        for n in range(entry["count"]):
            members[f"spare_g{group}_{entry['kind']}{n}"] = (entry["kind"], entry["cell"], entry["high"])
    return members


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box_of(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Halos and the channels between two macros that face each other across at
# most channel_max, in the same way as the insertion stage
def excluded_boxes(macro_boxes, halo, channel_max):
    boxes = [(m[0] - halo, m[1] - halo, m[2] + halo, m[3] + halo) for m in macro_boxes]
    channels = 0
    for a in macro_boxes:
        for b in macro_boxes:
            if a is b:
                continue
            x0, x1 = max(a[0], b[0]), min(a[2], b[2])
            gap = b[1] - a[3]
            if x1 > x0 and 0 < gap <= channel_max:
                boxes.append((x0, a[3], x1, b[1]))
                channels += 1
            y0, y1 = max(a[1], b[1]), min(a[3], b[3])
            gap = b[0] - a[2]
            if y1 > y0 and 0 < gap <= channel_max:
                boxes.append((a[2], y0, b[0], y1))
                channels += 1
            # Where two channels cross between four macros
            gap_x, gap_y = b[0] - a[2], b[1] - a[3]
            if 0 < gap_x <= channel_max and 0 < gap_y <= channel_max:
                boxes.append((a[2], a[3], b[0], b[1]))
                channels += 1
    return boxes, channels


# The insertion stage's keep-outs: a band along the die edge, every macro
# grown by the clearance, and the channels between two macros that face
# each other across at most channel_max (their crossings are not among them)
def keepout_boxes(die, macro_boxes, edge, clearance, channel_max):
    x0, y0, x1, y1 = die
    boxes = [("die edge", box) for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1),
                                           (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1))]
    boxes += [("macro", (m[0] - clearance, m[1] - clearance, m[2] + clearance, m[3] + clearance)) for m in macro_boxes]
    for a in macro_boxes:
        for b in macro_boxes:
            if a is b:
                continue
            left, right = max(a[0], b[0]), min(a[2], b[2])
            if right > left and 0 < b[1] - a[3] <= channel_max:
                boxes.append(("channel", (left, a[3], right, b[1])))
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if high > low and 0 < b[0] - a[2] <= channel_max:
                boxes.append(("channel", (a[2], low, b[0], high)))
    return boxes


class Group:
    """Centres of a complete group, reduced to the two ends of each row of
    centres: the farthest centre from any point is always one of them."""

    def __init__(self, number, centres):
        self.number = number
        rows = {}
        for x, y in centres:
            low, high = rows.get(y, (x, x))
            rows[y] = (min(low, x), max(high, x))
        self.ends = [(x, y) for y, span in rows.items() for x in set(span)]
        self.middle = (sum(c[0] for c in centres) / len(centres), sum(c[1] for c in centres) / len(centres))

    def reach(self, point):
        return max(math.hypot(point[0] - x, point[1] - y) for x, y in self.ends)


# Nearest complete group, judged by its farthest cell. A group's reach is at
# least the distance to its middle, so groups are tried by that distance and
# the search stops once it exceeds the best reach found.
def nearest_group(point, groups):
    order = sorted(groups, key=lambda g: math.hypot(point[0] - g.middle[0], point[1] - g.middle[1]))
    best, best_group = math.inf, None
    for group in order:
        if math.hypot(point[0] - group.middle[0], point[1] - group.middle[1]) >= best:
            break
        reach = group.reach(point)
        if reach < best:
            best, best_group = reach, group
    return best, best_group


class Grid:
    """Points in square buckets, for the nearest point to a query."""

    def __init__(self, points, size=100.0):
        self.size = size
        self.buckets = {}
        for x, y in points:
            self.buckets.setdefault((int(x // size), int(y // size)), []).append((x, y))
        keys = list(self.buckets)
        self.span = max(max(abs(i) for i, j in keys), max(abs(j) for i, j in keys)) + 1 if keys else 0

    # After ring r of buckets round the query, every point not yet seen is at
    # least r bucket widths away.
    def nearest(self, point):
        column, row = int(point[0] // self.size), int(point[1] // self.size)
        best = math.inf
        for ring in range(2 * self.span + 2):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for x, y in self.buckets.get((i, j), ()):
                        best = min(best, math.hypot(point[0] - x, point[1] - y))
            if best <= ring * self.size:
                break
        return best


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    """Nets of the DEF with the LEF pin directions. A port drives its net
    when no cell output does."""

    def __init__(self, nets, components, pins, macros):
        self.nets = nets
        self.components = components
        self.pins = pins
        self.macros = macros
        self.pin_net = {}
        self.drivers = {}
        self.kinds = {}
        for net, connections in nets.items():
            outputs, ports = [], []
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    ports.append((inst, pin))
                elif self.direction(inst, pin) == "OUTPUT":
                    outputs.append((inst, pin))
            self.drivers[net] = outputs or ports

    def view(self, inst):
        return self.pins.get(self.components[inst]["master"], {})

    def direction(self, inst, pin):
        return self.view(inst).get(pin, {}).get("direction")

    def signal_pins(self, inst, direction=None):
        return [pin for pin, data in self.view(inst).items() if data["use"] not in ("POWER", "GROUND")
                and (direction is None or data["direction"] == direction)]

    def kind(self, inst):
        if inst not in self.kinds:
            master = self.components[inst]["master"]
            view = self.view(inst)
            if (self.macros[master]["class"] or "").startswith("BLOCK"):
                kind = "block"
            elif "SCD" in view:
                kind = "scan"
            elif re.search(r"__dl[xr]", master):
                kind = "latch"
            elif "GCLK" in view:
                kind = "gate"
            elif len(self.signal_pins(inst, "INPUT")) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1:
                kind = "repeater"
            else:
                kind = "logic"
            self.kinds[inst] = kind
        return self.kinds[inst]

    # Source of a net through buffers and inverters:
    # ((instance or "PIN", pin) or None, stages, inversions, problem)
    def source(self, net):
        stages = inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, stages, inversions, f"{net} has {len(drivers)} drivers"
            inst, pin = drivers[0]
            if inst == "PIN" or self.kind(inst) != "repeater":
                return drivers[0], stages, inversions, None
            stages += 1
            if "inv" in self.components[inst]["master"]:
                inversions += 1
            net = self.pin_net.get((inst, self.signal_pins(inst, "INPUT")[0]))
            if net is None:
                return None, stages, inversions, f"{inst} has no input net"
        return None, stages, inversions, f"repeater loop at {net}"

    # Loads of a net and of the buffers and inverters that it feeds
    def loads(self, net):
        found, queue, seen = [], [net], {net}
        while queue:
            for inst, pin in self.nets.get(queue.pop(), []):
                if inst == "PIN":
                    found.append((inst, pin))
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                if self.kind(inst) == "repeater":
                    following = self.pin_net.get((inst, self.signal_pins(inst, "OUTPUT")[0]))
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
                    continue
                found.append((inst, pin))
        return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Findings:
    def __init__(self):
        self.errors = 0

    def check(self, key, problems, text):
        if problems:
            self.errors += 1
            shown = "; ".join(problems[:SHOWN])
            more = f" (and {len(problems) - SHOWN} more)" if len(problems) > SHOWN else ""
            print(f"FAIL  {key}: {text}: {shown}{more}")
        else:
            print(f"PASS  {key}: {text}")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_used(findings, used, listed):
    unknown = [f"{name} is no spare" for name in used if name not in listed]
    repeated = sorted({name for name in used if used.count(name) > 1})
    unknown += [f"{name} listed twice" for name in repeated]
    findings.check("spare_used", unknown, f"{len(set(used))} spares used by an ECO")


def check_groups(findings, kinds, spares, components, groups):
    problems = []
    for group in groups:
        expected = members_of(group, kinds)
        listed = {row["name"]: row for row in spares if row["group"] == group}
        for name, (kind, cell, high) in expected.items():
            if name not in listed:
                problems.append(f"{name} not in the spare list")
            elif listed[name]["cell"] != cell:
                problems.append(f"{name} listed as {listed[name]['cell']}, mix has {cell}")
            if name not in components:
                problems.append(f"{name} missing from the DEF")
            elif components[name]["master"] != cell:
                problems.append(f"{name} is {components[name]['master']} in the DEF, mix has {cell}")
        for name in sorted(listed.keys() - expected.keys()):
            problems.append(f"{name} of group {group} is not in the mix")
    listed_names = {row["name"] for row in spares}
    for name in sorted(components):
        if name.startswith("spare_") and name not in listed_names:
            problems.append(f"{name} in the DEF is not in the spare list")
    size = sum(entry["count"] for entry in kinds)
    findings.check("spare_groups", problems,
                   f"{len(groups)} groups of {size} cells against the mix, {len(listed_names)} spares listed")


def tie_nets(group, tie_kind, pin_net):
    tie = f"spare_g{group}_{tie_kind}0"
    return tie, pin_net.get((tie, "LO")), pin_net.get((tie, "HI"))


def check_ties(findings, kinds, tie_kind, groups, components, pins, pin_net, nets, used):
    problems = []
    checked = 0
    for group in groups:
        members = members_of(group, kinds)
        tie, low, high = tie_nets(group, tie_kind, pin_net)
        if tie not in components:
            problems.append(f"group {group} has no tie cell")
            continue
        if low is None or high is None or low == high:
            problems.append(f"{tie} LO on {low or 'no net'}, HI on {high or 'no net'}")
            continue
        for name, (kind, cell, high_pins) in members.items():
            if kind == tie_kind or name in used or name not in components:
                continue
            for pin, view in pins[components[name]["master"]].items():
                if view["use"] in ("POWER", "GROUND"):
                    continue
                if view["direction"] not in ("INPUT", "OUTPUT"):
                    problems.append(f"{name} {pin} has direction {view['direction']} in the LEF")
                    continue
                if view["direction"] != "INPUT":
                    continue
                want = high if pin in high_pins else low
                got = pin_net.get((name, pin))
                checked += 1
                if got != want:
                    problems.append(f"{name} {pin} on {got or 'no net'}, not {want}")

        # The tie nets reach this group's spares alone, unless an ECO uses the
        # tie itself as a constant.
        if tie in used:
            continue
        for net, tie_pin in ((low, "LO"), (high, "HI")):
            for inst, pin in nets[net]:
                if (inst, pin) == (tie, tie_pin):
                    continue
                if inst == tie or inst not in members:
                    problems.append(f"{net} also reaches {inst} {pin}")
    findings.check("spare_ties", problems, f"{checked} inputs of unused spares against their group's tie nets")


def check_outputs(findings, kinds, tie_kind, groups, components, pins, pin_net, nets, used):
    problems = []
    checked = 0
    for group in groups:
        for name, (kind, cell, high) in members_of(group, kinds).items():
            if kind == tie_kind or name in used or name not in components:
                continue
            for pin, view in pins[components[name]["master"]].items():
                if view["direction"] != "OUTPUT" or view["use"] in ("POWER", "GROUND"):
                    continue
                checked += 1
                net = pin_net.get((name, pin))
                if net is not None and len(nets[net]) > 1:
                    problems.append(f"{name} {pin} drives {net} ({len(nets[net]) - 1} other pins)")
    findings.check("spare_outputs", problems, f"{checked} outputs of unused spares, on no net or alone on one")


def check_scan(findings, kinds, tie_kind, groups, components, pins, pin_net, used):
    problems = []
    flops = 0
    for group in groups:
        tie, low, high = tie_nets(group, tie_kind, pin_net)
        for name, (kind, cell, high_pins) in members_of(group, kinds).items():
            if name in used or name not in components:
                continue
            view = pins[components[name]["master"]]
            if "SCD" not in view:
                continue
            flops += 1
            for pin in SCAN_CLOCK_PINS:
                if pin not in view:
                    problems.append(f"{name} has no {pin}")
                    continue
                want = high if pin in high_pins else low
                got = pin_net.get((name, pin))
                if got is None or got != want:
                    problems.append(f"{name} {pin} on {got or 'no net'}, not {want or 'a tie net'}")
    if not flops:
        problems.append("no unused spare flop found")
    findings.check("spare_scan", problems,
                   f"no unused spare in a scan chain or on a clock net, {flops} flops with SCD, SCE and CLK tied")


def check_places(findings, spares, components):
    problems = []
    for row in spares:
        name = row["name"]
        component = components.get(name)
        if component is None:
            problems.append(f"{name} missing from the DEF")
            continue
        orient = ORIENTS.get(row["orient"], row["orient"])
        if component["master"] != row["cell"]:
            problems.append(f"{name} is {component['master']}, listed as {row['cell']}")
        if component["x"] is None:
            problems.append(f"{name} unplaced")
            continue
        if abs(component["x"] - row["x"]) > 0.0005 or abs(component["y"] - row["y"]) > 0.0005:
            problems.append(f"{name} at ({component['x']:.3f}, {component['y']:.3f}), listed at ({row['x']:.3f}, {row['y']:.3f}) um")
        if component["orient"] != orient:
            problems.append(f"{name} {component['orient']}, listed {row['orient']} ({orient})")
        # The DEF has no FIRM status, and the writer turns it into FIXED.
        if component["status"] != "FIXED":
            problems.append(f"{name} {component['status']}, not FIXED")
    findings.check("spare_places", problems, f"{len(spares)} spares against their listed cell, origin, orientation and FIXED")


def check_keepouts(findings, spares, components, macros, boxes, edge, clearance):
    problems = []
    for row in spares:
        component = components.get(row["name"])
        if component is None or component["x"] is None:
            continue
        cell = box_of(component, macros)
        for kind, box in boxes:
            if cell[0] < box[2] - 1e-4 and cell[2] > box[0] + 1e-4 and cell[1] < box[3] - 1e-4 and cell[3] > box[1] + 1e-4:
                problems.append(f"{row['name']} at ({cell[0]:.2f}, {cell[1]:.2f}) in a {kind} keep-out")
                break
    findings.check("spare_keepouts", problems,
                   f"{len(spares)} spares outside {edge:g} um of the die edge, {clearance:g} um of every macro and the channels")


def tie_net_names(groups, tie_kind, pin_net):
    names = {}
    for group in groups:
        tie, low, high = tie_nets(group, tie_kind, pin_net)
        for net in (low, high):
            if net is not None:
                names[net] = tie
    return names


def check_used_pins(findings, entries, netlist, ties, tie_cell):
    problems = []
    checked = 0
    for entry in entries:
        name, listed = entry["name"], entry["pins"]
        label = f"{name} ({entry['function']})" if entry["function"] else name
        if name not in netlist.components:
            problems.append(f"{label} missing from the DEF")
            continue
        signal = netlist.signal_pins(name)
        problems += [f"{label} has no pin {pin}" for pin in sorted(listed) if pin not in signal]
        for pin in signal:
            net = netlist.pin_net.get((name, pin))
            checked += 1
            if pin not in listed:
                problems.append(f"{label} {pin} on {net or 'no net'} is not listed")
            elif net != listed[pin]:
                problems.append(f"{label} {pin} on {net or 'no net'}, listed on {listed[pin]}")
            if net in ties and netlist.components[name]["master"] != tie_cell:
                problems.append(f"{label} {pin} left on the tie net {net}")
        if netlist.components[name]["master"] == tie_cell:
            continue
        loaded = [pin for pin in netlist.signal_pins(name, "OUTPUT")
                  if netlist.pin_net.get((name, pin)) and len(netlist.nets[netlist.pin_net[(name, pin)]]) > 1]
        if not loaded:
            problems.append(f"{label} drives nothing")
    findings.check("spare_used_pins", problems,
                   f"{checked} pins of {len(entries)} used spares on their listed nets, none on a tie net, "
                   f"every used spare driving a load")


def check_used_clocks(findings, flops, netlist, ties, clock_ports):
    problems = []
    depths = []
    for name in flops:
        net = netlist.pin_net.get((name, "CLK"))
        if net is None or net in ties:
            problems.append(f"{name} CLK on {'the tie net ' + net if net else 'no net'}")
            continue
        root, stages, inversions, problem = netlist.source(net)
        if problem:
            problems.append(f"{name} CLK: {problem}")
        elif root[0] != "PIN" or root[1] not in clock_ports:
            where = f"port {root[1]}" if root[0] == "PIN" else f"{root[0]} ({netlist.components[root[0]]['master']})"
            problems.append(f"{name} CLK on {net} reaches {where}, not port {' or '.join(clock_ports)}")
        elif inversions % 2:
            problems.append(f"{name} CLK on {net} passes {inversions} inverters, so it is clocked on the falling edge")
        else:
            depths.append(stages)
    span = ""
    if depths:
        span = f", {min(depths)} stages" if min(depths) == max(depths) else f", {min(depths)} to {max(depths)} stages"
    findings.check("spare_used_clocks", problems,
                   f"CLK of {len(flops)} used flops from port {' or '.join(clock_ports)} through buffers and "
                   f"inverters alone, none gated or inverted{span}")


# A used flop's reset and scan enable must come from a source, and with the
# polarity, that also reaches those pins of the design's own scan flops.
def check_used_controls(findings, flops, netlist, ties):
    problems = []
    sources = {}
    own = [name for name in netlist.components
           if not name.startswith("spare_") and netlist.kind(name) == "scan"]
    for pin in ("RESET_B", "SCE"):
        found = set()
        for name in own:
            net = netlist.pin_net.get((name, pin))
            if net is not None:
                root, stages, inversions, problem = netlist.source(net)
                if root is not None:
                    found.add((root, inversions % 2))
        sources[pin] = found
    checked = 0
    for name in flops:
        for pin in ("RESET_B", "SCE"):
            if pin not in netlist.view(name):
                continue
            checked += 1
            net = netlist.pin_net.get((name, pin))
            if net is None or net in ties:
                problems.append(f"{name} {pin} on {'the tie net ' + net if net else 'no net'}")
                continue
            root, stages, inversions, problem = netlist.source(net)
            if problem:
                problems.append(f"{name} {pin}: {problem}")
            elif (root, inversions % 2) not in sources[pin]:
                problems.append(f"{name} {pin} on {net} comes from {root[0]} {root[1]}"
                                f"{' inverted' if inversions % 2 else ''}, which reaches no {pin} of the design's own flops")
    if not sources["RESET_B"] or not sources["SCE"]:
        problems.append(f"no reset or scan enable source among {len(own)} own scan flops")
    findings.check("spare_used_controls", problems,
                   f"{checked} RESET_B and SCE pins of used flops from the {len(sources['RESET_B'])} reset and "
                   f"{len(sources['SCE'])} scan enable sources of {len(own)} own scan flops")


# Chain inputs among the loads of a net: a flop's SCD, a lockup latch, a
# partition's scan input or a scan output port
def chain_loads(netlist, net, scan_in, scan_out):
    loads = []
    for inst, pin in netlist.loads(net):
        kind = "port" if inst == "PIN" else netlist.kind(inst)
        if ((kind == "scan" and pin == "SCD") or (kind == "latch" and inst.startswith("scan_lockup") and pin == "D")
                or (kind == "block" and pin.startswith(f"{scan_in}[")) or (kind == "port" and pin.startswith(f"{scan_out}["))):
            loads.append((inst, pin))
    return loads


def check_used_chains(findings, flops, netlist, ties, scan_in, scan_out):
    problems = []
    for name in flops:
        net = netlist.pin_net.get((name, "SCD"))
        if net is None or net in ties:
            problems.append(f"{name} SCD on {'the tie net ' + net if net else 'no net'}")
        else:
            root, stages, inversions, problem = netlist.source(net)
            kind = None if root is None else "port" if root[0] == "PIN" else netlist.kind(root[0])
            if problem:
                problems.append(f"{name} SCD: {problem}")
            elif root[0] == name or not (
                    (kind == "scan" and netlist.direction(*root) == "OUTPUT")
                    or (kind == "latch" and root[0].startswith("scan_lockup"))
                    or (kind == "block" and root[1].startswith(f"{scan_out}["))
                    or (kind == "port" and root[1].startswith(f"{scan_in}["))):
                problems.append(f"{name} SCD on {net} comes from {root[0]} {root[1]}, "
                                f"not from a flop, lockup latch, partition scan output or scan input")
            else:
                start = netlist.pin_net[root] if root[0] != "PIN" else net
                shared = [f"{inst} {pin}" for inst, pin in chain_loads(netlist, start, scan_in, scan_out) if inst != name]
                if shared:
                    problems.append(f"{name} SCD shares the chain output of {root[0]} {root[1]} with {', '.join(shared[:3])}")
        net = netlist.pin_net.get((name, "Q"))
        following = [] if net is None else chain_loads(netlist, net, scan_in, scan_out)
        if len(following) != 1 or following[0][0] == name:
            shown = ", ".join(f"{inst} {pin}" for inst, pin in following[:3]) or "none"
            problems.append(f"{name} Q on {net or 'no net'} reaches {len(following)} chain inputs ({shown}), not one")
    findings.check("spare_used_chains", problems,
                   f"{len(flops)} used flops in a scan chain, SCD from one flop, lockup latch, partition or scan "
                   f"input, Q to exactly one SCD, lockup latch, partition or scan output")


# Used on an ECO level in place of the coverage rule. Reports how far the
# logic is from the spares left, and fails only when that cannot be worked out.
def report_left(findings, logic, excluded, kinds, spares, components, macros, used, base_complete, complete,
                radius, path):
    judged = [cell for cell in logic if not any(inside(cell[1], box) for box in excluded)]
    problems = []
    if not judged:
        problems.append("no logic cell outside the halos and channels")
    if not base_complete:
        problems.append("no complete group at the base")
    rows = []
    for entry in kinds:
        centres = [centre_of(box_of(components[row["name"]], macros)) for row in spares
                   if row["cell"] == entry["cell"] and row["name"] not in used
                   and row["name"] in components and components[row["name"]]["x"] is not None]
        if not centres:
            problems.append(f"no unused {entry['kind']} left")
            continue
        if not judged:
            continue
        grid = Grid(centres)
        distance, name = max((grid.nearest(centre), name) for name, centre in judged)
        rows.append((entry["kind"], len(centres), distance, name))
    lost = []
    if judged and base_complete:
        for name, centre in judged:
            before, group = nearest_group(centre, base_complete)
            after = nearest_group(centre, complete)[0] if complete else math.inf
            if before <= radius < after:
                lost.append((name, centre, group.number, after))

    lines = [f"# {'kind':<10} {'unused':>6} {'worst (um)':>10}  logic cell"]
    lines += [f"  {kind:<10} {count:>6} {distance:>10.1f}  {name}" for kind, count, distance, name in rows]
    lines += ["", f"# logic cells with a complete group within {radius:.0f} um at the base and none now",
              f"# {'logic cell':<48} {'x (um)':>8} {'y (um)':>8}  base group  nearest complete now (um)"]
    lines += [f"  {name:<48} {centre[0]:>8.1f} {centre[1]:>8.1f}  {number:>10}  {after:>.1f}"
              for name, centre, number, after in sorted(lost)]
    for kind, count, distance, name in rows:
        print(f"FIGURE spare_left {kind:<8} {count:>4} unused, worst logic cell {distance:6.1f} um away ({name})")
    if path:
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    shown = ", ".join(name for name, *rest in sorted(lost)[:SHOWN])
    text = (f"{len(judged)} logic cells against the spares left of {len(kinds)} kinds, "
            f"{len(lost)} lost their last complete group within {radius:.0f} um")
    if lost:
        text += f" ({shown}{', ...' if len(lost) > SHOWN else ''})"
    findings.check("spare_left", problems, text)


def check_coverage(findings, logic, excluded, complete, radius):
    judged = [cell for cell in logic if not any(inside(cell[1], box) for box in excluded)]
    left_out = len(logic) - len(judged)
    if not complete:
        findings.check("spare_coverage", ["no complete group"], f"{len(judged)} logic cells")
        return
    if not judged:
        findings.check("spare_coverage", ["no logic cell outside the halos and channels"], f"{left_out} left out")
        return
    far = []
    for name, centre in judged:
        distance, group = nearest_group(centre, complete)
        far.append((distance, name, centre, group.number))
    far.sort(key=lambda entry: (-entry[0], entry[1]))
    problems = [f"{name} at ({centre[0]:.1f}, {centre[1]:.1f}) is {distance:.1f} um from group {number}"
                for distance, name, centre, number in far if distance > radius]
    distance, name, centre, number = far[0]
    text = (f"{len(judged)} logic cells judged, {left_out} left out in halos and channels, "
            f"worst {name} at {distance:.1f} um from complete group {number} (limit {radius:.0f} um)")
    if problems:
        text += f", {len(problems)} beyond"
    findings.check("spare_coverage", problems, text)


def check_regfile(findings, logic, prefix, complete, radius, wanted):
    cells = [centre for name, centre in logic if name.startswith(prefix)]
    if not cells:
        findings.check("spare_regfile", [f"no logic cell named {prefix}*"], "register file")
        return
    centre = (sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells))
    reaches = sorted((group.reach(centre), group.number) for group in complete)
    near = [pair for pair in reaches if pair[0] <= radius]
    shown = ", ".join(f"g{number} {reach:.0f}" for reach, number in reaches[:wanted + 1])
    problems = [] if len(near) >= wanted else [f"{len(near)} within {radius:.0f} um, {wanted} needed"]
    findings.check("spare_regfile", problems,
                   f"{len(near)} complete groups within {radius:.0f} um of the centre of {len(cells)} {prefix}* cells "
                   f"at ({centre[0]:.1f}, {centre[1]:.1f}), nearest {shown} um")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", default="flow/spares/mix.txt")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--used")
    parser.add_argument("--regfile")
    parser.add_argument("--regfile-groups", type=int, default=4)
    parser.add_argument("--radius", type=float, default=200.0)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--channel-max", type=float, default=70.0)
    parser.add_argument("--edge-keepout", type=float, help="the plan's keep-out along the die edge, with --macro-clearance")
    parser.add_argument("--macro-clearance", type=float, help="the plan's keep-out round every macro")
    parser.add_argument("--report-left", metavar="FILE")
    parser.add_argument("--clock-port", action="append")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()
    if (args.edge_keepout is None) != (args.macro_clearance is None):
        parser.error("--edge-keepout and --macro-clearance go together")

    try:
        kinds, tie_kind = read_mix(args.mix)
        spares = read_spares(args.spares)
        used = read_used(args.used)
        macros = defread.read_lef_macros(args.lef)
        pins = defread.read_lef_pins(args.lef)
        design = defread.read_def(args.def_path)
        nets = defread.read_def_nets(args.def_path)
    except (defread.ReadError, OSError, ValueError) as error:
        defread.fail(str(error))

    components = {c["name"]: c for c in design["components"]}
    missing = sorted({c["master"] for c in design["components"]} - macros.keys())
    if missing:
        defread.fail(f"masters in no LEF: {', '.join(missing[:SHOWN])}")
    no_pins = sorted({c["master"] for c in design["components"] if c["name"].startswith("spare_")} - pins.keys())
    if no_pins:
        defread.fail(f"no LEF pins of {', '.join(no_pins)}")
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net

    findings = Findings()
    listed = {row["name"] for row in spares}
    check_used(findings, [entry["name"] for entry in used], listed)
    entries = used
    used = {entry["name"] for entry in entries}
    groups = sorted({row["group"] for row in spares})

    check_groups(findings, kinds, spares, components, groups)
    check_ties(findings, kinds, tie_kind, groups, components, pins, pin_net, nets, used)
    check_outputs(findings, kinds, tie_kind, groups, components, pins, pin_net, nets, used)
    check_scan(findings, kinds, tie_kind, groups, components, pins, pin_net, used)
    check_places(findings, spares, components)

    # Spares used by an ECO
    if entries:
        netlist = Netlist(nets, components, pins, macros)
        ties = tie_net_names(groups, tie_kind, pin_net)
        tie_cell = next(entry["cell"] for entry in kinds if entry["kind"] == tie_kind)
        check_used_pins(findings, entries, netlist, ties, tie_cell)
        flops = [name for name in sorted(used) if name in components and netlist.kind(name) == "scan"]
        if flops:
            check_used_clocks(findings, flops, netlist, ties, args.clock_port or ["clk"])
            check_used_controls(findings, flops, netlist, ties)
            check_used_chains(findings, flops, netlist, ties, args.scan_in, args.scan_out)

    # Logic cells, macros and complete groups
    logic, macro_boxes = [], []
    unplaced = []
    placed_cells, placed_area = 0, 0.0
    for component in design["components"]:
        kind = macros[component["master"]]["class"] or ""
        if component["x"] is None:
            if kind.startswith("CORE") or kind.startswith("BLOCK"):
                unplaced.append(component["name"])
            continue
        box = box_of(component, macros)
        if kind.startswith("BLOCK"):
            macro_boxes.append(box)
        if kind.startswith("CORE") and kind != "CORE SPACER":
            placed_cells += 1
            placed_area += (box[2] - box[0]) * (box[3] - box[1])
        if kind == "CORE" and not component["name"].startswith("spare_"):
            logic.append((component["name"], centre_of(box)))
    if unplaced:
        findings.check("spare_coverage", [f"{name} unplaced" for name in unplaced], f"{len(unplaced)} cells unplaced")

    # A group complete at the base has every member placed as in the mix. It
    # stays complete while no member is used.
    base_complete, complete = [], []
    for group in groups:
        names = members_of(group, kinds)
        if any(name not in components or components[name]["x"] is None
               or components[name]["master"] != cell for name, (kind, cell, high) in names.items()):
            continue
        entry = Group(group, [centre_of(box_of(components[name], macros)) for name in names])
        base_complete.append(entry)
        if not used & names.keys():
            complete.append(entry)
    if args.edge_keepout is not None:
        boxes = keepout_boxes(design["die"], macro_boxes, args.edge_keepout, args.macro_clearance, args.channel_max)
        check_keepouts(findings, spares, components, macros, boxes, args.edge_keepout, args.macro_clearance)
    excluded, channels = excluded_boxes(macro_boxes, args.halo, args.channel_max)
    print(f"FIGURE complete_groups {len(complete)} of {len(groups)}, {len(macro_boxes)} macros, {channels} channels")
    if args.report_left:
        report_left(findings, logic, excluded, kinds, spares, components, macros, used, base_complete, complete,
                    args.radius, args.report_left)
    else:
        check_coverage(findings, logic, excluded, complete, args.radius)
    if args.regfile:
        check_regfile(findings, logic, args.regfile, complete, args.radius, args.regfile_groups)

    # Figures
    present = [components[row["name"]] for row in spares if row["name"] in components]
    spare_area = sum(macros[c["master"]]["width"] * macros[c["master"]]["height"] for c in present)
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_cells {len(present)}")
    print(f"FIGURE spare_area_um2 {spare_area:.1f}")
    if placed_cells:
        print(f"FIGURE spare_share {100.0 * len(present) / placed_cells:.2f}% of {placed_cells} placed cells, "
              f"{100.0 * spare_area / placed_area:.2f}% of their {placed_area:.0f} um2 (fill left out)")

    if findings.errors:
        print("SPARE CHECK FAIL")
        sys.exit(1)
    print("SPARE CHECK PASS")


if __name__ == "__main__":
    main()
