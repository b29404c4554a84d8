#!/usr/bin/env python3
# ============================================================================
# macro_reset_fault.py: table strobe flop with an asynchronous clear
# ============================================================================
# Deliberate test fault: gives the register of u_regs.table_strobe its
# asynchronous clear back, on the reset net of the register bus, so that
# check_macro_reset.py must fail it. A register without a clear pin becomes
# the flop of the same drive with one; a flop whose clear pin is held off by
# a tie net gets that pin back on the reset net.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

reset = re.search(r"\\u_regs\.done\S* +\([^;]*\.RESET_B\(([^()]*)\)", text)
if not reset:
    sys.exit("macro_reset_fault: no reset net of u_regs.done")
reset_net = reset.group(1).strip()

strobe = re.search(r"sky130_fd_sc_hd__(s?)dfxtp_(\d) (\\u_regs\.table_strobe\S*) +\(([^;]*)\);", text)
held = re.search(r"sky130_fd_sc_hd__s?dfrtp_\d \\u_regs\.table_strobe\S* +\([^;]*?\.RESET_B\(([^()]*)\)", text)
if strobe:
    scan, drive, name, pins = strobe.groups()
    cell = f"sky130_fd_sc_hd__{scan}dfrtp_{drive} {name} ({pins.rstrip()},\n    .RESET_B({reset_net})\n  );"
    text = text[:strobe.start()] + cell + text[strobe.end():]
elif held and re.fullmatch(r"spare_g\d+_hi", held.group(1).strip()):
    text = text[:held.start(1)] + reset_net + text[held.end(1):]
else:
    sys.exit("macro_reset_fault: the register of u_regs.table_strobe has neither no clear nor a held-off one")
open(target, "w").write(text)
