#!/usr/bin/env python3
# ============================================================================
# strip_groups.py: per-strip words of the bank kept as nets
# ============================================================================

import argparse
import re
import sys

# Read registers of each routing strip: port and macros
STRIPS = (
    ("a", (0, 1)),
    ("b", (0, 1, 2, 3)),
    ("a", (2, 3, 4, 5)),
    ("b", (4, 5, 6, 7)),
    ("a", (6, 7)),
)
WIDTH = 32

GROUP     = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;')
TOKEN     = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
READ_REGISTER = r"macro\[(\d+)\]\.read_([ab])\[(\d+)\]"


def fail(message):
    sys.exit(f"strip_groups: {message}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# A cell counts as logic when it holds no state and every output has a
# function. Registers and macros end a cone.

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = set()
        self.state = False

    def logic(self):
        outputs = {pin for pin, direction in self.directions.items() if direction == "output"}
        return not self.state and bool(outputs) and outputs <= self.functions


def read_liberty(path, cells):
    stack = []
    cell = None
    count = len(cells)
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            group = GROUP.match(text)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells[name] = Cell(name)
                elif kind in ("ff", "latch", "statetable", "memory") and cell:
                    cell.state = True
                text = text[group.end():]
            attribute = ATTRIBUTE.match(text)
            if attribute and cell and len(stack) >= 3 and stack[2][0] in ("pin", "bus"):
                pin = stack[2][1]
                if attribute.group(1) == "direction":
                    cell.directions[pin] = attribute.group(2)
                elif attribute.group(1) == "function" and len(stack) == 3:
                    cell.functions.add(pin)
            for _ in range(text.count("}") - text.count("{")):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    if len(cells) == count:
        fail(f"{path}: no cells read")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# One flat module of library cells

class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.instances = []

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped:
            tokens.append(("name", escaped))
        elif word:
            tokens.append(("name", word))
        elif constant:
            tokens.append(("constant", constant))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    position = 0
    netlist = Netlist()

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected and token[1] != expected:
            fail(f"{path}: '{expected}' expected, '{token[1]}' found")
        position += 1
        return token

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while peek()[1] != "}":
                bits += expression()
                if peek()[1] == ",":
                    take(",")
            take("}")
            return bits
        if kind == "constant":
            take()
            return [value]
        if kind != "name":
            fail(f"{path}: connection '{value}' not read")
        take()
        if peek()[1] == "[":
            take("[")
            index = int(take()[1])
            if peek()[1] == ":":
                fail(f"{path}: part select of {value} not read")
            take("]")
            return [f"{value}[{index}]"]
        return netlist.bits(value)

    take("module")
    take()
    while take()[1] != ";":
        pass
    while peek()[1] != "endmodule":
        kind, word = take()
        if kind == "end":
            fail(f"{path}: endmodule missing")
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
                    netlist.buses[name] = bus
                if word != "wire":
                    netlist.ports[name] = word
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
                connections[pin] = expression() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append((word, name, connections))
    take("endmodule")
    if peek()[0] != "end":
        fail(f"{path}: one module expected")
    return netlist


# ----------------------------------------------------------------------------
# Register cones
# ----------------------------------------------------------------------------

class Cones:
    def __init__(self, netlist, cells, register_name, boxes):
        self.drivers = {}
        self.registers = {}
        boxed = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(port):
                    self.drivers[bit] = ("port", bit, [])
        for master, name, connections in netlist.instances:
            cell = cells.get(master)
            if cell is None and master in boxes:
                for bits in connections.values():
                    boxed.update((bit, name) for bit in bits)
                continue
            if cell is None:
                fail(f"no Liberty view of {master} ({name})")
            logic = cell.logic()
            inputs = []
            outputs = []
            for pin, bits in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    fail(f"{master} has no pin {pin} ({name})")
                (outputs if direction == "output" else inputs).extend(bits)
            register = register_name.match(name)
            if register and not cell.state:
                fail(f"{name} is named as a read register but {master} holds no state")
            source = name if register else f"{master}:{name}"
            for bit in outputs:
                if bit in self.drivers:
                    fail(f"{bit} has two drivers")
                self.drivers[bit] = ("logic", name, inputs) if logic else ("source", source, [])
            if register:
                macro, port, bit = int(register.group(1)), register.group(2), int(register.group(3))
                self.registers[(port, macro, bit)] = name

        # A black box drives whatever else leaves undriven
        for bit, name in boxed.items():
            if bit not in self.drivers and "'" not in bit:
                self.drivers[bit] = ("source", name, [])
        self.memo = {}

    def sources(self, net):
        """Registers, ports, macros and constants that reach net through logic."""
        if net in self.memo:
            return self.memo[net]
        if "'" in net:
            self.memo[net] = frozenset([net])
            return self.memo[net]
        driver = self.drivers.get(net)
        if driver is None:
            fail(f"{net} has no driver")
        kind, name, inputs = driver
        self.memo[net] = None
        if kind == "logic":
            found = set()
            for bit in inputs:
                below = self.sources(bit)
                if below is None:
                    fail(f"combinational loop through {net}")
                found |= below
            self.memo[net] = frozenset(found)
        else:
            self.memo[net] = frozenset([name])
        return self.memo[net]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Registers print as port and macro (b5 is macro[5].read_b), cells by type
def describe(cones, net, cells_of, register_name):
    if net not in cones.drivers:
        fail(f"no net {net}")
    kind, name, inputs = cones.drivers[net]
    if kind != "logic":
        register = register_name.match(name)
        return f"{register.group(2)}{register.group(1)}" if register else name
    parts = [describe(cones, bit, cells_of, register_name) for bit in inputs]
    return f"{cells_of[name].split('__')[-1]}({', '.join(parts)})"


def main():
    parser = argparse.ArgumentParser(description="Partial match and readback words of trg_word's strips found as nets")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--instance", metavar="PATH", help="trg_word's instance in a flat netlist of a larger level")
    parser.add_argument("--blackbox", action="append", default=[], metavar="MODULE",
                        help="a module without a Liberty view, whose pins end a cone")
    parser.add_argument("--tree", metavar="NET", help="also print the cone of NET, such as match[0]")
    args = parser.parse_args()

    prefix = re.escape(args.instance + ".") if args.instance else ""
    register_name = re.compile("^" + prefix + READ_REGISTER)
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    netlist = read_netlist(args.netlist)
    cones = Cones(netlist, cells, register_name, set(args.blackbox))

    expected = {(port, macro, bit) for port in "ab" for macro in range(8) for bit in range(WIDTH)}
    missing = expected - set(cones.registers)
    if missing:
        fail(f"{len(missing)} read registers not found, such as {sorted(missing)[0]}")
    if not args.instance and netlist.bits("match") != [f"match[{bit}]" for bit in range(WIDTH - 1, -1, -1)]:
        fail("no 32-bit output match")

    # A partial match word reads the strip's registers and nothing else, a
    # readback word the strip's registers and the address.
    read_registers = set(cones.registers.values())
    match_words = set()
    read_words = set()
    for net in cones.drivers:
        sources = cones.sources(net)
        if sources <= read_registers:
            match_words.add(sources)
        else:
            read_words.add(sources & read_registers)

    print(f"{'strip':<7}{'port':<6}{'macros':<10}{'match bits':>12}{'read bits':>12}")
    total = 0
    for strip, (port, macros) in enumerate(STRIPS):
        match_count = 0
        read_count = 0
        for bit in range(WIDTH):
            group = frozenset(cones.registers[(port, macro, bit)] for macro in macros)
            match_count += group in match_words
            read_count += group in read_words
        total += match_count
        listed = ",".join(str(macro) for macro in macros)
        read_text = f"{read_count} of {WIDTH}" if port == "a" else "-"
        print(f"{strip:<7}{port:<6}{listed:<10}{match_count:>6} of {WIDTH}{read_text:>12}")
    print(f"partial match words kept: {total} of {len(STRIPS) * WIDTH}")

    if args.tree:
        cells_of = {name: master for master, name, _connections in netlist.instances}
        print(f"{args.tree} = {describe(cones, args.tree, cells_of, register_name)}")


if __name__ == "__main__":
    main()
