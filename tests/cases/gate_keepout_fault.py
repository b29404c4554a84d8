#!/usr/bin/env python3
# ============================================================================
# gate_keepout_fault.py: placed DEF with a cell in an SRAM keep-out
# ============================================================================
# Deliberate test fault: moves the named cell to 5 um west of the first
# SRAM, inside its 10 um keep-out, so that check_floorplan.py must fail.

import re
import sys

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
sram = re.search(r"^\s*- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 .*?\+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M)
if not units or not sram:
    sys.exit("gate_keepout_fault: no units or no SRAM in the DEF")
x = int(sram.group(1)) - 5 * int(units.group(1))
y = int(sram.group(2)) + 50 * int(units.group(1))

pattern = r"(^\s*- " + re.escape(name) + r" \S+ .*?\+ (?:PLACED|LOCKED|FIXED) \( )-?\d+ -?\d+( \))"
text, moved = re.subn(pattern, rf"\g<1>{x} {y}\g<2>", text, count=1, flags=re.M)
if moved != 1:
    sys.exit(f"gate_keepout_fault: no placed cell {name} in the DEF")
open(target, "w").write(text)
