#!/usr/bin/env python3
# ============================================================================
# derivative_floorplan_fault.py: third-base DEF with one floorplan fault
# ============================================================================
# Deliberate test fault: damages a copy of the third base's top DEF (or of
# its partition's, for engine_order) in the way that KIND names, so that
# check_floorplan.py --outline derivative must fail on the copy:
#
#   outline       the die 1% larger each way, past 5.00 mm2
#   channel       u_engine3 20 um north, so its channel passes 40 um
#   north         the easternmost north pin 20 um inside the engine column
#   order         scan_en and test_mode swapped on the south edge
#   blockage      the met3 routing blockage over u_engine1 removed
#   engine_order  clk and evt_valid swapped on the partition's west edge

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import defread

KINDS = ("outline", "channel", "north", "order", "blockage", "engine_order")

if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
    sys.exit(f"usage: derivative_floorplan_fault.py {{{'|'.join(KINDS)}}} SOURCE TARGET")
kind, source, target = sys.argv[1:]
text = open(source).read()
design = defread.read_def(source)
scale = design["scale"]


def dbu(um):
    return int(round(um * scale))


def pin_entry(name):
    match = re.search(rf"^    - {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
    if not match:
        sys.exit(f"derivative_floorplan_fault: no placed pin {name}")
    return match


def move_pin(name, x, y):
    global text
    match = pin_entry(name)
    text = text[:match.start(1)] + f"{x} {y}" + text[match.end(2):]


def swap_pins(first, second):
    a, b = pin_entry(first), pin_entry(second)
    a_at, b_at = (a.group(1), a.group(2)), (b.group(1), b.group(2))
    move_pin(first, *b_at)
    move_pin(second, *a_at)


def engine(name):
    for component in design["components"]:
        if component["name"] == name:
            return component
    sys.exit(f"derivative_floorplan_fault: no {name} in the DEF")


if kind == "outline":
    x0, y0, x1, y1 = (dbu(value) for value in design["die"])
    text, count = re.subn(r"^DIEAREA .*;$", f"DIEAREA ( {x0} {y0} ) ( {round(x1 * 1.01)} {round(y1 * 1.01)} ) ;",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit("derivative_floorplan_fault: no DIEAREA line")

elif kind == "channel":
    at = engine("u_engine3")
    text, count = re.subn(rf"(^\s*- u_engine3 \S+ \+ FIXED \( )-?\d+ -?\d+( \))",
                          rf"\g<1>{dbu(at['x'])} {dbu(at['y'] + 20)}\g<2>", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("derivative_floorplan_fault: no fixed u_engine3")

elif kind == "north":
    top = design["die"][3]
    north = [pin for pin in design["pins"] if pin["y"] is not None and abs(pin["y"] - top) <= 2.0]
    if not north:
        sys.exit("derivative_floorplan_fault: no pin on the north edge")
    column = min(c["x"] for c in design["components"] if c["master"] == "trg_engine")
    last = max(north, key=lambda pin: pin["x"])
    move_pin(last["name"], dbu(column + 20), dbu(last["y"]))

elif kind == "order":
    swap_pins("scan_en", "test_mode")

elif kind == "blockage":
    at = engine("u_engine1")
    removed = 0
    for match in re.finditer(r"^\s*- LAYER met3 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\n", text, re.M):
        bx0, by0 = (int(value) / scale for value in match.groups()[:2])
        if 0 <= bx0 - at["x"] <= 10 and 0 <= by0 - at["y"] <= 10:
            text = text[:match.start()] + text[match.end():]
            removed = 1
            break
    text, count = re.subn(r"^BLOCKAGES (\d+) ;", lambda m: f"BLOCKAGES {int(m.group(1)) - removed} ;", text, count=1, flags=re.M)
    if not removed or count != 1:
        sys.exit("derivative_floorplan_fault: no met3 blockage over u_engine1")

elif kind == "engine_order":
    swap_pins("clk", "evt_valid")

open(target, "w").write(text)
