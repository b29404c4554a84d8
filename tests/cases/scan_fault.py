#!/usr/bin/env python3
# ============================================================================
# scan_fault.py: stitched netlist with one scan input cut
# ============================================================================
# Deliberate test fault: ties the scan data input of one flop in the middle of
# the netlist low, so that check_scan.py must find a broken chain.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

inputs = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
if not inputs:
    sys.exit("scan_fault: no scan data input found")
middle = inputs[len(inputs) // 2]
text = text[:middle.start()] + ".SCD(1'b0)" + text[middle.end():]
open(target, "w").write(text)
