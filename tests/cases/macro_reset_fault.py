#!/usr/bin/env python3
# ============================================================================
# macro_reset_fault.py: table strobe flop with an asynchronous clear
# ============================================================================
# Deliberate test fault: swaps the register of u_regs.table_strobe for the
# flop of the same drive with a clear, on the reset net of the register bus,
# so that check_macro_reset.py must fail it.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

strobe = re.search(r"sky130_fd_sc_hd__(s?)dfxtp_(\d) (\\u_regs\.table_strobe\S*) +\(([^;]*)\);", text)
if not strobe:
    sys.exit("macro_reset_fault: no register of u_regs.table_strobe without a clear")
reset = re.search(r"\\u_regs\.done\S* +\([^;]*\.RESET_B\(([^()]*)\)", text)
if not reset:
    sys.exit("macro_reset_fault: no reset net of u_regs.done")

scan, drive, name, pins = strobe.groups()
cell = f"sky130_fd_sc_hd__{scan}dfrtp_{drive} {name} ({pins.rstrip()},\n    .RESET_B({reset.group(1).strip()})\n  );"
text = text[:strobe.start()] + cell + text[strobe.end():]
open(target, "w").write(text)
