#!/usr/bin/env python3
# ============================================================================
# spare_fault.py: routed DEF with one deliberate spare fault
# ============================================================================
# Deliberate test fault: damages one spare in a copy of a routed DEF, in the
# way that KIND names, so that check_spares.py must fail on the copy. Prints
# the spare and pin it damaged. Each kind picks its group from the middle of
# the group list, a different one for each kind.

import re
import sys

KINDS = ("remove", "untie", "float", "chain", "drive", "move")

if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
    sys.exit(f"usage: spare_fault.py {{{'|'.join(KINDS)}}} SOURCE TARGET")
kind, source, target = sys.argv[1:]
text = open(source).read()

groups = sorted({int(g) for g in re.findall(r"^\s*- spare_g(\d+)_\w+ \S+ \+", text, re.M)})
if len(groups) < 3:
    sys.exit("spare_fault: fewer than three spare groups in the DEF")
middle = len(groups) // 2


def net_span(name):
    match = re.search(rf"^\s*- {re.escape(name)} (.*?);", text, re.M | re.S)
    if not match:
        sys.exit(f"spare_fault: no net {name}")
    return match


def bump(section, step):
    global text
    text, count = re.subn(rf"^{section} (\d+) ;", lambda m: f"{section} {int(m.group(1)) + step} ;",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"spare_fault: no {section} section")


# Takes the last spare input off a group's low tie net
def untie(group):
    global text
    net = net_span(f"spare_g{group}_lo")
    pins = [p for p in re.findall(r"\( (\S+) (\S+) \)", net.group(1).split(" + ")[0]) if not p[0].endswith("_tie0")]
    if not pins:
        sys.exit(f"spare_fault: spare_g{group}_lo reaches no spare")
    inst, pin = pins[-1]
    body = net.group(1).replace(f" ( {inst} {pin} )", "", 1)
    text = text[:net.start(1)] + body + text[net.end(1):]
    return inst, pin


if kind == "remove":
    # spare deleted with its connections
    group = groups[middle]
    names = re.findall(rf"^\s*- (spare_g{group}_(?!tie)\w+) ", text, re.M)
    name = f"spare_g{group}_nand21" if f"spare_g{group}_nand21" in names else names[0]
    text, count = re.subn(rf"^\s*- {name} \S+ [^;]*;\n", "", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"spare_fault: no component {name}")
    bump("COMPONENTS", -1)
    text, pins = re.subn(rf" \( {name} \S+ \)", "", text)
    print(f"removed {name} and {pins} of its connections")

elif kind in ("untie", "float"):
    # input on a net of its own, or on none
    inst, pin = untie(groups[middle + 1])
    if kind == "untie":
        text = text.replace("\nEND NETS", f"\n    - spare_fault_open ( {inst} {pin} ) + USE SIGNAL ;\nEND NETS", 1)
        bump("NETS", 1)
        print(f"moved {inst} {pin} to net spare_fault_open")
    else:
        print(f"left {inst} {pin} unconnected")

elif kind == "chain":
    # spare flop on a real scan net
    group = groups[middle - 1]
    inst = f"spare_g{group}_sdfrtp0"
    net = net_span(f"spare_g{group}_lo")
    if f" ( {inst} SCD )" not in net.group(1):
        sys.exit(f"spare_fault: {inst} SCD is not on its tie net")
    text = text[:net.start(1)] + net.group(1).replace(f" ( {inst} SCD )", "", 1) + text[net.end(1):]
    nets = text.index("\nNETS ")
    scan = re.compile(r"\( (?!spare_)\S+ SCD \)").search(text, nets)
    if not scan:
        sys.exit("spare_fault: no scan net of a real flop")
    start = text.rindex("\n    - ", nets, scan.start()) + len("\n    - ")
    name = text[start:].split(None, 1)[0]
    start += len(name)
    text = text[:start] + f" ( {inst} SCD )" + text[start:]
    print(f"moved {inst} SCD to scan net {name}")

elif kind == "drive":
    # spare output on a real net
    inst = f"spare_g{groups[middle - 2]}_inv0"
    first = re.compile(r"^    - (?!spare_)(\S+) \(", re.M).search(text, text.index("\nNETS "))
    if not first:
        sys.exit("spare_fault: no real net")
    text = text[:first.end(1)] + f" ( {inst} Y )" + text[first.end(1):]
    print(f"put {inst} Y on net {first.group(1)}")

else:
    # spare moved by five sites
    group = groups[middle + 2]
    name = f"spare_g{group}_nor20"
    step = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)
    if not step:
        sys.exit("spare_fault: no ROW to take the site width from")
    shift = 5 * int(step.group(1))
    text, count = re.subn(rf"^(\s*- {name} \S+ \+ FIXED \( )(-?\d+)",
                          lambda m: f"{m.group(1)}{int(m.group(2)) + shift}", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"spare_fault: no fixed component {name}")
    print(f"moved {name} east by {shift} DEF units")

open(target, "w").write(text)
