#!/usr/bin/env python3
# ============================================================================
# floorplan_fault.py: placed DEF with a deliberate floorplan fault
# ============================================================================
# Deliberate test fault: flips the first SRAM to the wrong orientation and
# turns the first engine, so that check_floorplan.py must fail on the copy.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

text, srams = re.subn(r"(sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( -?\d+ -?\d+ \) )N\b", r"\1S", text, count=1)
text, engines = re.subn(r"(trg_engine \+ FIXED \( -?\d+ -?\d+ \) )N\b", r"\1S", text, count=1)
if srams != 1 or engines != 1:
    sys.exit("floorplan_fault: found no SRAM or engine to damage")
open(target, "w").write(text)
