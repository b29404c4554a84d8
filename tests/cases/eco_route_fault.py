#!/usr/bin/env python3
# ============================================================================
# eco_route_fault.py: ECO DEF with a wire across a partition
# ============================================================================
# Deliberate test fault: adds a met2 piece across the middle of engine 0 to
# the first new net of the ECO, so that eco_changes.py must fail on the copy.

import re
import sys

source, target, lef = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

size = re.search(r"MACRO trg_engine\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S)
place = re.search(r"- u_engine0 trg_engine \+ \w+ \( (-?\d+) (-?\d+) \)", text)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not size or not place or not units:
    sys.exit("eco_route_fault: found no engine 0 to cross")
scale = int(units.group(1))
x = int(place.group(1)) + int(float(size.group(1)) * scale / 2)
y0 = int(place.group(2)) + int(float(size.group(2)) * scale / 4)
y1 = y0 + int(float(size.group(2)) * scale / 2)

text, count = re.subn(r"(\n\s*- eco1_net_\S+ [^;]*?\+ ROUTED [^;]*?)( ;)",
                      rf"\1\n      NEW met2 ( {x} {y0} ) ( * {y1} )\2", text, count=1)
if count != 1:
    sys.exit("eco_route_fault: found no routed net of the ECO")
open(target, "w").write(text)
