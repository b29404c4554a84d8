#!/usr/bin/env python3
# ============================================================================
# check_scan.py: scan chains of a stitched netlist
# ============================================================================

import argparse
import fnmatch
import re
import sys


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif macro and pin and words[0] == "DIRECTION":
                    macros[macro][pin]["direction"] = words[1]
                elif macro and pin and words[0] == "USE":
                    macros[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        with open(path, errors="replace") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped))
            elif name is not None:
                self.tokens.append(("name", name))
            elif constant is not None:
                self.tokens.append(("constant", constant))
            elif number is not None:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("symbol", symbol))
        self.position = 0
        self.parse()
        del self.tokens

    def fail(self, message):
        raise ReadError(f"{self.path}: {message} (token {self.position})")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.position += 1
        return token[1]

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def bits_of(self, name, selected=None):
        if selected is not None:
            high, low = selected
        elif name in self.ranges:
            high, low = self.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()])
            return [f"constant{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        if kind != "name":
            self.fail(f"unexpected '{value}' in a connection")
        self.take()
        return self.bits_of(value, self.parse_range())

    def parse(self):
        self.take("module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                selected = self.parse_range()
                while True:
                    name = self.take()
                    if selected:
                        self.ranges[name] = selected
                    if keyword != "wire":
                        for bit in self.bits_of(name):
                            self.ports[bit] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.parse_expression()
                    self.take(")")
                    pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[name] = (keyword, pins)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, macros, partition):
        self.netlist = netlist
        self.macros = macros
        self.partition = partition
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.kinds = {}
        for name, (master, connections) in netlist.instances.items():
            if master not in macros:
                raise ReadError(f"{netlist.path}: master {master} of {name} is in no LEF given")
            self.masters[name] = master
            pins = {}
            for pin, bits in connections.items():
                declared = sorted((p for p in macros[master] if p == pin or p.startswith(pin + "[")),
                                  key=lambda p: int(p[len(pin) + 1:-1]) if "[" in p else 0, reverse=True)
                if not declared and bits:
                    raise ReadError(f"{netlist.path}: {master} has no pin {pin} ({name})")
                if bits and len(bits) != len(declared):
                    raise ReadError(f"{netlist.path}: {name}/{pin} has {len(bits)} bits for {len(declared)} pins")
                for lef_pin, bit in zip(declared, bits):
                    net = self.net(bit)
                    pins[lef_pin] = net
                    if macros[master][lef_pin]["direction"] == "OUTPUT":
                        self.drivers.setdefault(net, []).append((name, lef_pin))
            self.pins[name] = pins
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.net(port), []).append((None, port))

    def net(self, bit):
        seen = set()
        while bit in self.netlist.aliases and bit not in seen:
            seen.add(bit)
            bit = self.netlist.aliases[bit]
        return bit

    def signal_pins(self, name, direction):
        pins = self.macros[self.masters[name]]
        return [p for p, data in pins.items() if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]

    def kind(self, name):
        if name not in self.kinds:
            self.kinds[name] = self.classify(name)
        return self.kinds[name]

    def classify(self, name):
        master = self.masters[name]
        pins = self.macros[master]
        if master == self.partition:
            return "partition"
        if "SCD" in pins and "SCE" in pins:
            return "scan"
        if re.search(r"__e?df", master):
            return "flop"
        if re.search(r"__dl[xr]", master):
            return "latch"
        if "GCLK" in pins:
            return "gate"
        if len(self.signal_pins(name, "INPUT")) == 1 and len(self.signal_pins(name, "OUTPUT")) == 1:
            return "repeater"
        return "logic"

    # Source of a net through buffers and inverters:
    # (port name or None, instance or None, pin, inversions)
    def source(self, net):
        inversions = 0
        for _ in range(1000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, None, f"{len(drivers)} drivers on {net}", inversions
            name, pin = drivers[0]
            if name is None:
                return pin, None, None, inversions
            if self.kind(name) != "repeater":
                return None, name, pin, inversions
            if "inv" in self.masters[name]:
                inversions += 1
            net = self.pins[name].get(self.signal_pins(name, "INPUT")[0])
            if net is None:
                return None, None, f"{name} has no input", inversions
        return None, None, f"repeater loop at {net}", inversions

    # Clock root of a clock pin, through repeaters and clock gates
    def clock_root(self, name, pin):
        net = self.pins[name].get(pin)
        inversions = 0
        while net is not None:
            port, driver, driver_pin, count = self.source(net)
            inversions += count
            if port is not None:
                return port, inversions % 2
            if driver is None or self.kind(driver) != "gate":
                break
            net = self.pins[driver].get("CLK")
        return None, 0


# ----------------------------------------------------------------------------
# Chains of one level
# ----------------------------------------------------------------------------

def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_level(design, label, chains, scan_in, scan_out, scan_enable, sync_patterns, inner, faults, exclude=(),
                used=()):
    level_faults = []

    def fault(text):
        level_faults.append(f"{label}: {text}")

    # Spare flops stay off the chains by name. The spare check judges them.
    flops = sorted(name for name in design.masters if design.kind(name) == "scan")
    if exclude:
        left_out = [name for name in flops if any(fnmatch.fnmatchcase(name, p) for p in exclude)
                    and name not in used]
        print(f"{label}: {len(left_out)} scan flops left out by name ({', '.join(exclude)})")
        if used:
            counted = [name for name in flops if name in used]
            print(f"{label}: {len(counted)} used spare flops counted like any other")

        if not left_out:
            fault(f"no scan flop matches {', '.join(exclude)}")
        flops = [name for name in flops if name not in set(left_out)]
    plain = sorted(name for name in design.masters if design.kind(name) == "flop")
    if plain:
        fault(f"{len(plain)} flops without scan, such as {', '.join(plain[:3])}")
    if not flops:
        fault("no scan flops")

    for name in flops:
        port, _, _, inversions = design.source(design.pins[name].get("SCE"))
        if port != scan_enable or inversions % 2:
            fault(f"SCE of {name} does not come from {scan_enable}")
            break

    matched = {pattern: [name for name in flops if fnmatch.fnmatchcase(name, pattern)] for pattern in sync_patterns}
    sync_first = {name for names in matched.values() for name in names}

    partitions = sorted((name for name in design.masters if design.kind(name) == "partition"), key=natural_key)
    width = len(inner["chains"]) if inner else 0
    if inner and width * len(partitions) != chains:
        fault(f"{len(partitions)} partitions with {width} chains each, for {chains} chains")
    for name in partitions:
        port, _, _, inversions = design.source(design.pins[name].get(scan_enable))
        if port != scan_enable or inversions % 2:
            fault(f"{name}/{scan_enable} does not come from {scan_enable}")

    clock_of = {}
    for name in flops:
        root = design.clock_root(name, "CLK")
        clock_of[name] = root[0]
        if root[0] is None or root[1]:
            fault(f"clock of {name} does not trace to a port without inversion")

    placed = {}
    results = []
    for chain in range(chains):
        port_in, port_out = f"{scan_in}[{chain}]", f"{scan_out}[{chain}]"
        if design.netlist.ports.get(port_out) != "output" or design.netlist.ports.get(port_in) != "input":
            fault(f"chain {chain}: no ports {port_in} and {port_out}")
            continue

        # walk back from the output port
        elements = []
        visited = set()
        inversions = 0
        net = design.net(port_out)
        broken = None
        for _ in range(len(design.masters) + 2):
            port, name, pin, count = design.source(net)
            inversions += count
            if port is not None:
                if port != port_in:
                    broken = f"begins at port {port}"
                break
            if name is None:
                broken = f"broken: {pin}"
                break
            kind = design.kind(name)
            if kind == "scan":
                if pin == "Q_N":
                    inversions += 1
                elements.append(("flop", name, None))
                net = design.pins[name].get("SCD")
            elif kind == "latch":
                elements.append(("lockup", name, None))
                net = design.pins[name].get("D")
            elif kind == "partition" and pin.startswith(f"{scan_out}["):
                index = int(pin[len(scan_out) + 1:-1])
                elements.append(("partition", name, index))
                net = design.pins[name].get(f"{scan_in}[{index}]")
            else:
                broken = f"passes {name} ({design.masters[name]}/{pin})"
                break
            if net is None:
                broken = f"{name} has no scan input"
                break
            if elements[-1] in visited:
                broken = f"loops at {name}"
                break
            visited.add(elements[-1])
        else:
            broken = "does not end"
        if broken:
            fault(f"chain {chain} {broken}")
        elements.reverse()

        # partition chain as planned
        segments = [(name, index) for kind, name, index in elements if kind == "partition"]
        if inner:
            expected = [(partitions[chain // width], chain % width)] if chain // width < len(partitions) else []
            if segments != expected:
                fault(f"chain {chain} runs through {segments}, planned {expected}")

        # clock sections and lockup latches
        clock = None
        lockup = None
        sections = []
        for kind, name, index in elements:
            if kind == "lockup":
                if lockup is not None:
                    fault(f"chain {chain}: lockup {name} follows lockup {lockup[0]}")
                root = design.clock_root(name, "GATE_N")
                if "GATE_N" not in design.pins[name] or root[1]:
                    fault(f"chain {chain}: {name} is not a latch open while its clock is low")
                lockup = (name, root[0])
                continue
            if kind == "partition":
                entry = design.clock_root(name, inner["chains"][index]["entry"])[0]
                leave = design.clock_root(name, inner["chains"][index]["exit"])[0]
            else:
                entry = leave = clock_of[name]
            if clock is not None and entry != clock and (lockup is None or lockup[1] != clock):
                fault(f"chain {chain}: clock changes from {clock} to {entry} at {name} without a lockup on {clock}")
            if lockup is not None and (clock is None or entry == clock):
                fault(f"chain {chain}: lockup {lockup[0]} where the clock does not change")
            if lockup is not None:
                sections.append(f"lockup {lockup[1]}")
            lockup = None
            if kind == "partition":
                sections.append(f"{name} chain {index}")
            elif sections and sections[-1].startswith(f"{entry} "):
                sections[-1] = f"{entry} {int(sections[-1].split()[-1]) + 1}"
            else:
                sections.append(f"{entry} 1")
            clock = leave
        if lockup is not None:
            fault(f"chain {chain}: lockup {lockup[0]} ends the chain")

        # synchronizer first stages
        for position, (kind, name, index) in enumerate(elements):
            if name not in sync_first:
                continue
            if position == len(elements) - 1:
                fault(f"chain {chain} ends on the synchronizer first stage {name}")
            elif elements[position + 1][0] != "flop":
                fault(f"chain {chain}: synchronizer first stage {name} feeds {elements[position + 1][1]}")

        own = [name for kind, name, index in elements if kind == "flop"]
        for name in own:
            placed.setdefault(name, []).append(chain)
        length = len(own) + sum(inner["chains"][index]["length"] for kind, name, index in elements if kind == "partition")
        lockups = sum(1 for kind, name, index in elements if kind == "lockup")
        results.append({"length": length, "own": len(own), "lockups": lockups, "inversions": inversions,
                        "entry": clock_of[own[0]] if own else None,
                        "exit": clock_of[own[-1]] if own else None,
                        "last": elements[-1][1] if elements else "-",
                        "sections": ", ".join(sections)})
        print(f"{label:<12} chain {chain}  {length:5d} flops ({len(own):4d} here)  {lockups} lockups  "
              f"{inversions:2d} inversions  sections: {results[-1]['sections']}  last: {results[-1]['last']}")

    # every flop on exactly one chain, chains balanced
    missing = [name for name in flops if name not in placed]
    twice = [name for name, found in placed.items() if len(found) > 1]
    if missing:
        fault(f"{len(missing)} flops on no chain, such as {', '.join(missing[:3])}")
    if twice:
        fault(f"{len(twice)} flops on several chains, such as {', '.join(twice[:3])}")
    own_lengths = [result["own"] for result in results]
    if own_lengths and max(own_lengths) - min(own_lengths) > 1:
        fault(f"chains hold {min(own_lengths)} to {max(own_lengths)} flops of this level, more than one apart")
    for pattern, names in matched.items():
        if not names:
            fault(f"no flop matches the synchronizer stage {pattern}")

    for text in level_faults:
        print(f"FAIL  {text}")
    faults += level_faults
    return {"chains": results}


# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------
# The stitch writes one row for each chain: its own flops, lockups, wire,
# first and last flop, and clock sections.

REPORT_HEADER = re.compile(r"^chain\s+flops\s+lockups\s")
REPORT_ROW    = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+[\d.]+\s+\S+\s+\S+\s+(.*)$")


def read_report(path):
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines or not REPORT_HEADER.match(lines[0]):
        raise ReadError(f"{path}: no chain table header")
    rows = {}
    for line in lines[1:]:
        match = REPORT_ROW.match(line)
        if not match:
            raise ReadError(f"{path}: unparsed line: {line}")
        chain = int(match.group(1))
        if chain in rows:
            raise ReadError(f"{path}: chain {chain} listed twice")
        rows[chain] = {"own": int(match.group(2)), "lockups": int(match.group(3)),
                       "sections": match.group(4).strip()}
    return rows


# The traced chains must be those that the report states.
def compare_report(results, path, faults):
    rows = read_report(path)
    if sorted(rows) != list(range(len(results))):
        faults.append(f"{path} lists chains {sorted(rows)}, the netlist has {len(results)}")
        return
    for chain, result in enumerate(results):
        row = rows[chain]
        for key in ("own", "lockups", "sections"):
            if row[key] != result[key]:
                faults.append(f"chain {chain}: {key} {row[key]} in {path}, {result[key]} traced")


# Each chain may differ from the reference by a few flops of this level.
def compare_reference(results, path, most, faults):
    rows = read_report(path)
    if sorted(rows) != list(range(len(results))):
        faults.append(f"{path} lists chains {sorted(rows)}, the netlist has {len(results)}")
        return
    print(f"{'chain':<8} {'reference':>9} {'traced':>7} {'change':>7}")
    for chain, result in enumerate(results):
        change = result["own"] - rows[chain]["own"]
        print(f"{chain:<8} {rows[chain]['own']:9d} {result['own']:7d} {change:+7d}")
        if abs(change) > most:
            faults.append(f"chain {chain}: {change:+d} flops against {path}, more than {most}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition", help="netlist of the hardened partition")
    parser.add_argument("--partition-chains", type=int)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sync-first", action="append", default=[], help="pattern of a synchronizer's first stage")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", help="the stitch's chain report of this netlist")
    parser.add_argument("--reference", help="chain report of an earlier release")
    parser.add_argument("--max-change", type=int, default=1, help="flops that a chain may gain or lose")
    parser.add_argument("--exclude", action="append", default=[], help="name pattern of flops left off the chains")
    parser.add_argument("--used", help="list of used spares, whose flops are counted despite --exclude")
    args = parser.parse_args()
    if args.partition and not args.partition_chains:
        parser.error("--partition needs --partition-chains")

    faults = []
    try:
        macros = read_lef_pins(args.lef)
        inner = None
        partition = None
        if args.partition:
            inner_netlist = Netlist(args.partition)
            partition = inner_netlist.module
            inner = check_level(Design(inner_netlist, macros, None), partition, args.partition_chains,
                                args.scan_in, args.scan_out, args.scan_enable, [], None, faults, args.exclude)
        netlist = Netlist(args.netlist)
        if partition and partition not in macros:
            raise ReadError(f"no LEF view of the partition {partition}")
        used = set()
        if args.used:
            with open(args.used) as stream:
                for line in stream:
                    words = line.split("#", 1)[0].split()
                    if words:
                        used.add(words[0])
            if not used:
                raise ReadError(f"{args.used} lists no spare")
        results = check_level(Design(netlist, macros, partition), netlist.module, args.chains,
                              args.scan_in, args.scan_out, args.scan_enable, args.sync_first, inner, faults, args.exclude,
                              used)["chains"]
        compared = []
        if args.report:
            compare_report(results, args.report, compared)
        if args.reference:
            compare_reference(results, args.reference, args.max_change, compared)
        for text in compared:
            print(f"FAIL  {netlist.module}: {text}")
        faults += compared
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        print("SCAN CHECK FAIL")
        sys.exit(2)

    if faults:
        print(f"SCAN CHECK FAIL ({len(faults)} faults)")
        sys.exit(1)
    print("SCAN CHECK PASS")


if __name__ == "__main__":
    main()
