#!/usr/bin/env python3
# ============================================================================
# check_macro_reset.py: macro write ports free of asynchronous resets
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import Netlist, ReadError  # noqa: E402


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
STATE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(')
ASYNC = re.compile(r'^\s*(clear|preset)\s*:\s*"([^"]*)"')
GATING = re.compile(r'^\s*clock_gating_integrated_cell\s*:')
ENABLE = re.compile(r'^\s*clock_gate_enable_pin\s*:\s*"?true')


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path, errors="replace") as stream:
            for line in stream:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {
                        "outputs": set(), "inputs": set(), "state": False,
                        "async": set(), "gating": False, "enable": set()})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and pin and match.group(1) in ("input", "output"):
                    cell[match.group(1) + "s"].add(pin)
                    continue
                if STATE.match(line):
                    cell["state"] = True
                    continue
                match = ASYNC.match(line)
                if match:
                    cell["async"].update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
                    continue
                if GATING.match(line):
                    cell["gating"] = True
                    continue
                if ENABLE.match(line) and pin:
                    cell["enable"].add(pin)
    return cells


# ----------------------------------------------------------------------------
# Fan-in cones
# ----------------------------------------------------------------------------

class Drivers:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (kind, pins) in netlist.instances.items():
            outputs = cells[kind]["outputs"] if kind in cells else None
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = self.resolve(bit)
                    if outputs is not None and pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def cone(self, start):
        # registers, ports and unknown blocks that reach the net through gates
        sources = []
        stack = [self.resolve(start)]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net.startswith("constant"):
                continue
            if net not in self.driver:
                sources.append(("port" if self.netlist.ports.get(net) == "input" else "undriven", net, None))
                continue
            name, pin = self.driver[net]
            kind = self.netlist.instances[name][0]
            cell = self.cells.get(kind)
            if cell is None:
                sources.append(("block", name, kind))
            elif cell["state"] or cell["gating"]:
                sources.append(("register", name, kind))
            else:
                for input_pin in cell["inputs"]:
                    for bit in self.netlist.instances[name][1].get(input_pin, []):
                        stack.append(self.resolve(bit))
        return sources

    def gate_enables(self, clock_net):
        # clock gates whose output reaches the clock pin through buffers
        enables = []
        for kind, name, cell_kind in self.cone(clock_net):
            if kind == "register" and self.cells[cell_kind]["gating"]:
                for pin in self.cells[cell_kind]["enable"]:
                    for bit in self.netlist.instances[name][1].get(pin, []):
                        enables.append((name, pin, bit))
        return enables


def constant_net(drivers, net):
    net = drivers.resolve(net)
    if net.startswith("constant"):
        return True
    if net in drivers.driver:
        name, _ = drivers.driver[net]
        kind = drivers.netlist.instances[name][0]
        cell = drivers.cells.get(kind)
        return cell is not None and not cell["inputs"] and not cell["state"]
    return False


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fail where a register with an asynchronous clear or "
                                     "preset drives a macro's write-port pin or the enable of a clock "
                                     "gate that clocks a macro.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", required=True, help="cell name of the memory macro")
    parser.add_argument("--write-pins", default="csb0,web0,wmask0,addr0,din0")
    parser.add_argument("--clock-pins", default="clk0,clk1")
    parser.add_argument("--macros", type=int, required=True, help="number of macros expected")
    parser.add_argument("--label", default="macro_reset")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, ReadError) as error:
        print(f"FAIL  {args.label}: netlist not read: {error}")
        return 1
    cells = read_liberty(args.liberty)
    if args.macro not in cells:
        print(f"FAIL  {args.label}: no Liberty cell {args.macro}")
        return 1
    cells[args.macro]["state"] = True
    drivers = Drivers(netlist, cells)

    macros = sorted(name for name, (kind, _) in netlist.instances.items() if kind == args.macro)
    if len(macros) != args.macros:
        print(f"FAIL  {args.label}: {len(macros)} instances of {args.macro} in {netlist.module}, "
              f"expected {args.macros}")
        return 1

    targets = []
    gates = {}
    for macro in macros:
        pins = netlist.instances[macro][1]
        for pin in args.write_pins.split(","):
            if not pins.get(pin):
                print(f"FAIL  {args.label}: {macro} pin {pin} not connected")
                return 1
            for index, bit in enumerate(pins[pin]):
                targets.append((f"{macro}/{pin}[{index}]", bit))
        for pin in args.clock_pins.split(","):
            enables = []
            for bit in pins.get(pin, []):
                enables += drivers.gate_enables(bit)
            if not enables:
                print(f"FAIL  {args.label}: {macro} pin {pin} is reached by no clock gate")
                return 1
            for gate, enable, bit in enables:
                gates[gate] = (f"{gate}/{enable}", bit)
    targets += list(gates.values())

    # every register in a cone must be free of asynchronous controls
    faults = {}
    registers = set()
    blocks = set()
    for target, bit in targets:
        for kind, name, cell_kind in drivers.cone(bit):
            if kind == "block":
                blocks.add(name)
                faults.setdefault(name, (target, f"output of block {cell_kind}, not judged"))
            elif kind == "undriven":
                faults.setdefault(name, (target, "undriven net"))
            elif kind == "register":
                registers.add(name)
                pins = netlist.instances[name][1]
                for pin in sorted(cells[cell_kind]["async"]):
                    for net in pins.get(pin, []):
                        if not constant_net(drivers, net):
                            faults.setdefault(name, (target, f"{cell_kind} {pin} on {drivers.resolve(net)}"))

    for name in sorted(faults):
        target, reason = faults[name]
        print(f"  {name}: {reason}, reaches {target}")
    summary = (f"{len(macros)} macros, {len(targets)} pins and gate enables, {len(gates)} clock gates, "
               f"{len(registers)} registers in their cones")
    if faults:
        print(f"FAIL  {args.label}: {len(faults)} sources with an asynchronous control or not judged; {summary}")
        return 1
    print(f"PASS  {args.label}: no asynchronous clear or preset; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
