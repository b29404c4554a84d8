#!/usr/bin/env python3
# ============================================================================
# idle_power.py: idle against full-load standard-cell power
# ============================================================================
# The window and trim commands prepare one activity dump of a bench run.
# The report command fails over the limit unless signoff/pending lists
# idle_power, and fails as stale when the key is listed and the limit holds.

import argparse
import fnmatch
import json
import os
import re
import sys

KEY = "idle_power"

FIGURE    = re.compile(r"^FIGURE (\w+) (-?\d+)$")
TIMESCALE = re.compile(rb"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end")
UNIT_FS   = {"fs": 1, "ps": 1000, "ns": 1000000, "us": 1000000000}

GROUP     = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;')
TOKEN     = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)

CATEGORIES = (
    "core clock tree",
    "registers on ungated clocks",
    "registers behind clock gates",
    "AXI port",
    "other logic",
)


def fail(message):
    sys.exit(f"idle_power: {message}")


# ============================================================================
# Window and dump
# ============================================================================

def read_window(run, log_path):
    figures = {}
    with open(log_path) as stream:
        for line in stream:
            match = FIGURE.match(line.strip())
            if match:
                figures[match.group(1)] = int(match.group(2))
    names = (f"{run}_start_ns", f"{run}_end_ns")
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{log_path} lacks FIGURE {' and '.join(missing)}")
    start, end = figures[names[0]], figures[names[1]]
    if end <= start:
        fail(f"{log_path}: the window {start} to {end} ns is empty")
    return start, end


def command_window(args):
    start, end = read_window(args.run, args.log)
    print(start, end)


def find_forward(stream, pattern, offset, chunk=1 << 24):
    """Offset of the first pattern at or after offset, or -1."""
    stream.seek(offset)
    carry = b""
    base = offset
    while True:
        block = stream.read(chunk)
        if not block:
            return -1
        text = carry + block
        index = text.find(pattern)
        if index >= 0:
            return base - len(carry) + index
        carry = text[-len(pattern):]
        base += len(block)


def command_trim(args):
    with open(args.window) as stream:
        expected = tuple(int(word) for word in stream.read().split())
    found = read_window(args.run, args.log)
    if found != expected:
        fail(f"the dump run printed the window {found}, the first run {expected}")
    start, end = found

    with open(args.vcd, "r+b") as stream:
        header_end = find_forward(stream, b"$enddefinitions", 0)
        if header_end < 0:
            fail(f"{args.vcd} has no header")
        stream.seek(0)
        match = TIMESCALE.search(stream.read(header_end))
        if not match:
            fail(f"{args.vcd} has no time scale")
        tick_fs = int(match.group(1)) * UNIT_FS[match.group(2).decode()]
        start_ticks = start * 1000000 // tick_fs
        end_ticks = end * 1000000 // tick_fs

        first = find_forward(stream, b"\n#", header_end)
        if first < 0:
            fail(f"{args.vcd} holds no time stamp")
        stream.seek(first + 2)
        first_stamp = int(stream.readline())
        if first_stamp != start_ticks:
            fail(f"{args.vcd} opens at {first_stamp}, not at the window start {start_ticks}")

        close = find_forward(stream, b"\n$dumpoff", header_end)
        if close < 0:
            fail(f"{args.vcd} was never closed: the run ended before {end} ns")
        tail_start = max(header_end, close - (1 << 26))
        stream.seek(tail_start)
        tail = stream.read(close - tail_start)
        stamps = re.findall(rb"\n#(\d+)", tail)
        if not stamps:
            fail(f"{args.vcd} has no time stamp before its close")
        last_stamp = int(stamps[-1])
        if last_stamp > end_ticks:
            fail(f"{args.vcd} holds changes at {last_stamp}, after the window end {end_ticks}")

        # Everything from $dumpoff on is unknown values and later time stamps.
        stream.truncate(close + 1)
        if last_stamp != end_ticks:
            stream.seek(0, os.SEEK_END)
            stream.write(b"#%d\n" % end_ticks)
    print(f"{args.vcd}: {start} to {end} ns, {os.path.getsize(args.vcd) / 1e6:.0f} MB")


# ============================================================================
# Cells and netlists
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False
        self.macro = False


def read_liberty(path, macro):
    cells = {}
    stack = []
    cell = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            group = GROUP.match(text)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells[name] = Cell(name)
                    cell.macro = macro
                elif kind in ("ff", "latch") and cell:
                    cell.sequential = True
                text = text[group.end():]
            attribute = ATTRIBUTE.match(text)
            if attribute and cell and len(stack) >= 3 and stack[2][0] in ("pin", "bus"):
                pin = stack[2][1]
                if attribute.group(1) == "direction":
                    cell.directions[pin] = attribute.group(2)
                elif attribute.group(1) == "clock" and attribute.group(2) == "true":
                    cell.clocks.add(pin)
            if attribute and cell and len(stack) == 2 and attribute.group(1) == "clock_gating_integrated_cell":
                cell.clock_gate = True
            for _ in range(text.count("}") - text.count("{")):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = []

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def tokenize(path):
    with open(path) as stream:
        text = stream.read()
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped:
            yield ("name", escaped)
        elif word:
            yield ("name", word)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def read_netlist(path, modules):
    tokens = list(tokenize(path))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected and token[1] != expected:
            fail(f"{path}: '{expected}' expected, '{token[1]}' found")
        position += 1
        return token

    def expression(module):
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while peek()[1] != "}":
                bits += expression(module)
                if peek()[1] == ",":
                    take(",")
            take("}")
            return bits
        if kind == "constant":
            take()
            return [value]
        if kind != "name":
            return []
        take()
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            low = high
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
            take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)

    while peek()[0] != "end":
        take("module")
        name = take()[1]
        module = modules[name] = Module(name)
        while take()[1] != ";":
            pass
        while peek()[1] != "endmodule":
            kind, word = take()
            if word in ("input", "output", "inout", "wire"):
                bus = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    bus = (high, low)
                while True:
                    name = take()[1]
                    if bus:
                        module.buses[name] = bus
                    if word != "wire":
                        module.ports[name] = word
                    if take()[1] == ";":
                        break
            elif word == "assign":
                fail(f"{path}: assign statements are not read")
            else:
                name = take()[1]
                take("(")
                connections = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    connections[pin] = expression(module)
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((word, name, connections))
        take("endmodule")


class Design:
    """The flat view of the top and its partitions, leaf cells only."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.top = modules[top]
        self.instances = {}
        self.unviewed = set()
        self.drivers = {}
        self.loads = {}
        self.flatten(modules, self.top, "", {})
        for port, direction in self.top.ports.items():
            for bit in self.top.bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))

    def flatten(self, modules, module, prefix, port_map):
        def resolve(bit):
            if "'" in bit:
                return bit
            return port_map.get(bit, prefix + bit)

        for cell_name, name, connections in module.instances:
            if cell_name in modules:
                child = modules[cell_name]
                child_map = {}
                for pin, bits in connections.items():
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(bits):
                        fail(f"{prefix}{name}.{pin}: {len(bits)} bits on a port of {len(port_bits)}")
                    child_map.update(zip(port_bits, (resolve(bit) for bit in bits)))
                self.flatten(modules, child, f"{prefix}{name}/", child_map)
                continue
            cell = self.cells.get(cell_name)
            if cell is None:
                if connections:
                    fail(f"no Liberty view of {cell_name} ({prefix}{name})")
                self.unviewed.add(prefix + name)
                continue
            full = prefix + name
            pins = {}
            for pin, bits in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    fail(f"{cell_name} has no pin {pin} in its Liberty view")
                nets = [resolve(bit) for bit in bits]
                pins[pin] = nets
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (full, pin)
                    else:
                        self.loads.setdefault(net, []).append((full, pin))
            self.instances[full] = (cell, pins)

    def inputs(self, instance):
        cell, pins = self.instances[instance]
        return [net for pin, nets in pins.items() if cell.directions[pin] != "output" for net in nets]

    def outputs(self, instance):
        cell, pins = self.instances[instance]
        return [net for pin, nets in pins.items() if cell.directions[pin] == "output" for net in nets]


# ============================================================================
# Contributors
# ============================================================================

def trace_clocks(design):
    """Root port and nearest gate of every clock pin; the cells on the way."""
    roots = {}
    tree = {}

    def trace(net):
        if net in roots:
            return roots[net]
        driver = design.drivers.get(net)
        if driver is None:
            result = (f"undriven {net}", None)
        elif driver[0] == "port":
            result = (net, None)
        else:
            instance = driver[0]
            cell, pins = design.instances[instance]
            inputs = [pin for pin in pins if cell.directions[pin] != "output"]
            if cell.clock_gate:
                clock_pin = next(iter(cell.clocks))
                root, _gate = trace(pins[clock_pin][0])
                result = (root, instance)
            elif not cell.sequential and not cell.macro and len(inputs) == 1:
                result = trace(pins[inputs[0]][0])
            else:
                result = (f"logic {instance}", None)
            if not result[0].startswith("logic "):
                tree[instance] = result[0]
        roots[net] = result
        return result

    registers = {}
    for instance, (cell, pins) in design.instances.items():
        for pin in cell.clocks:
            if pin in pins and pins[pin]:
                root, gate = trace(pins[pin][0])
                if cell.sequential and not cell.clock_gate:
                    registers[instance] = (root, gate)
    return registers, tree


def is_spare(instance, patterns):
    leaf = re.split(r"[/.]", instance)[-1]
    return any(fnmatch.fnmatchcase(leaf, pattern) for pattern in patterns)


def classify(design, axi_clock, axi_ports, spares=()):
    registers, tree = trace_clocks(design)
    # Spare cells, whose clock pins are tied low, form a group of their own.
    category = {instance: "spare cells" for instance in design.instances if spares and is_spare(instance, spares)}
    if spares and not category:
        fail(f"no cell matches {', '.join(spares)}")
    registers = {instance: value for instance, value in registers.items() if instance not in category}
    strange = sorted({root for root, _gate in registers.values() if root not in design.top.ports})
    if strange:
        fail(f"register clocks from outside the clock ports: {', '.join(strange[:5])}")

    for instance, (cell, _pins) in design.instances.items():
        if cell.macro:
            category[instance] = "macro"
    for instance, root in tree.items():
        category[instance] = "AXI port" if root == axi_clock else "core clock tree"
    for instance, (root, gate) in registers.items():
        if root == axi_clock:
            category[instance] = "AXI port"
        elif gate is None:
            category[instance] = "registers on ungated clocks"
        else:
            category[instance] = "registers behind clock gates"

    # Logic joins the port when everything it drives belongs to the port.
    def belongs(load):
        instance, pin = load
        if instance == "port":
            return any(fnmatch.fnmatchcase(pin, pattern) for pattern in axi_ports)
        return category.get(instance) == "AXI port"

    pending = [instance for instance, name in category.items() if name == "AXI port"]
    pending += [design.drivers[bit][0] for port in design.top.ports for bit in design.top.bits(port)
                if any(fnmatch.fnmatchcase(bit, pattern) for pattern in axi_ports)
                and design.drivers.get(bit, ("port",))[0] != "port"]
    while pending:
        instance = pending.pop()
        if instance in design.instances and instance not in category:
            outputs = design.outputs(instance)
            if outputs and all(belongs(load) for net in outputs for load in design.loads.get(net, [])):
                category[instance] = "AXI port"
        if category.get(instance) != "AXI port":
            continue
        for net in design.inputs(instance):
            driver = design.drivers.get(net)
            if driver and driver[0] != "port" and driver[0] not in category:
                pending.append(driver[0])

    for instance in design.instances:
        category.setdefault(instance, "other logic")
    return category, registers


# ============================================================================
# Report
# ============================================================================

def read_power(prefix):
    try:
        with open(f"{prefix}.groups.json") as stream:
            groups = json.load(stream)
        with open(f"{prefix}.instances.json") as stream:
            instances = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"power report of {prefix}: {error}")
    for group in ("Macro", "Pad", "Total"):
        if group not in groups or "total" not in groups[group]:
            fail(f"{prefix}.groups.json lacks the {group} total")
    cells_w = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    power = {}
    for entry in instances:
        name = entry["name"].replace("\\", "")
        power[name] = tuple(entry[part] for part in ("internal", "switching", "leakage", "total"))
    return cells_w, power


def read_annotation(path):
    counts = {}
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = re.match(r"^(\S+)\s+(\d+)\s*$", line.strip())
            if not match:
                fail(f"{path}: unparsed line: {line.strip()}")
            counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        fail(f"{path} lacks the vcd or unannotated count")
    return counts["vcd"], sum(counts.values())


def listed(path):
    try:
        with open(path) as stream:
            return any(line.split()[:1] == [KEY] for line in stream)
    except FileNotFoundError:
        return False


def command_report(args):
    cells = read_liberty(args.liberty, macro=False)
    for path in args.macro_liberty:
        cells.update(read_liberty(path, macro=True))
    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    design = Design(modules, args.top, cells)
    category, registers = classify(design, args.axi_clock, args.axi_ports, args.spares)
    categories = CATEGORIES + (("spare cells",) if args.spares else ())

    runs = {}
    for run, prefix in (("idle", args.idle), ("workload", args.workload)):
        cells_w, power = read_power(prefix)
        unknown = sorted(name for name, values in power.items()
                         if name not in design.instances and (name not in design.unviewed or values[3]))
        if unknown:
            fail(f"{prefix}: {len(unknown)} cells that the netlists lack, such as {unknown[0]}")
        missing = sorted(set(design.instances) - set(power))
        if missing:
            fail(f"{prefix}: no power for {len(missing)} cells, such as {missing[0]}")
        sums = {name: 0.0 for name in categories}
        for instance, values in power.items():
            if instance in category and category[instance] != "macro":
                sums[category[instance]] += values[3]
        total = sum(sums.values())
        if abs(total - cells_w) > 0.005 * cells_w:
            fail(f"{prefix}: the cells add up to {total * 1e3:.3f} mW against {cells_w * 1e3:.3f} mW in the groups")
        annotated, pins = read_annotation(f"{prefix}.annotation.txt")
        share = annotated / pins if pins else 0.0
        with open(f"{prefix}.window") as stream:
            window = stream.read().split()
        runs[run] = (cells_w, sums, share, annotated, pins, window)

    counts = {name: 0 for name in categories}
    for instance, name in category.items():
        if name in counts:
            counts[name] += 1
    ungated = sum(1 for root, gate in registers.values() if gate is None and root != args.axi_clock)

    idle_w, idle_sums = runs["idle"][0], runs["idle"][1]
    load_w, load_sums = runs["workload"][0], runs["workload"][1]
    if idle_w <= 0 or load_w <= 0:
        fail(f"no standard-cell power: idle {idle_w} W, workload {load_w} W")
    ratio = 100.0 * idle_w / load_w

    print(f"{'':30}{'cells':>8}{'idle mW':>12}{'share':>8}{'workload mW':>14}{'share':>8}")
    for name in categories:
        print(f"{name:30}{counts[name]:8d}{idle_sums[name] * 1e3:12.3f}{100 * idle_sums[name] / idle_w:7.1f}%"
              f"{load_sums[name] * 1e3:14.3f}{100 * load_sums[name] / load_w:7.1f}%")
    print(f"{'standard cells':30}{sum(counts.values()):8d}{idle_w * 1e3:12.3f}{'':8}{load_w * 1e3:14.3f}")
    print(f"registers on ungated core clocks: {ungated} of {len(registers)}")
    macros = sum(1 for name in category.values() if name == "macro")
    print(f"macros: {macros} x {args.macro_mw:g} mW = {macros * args.macro_mw:g} mW, a fixed estimate outside the ratio")
    for run, (cells_w, _sums, share, annotated, pins, window) in runs.items():
        print(f"{run}: {window[0]} to {window[1]} ns, {annotated} of {pins} pins from the dump ({100 * share:.1f}%)")

    failures = []
    for run, (_cells_w, _sums, share, _annotated, _pins, _window) in runs.items():
        if share < args.min_annotated:
            failures.append(f"only {100 * share:.1f}% of the pins have {run} activity from the dump")
    print(f"idle {idle_w * 1e3:.3f} mW, workload {load_w * 1e3:.3f} mW, ratio {ratio:.2f}% (limit {args.limit:g}%)")

    if failures:
        for failure in failures:
            print(f"IDLE POWER FAIL: {failure}")
        return 1
    over = ratio > args.limit
    pending = listed(args.pending)
    if over and not pending:
        print(f"IDLE POWER FAIL: ratio {ratio:.2f}% over {args.limit:g}%, not listed as {KEY}")
        return 1
    if pending and not over:
        print(f"IDLE POWER FAIL: {KEY} is listed in {args.pending}, but the ratio holds")
        return 1
    print(f"IDLE POWER {'OPEN' if over else 'PASS'}: {ratio:.2f}%")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window")
    window.add_argument("run")
    window.add_argument("log")

    trim = commands.add_parser("trim")
    trim.add_argument("run")
    trim.add_argument("log")
    trim.add_argument("window")
    trim.add_argument("vcd")

    report = commands.add_parser("report")
    report.add_argument("--idle", required=True)
    report.add_argument("--workload", required=True)
    report.add_argument("--netlist", action="append", required=True)
    report.add_argument("--top", required=True)
    report.add_argument("--liberty", required=True)
    report.add_argument("--macro-liberty", action="append", default=[])
    report.add_argument("--axi-clock", required=True)
    report.add_argument("--axi-ports", nargs="+", required=True)
    report.add_argument("--limit", type=float, required=True)
    report.add_argument("--min-annotated", type=float, default=0.95)
    report.add_argument("--macro-mw", type=float, required=True)
    report.add_argument("--pending", default="signoff/pending")
    report.add_argument("--spares", action="append", default=[], help="name pattern of spare cells")

    args = parser.parse_args()
    if args.command == "window":
        command_window(args)
    elif args.command == "trim":
        command_trim(args)
    else:
        sys.exit(command_report(args))


if __name__ == "__main__":
    main()
