#!/usr/bin/env python3
# ============================================================================
# spare_fault.py: routed DEF with one deliberate spare fault
# ============================================================================
# Deliberate test fault: damages one spare in a copy of a routed DEF, in the
# way that KIND names, so that check_spares.py must fail on the copy. Prints
# the spare and pin it damaged. Each kind of the second base picks its group
# from the middle of the group list, a different one for each kind.
#
# The ECO kinds read the list of used spares (USED). They leave a used flop's
# CLK and RESET_B on its group's tie nets (leave), put its CLK on a gated
# clock (gate), take it out of its chain (unchain), or load an unused
# inverter of a group that has used spares (load). The kind "use" is no
# fault: it connects a flop and a gate of the group nearest a register of
# u_regs as an ECO would, and writes USED, a stand-in for an ECO's DEF.

import re
import sys

KINDS = ("remove", "untie", "float", "chain", "drive", "move")
ECO_KINDS = ("use", "leave", "gate", "unchain", "load")

if not (len(sys.argv) == 4 and sys.argv[1] in KINDS or len(sys.argv) == 5 and sys.argv[1] in ECO_KINDS):
    sys.exit(f"usage: spare_fault.py {{{'|'.join(KINDS)}}} SOURCE TARGET\n"
             f"       spare_fault.py {{{'|'.join(ECO_KINDS)}}} SOURCE TARGET USED")
kind, source, target = sys.argv[1:4]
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


# ECO kinds: nets by their names with the DEF escapes removed
NETS = text.index("\nNETS ")
net_names = {name.replace("\\", ""): name for name in re.findall(r"^    - (\S+)", text[NETS:], re.M)}


def raw_net(name):
    if name not in net_names:
        sys.exit(f"spare_fault: no net {name}")
    return net_names[name]


def net_entry(raw):
    match = re.compile(rf"^    - {re.escape(raw)}(?=\s)", re.M).search(text, NETS)
    if not match:
        sys.exit(f"spare_fault: no net {raw}")
    head = re.compile(r"\s\+\s|;").search(text, match.end())
    return match.end(), head.start()


def net_of(inst, pin):
    match = re.compile(rf"\( {re.escape(inst)} {pin} \)").search(text, NETS)
    if not match:
        return None
    start = text.rindex("\n    - ", NETS, match.start()) + len("\n    - ")
    return text[start:].split(None, 1)[0]


def add_pin(raw, inst, pin):
    global text
    start, end = net_entry(raw)
    text = text[:start] + f" ( {inst} {pin} )" + text[start:]


def drop_pin(raw, inst, pin):
    global text
    start, end = net_entry(raw)
    match = re.compile(rf"\s+\( {re.escape(inst)} {pin} \)").search(text, start, end)
    if not match:
        sys.exit(f"spare_fault: {inst} {pin} is not on {raw}")
    text = text[:match.start()] + text[match.end():]


def move_pin(inst, pin, raw):
    old = net_of(inst, pin)
    if old is None:
        sys.exit(f"spare_fault: {inst} {pin} is on no net")
    drop_pin(old, inst, pin)
    add_pin(raw, inst, pin)
    return old


def add_net(name, pins):
    global text
    body = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
    text = text.replace("\nEND NETS", f"\n    - {name} {body} + USE SIGNAL ;\nEND NETS", 1)
    bump("NETS", 1)


def read_used(path):
    entries = []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if words:
            pins = dict(word.split("=", 1) for word in words[1:] if "=" in word)
            entries.append((words[0], pins))
    if not entries:
        sys.exit(f"spare_fault: {path} lists no spare")
    return entries


def used_flop(entries):
    for name, pins in entries:
        if re.fullmatch(r"spare_g\d+_sdfrtp\d+", name) and "CLK" in pins:
            return name, pins, name.split("_")[1]
    sys.exit("spare_fault: no used sdfrtp flop with its pins listed")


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

elif kind == "move":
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

elif kind == "use":
    # a flop after a register of u_regs in its chain, its D from a gate
    flops = re.findall(r"^    - (u_regs\.\S+) sky130_fd_sc_hd__sdfrtp_\d \+ \w+ \( (-?\d+) (-?\d+) \)", text[:NETS], re.M)
    for register, x, y in flops:
        clock, output = net_of(register, "CLK"), net_of(register, "Q")
        if not clock or not re.fullmatch(r"clknet_leaf_\d+_clk", clock) or not output:
            continue
        start, end = net_entry(output)
        following = [inst for inst in re.findall(r"\( (\S+) SCD \)", text[start:end]) if inst != register]
        if len(following) == 1:
            break
    else:
        sys.exit("spare_fault: no u_regs flop on an ungated clk leaf with one chain successor")
    place = {}
    for number, px, py in re.findall(r"^    - spare_g(\d+)_sdfrtp0 \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", text[:NETS], re.M):
        place[int(number)] = abs(int(px) - int(x)) + abs(int(py) - int(y))
    group = min(place, key=place.get)
    flop, gate = f"spare_g{group}_sdfrtp0", f"spare_g{group}_and2b0"
    for pin in ("CLK", "D", "SCD", "SCE"):
        drop_pin(f"spare_g{group}_lo", flop, pin)
    drop_pin(f"spare_g{group}_hi", flop, "RESET_B")
    for pin in ("A_N", "B"):
        drop_pin(f"spare_g{group}_lo", gate, pin)
    add_pin(clock, flop, "CLK")
    add_pin(net_of(register, "RESET_B"), flop, "RESET_B")
    add_pin(net_of(register, "SCE"), flop, "SCE")
    add_pin(output, flop, "SCD")
    add_pin(output, gate, "A_N")
    add_pin(net_of(register, "D"), gate, "B")
    drop_pin(output, following[0], "SCD")
    add_net("eco2_standin_scan", [(flop, "Q"), (following[0], "SCD")])
    add_net("eco2_standin_d", [(gate, "X"), (flop, "D")])
    bare = lambda name: name.replace("\\", "")
    rows = []
    for name, function, pins in ((flop, "standin_flop", ("CLK", "D", "Q", "RESET_B", "SCD", "SCE")),
                                 (gate, "standin_gate", ("A_N", "B", "X"))):
        rows.append(f"{name:<24} {function:<14} " + " ".join(f"{pin}={bare(net_of(name, pin))}" for pin in pins))
    with open(sys.argv[4], "w") as stream:
        stream.write("# Stand-in ECO written by tests/cases/spare_fault.py use\n"
                     "# instance               function       pin=net ...\n" + "\n".join(rows) + "\n")
    print(f"put {flop} after {bare(register)} in its chain, its D from {gate}")

elif kind == "leave":
    # used flop's clock and reset left on the tie nets
    flop, pins, group = used_flop(read_used(sys.argv[4]))
    move_pin(flop, "CLK", f"spare_{group}_lo")
    move_pin(flop, "RESET_B", f"spare_{group}_hi")
    print(f"moved {flop} CLK to spare_{group}_lo and RESET_B to spare_{group}_hi")

elif kind == "gate":
    # used flop on a gated clock
    flop, pins, group = used_flop(read_used(sys.argv[4]))
    gated = next((net for net in net_names if re.fullmatch(r"clknet_leaf_\d+__\w+", net)), None)
    if gated is None:
        sys.exit("spare_fault: no gated clock leaf net")
    old = move_pin(flop, "CLK", raw_net(gated))
    print(f"moved {flop} CLK from {old} to {gated}")

elif kind == "unchain":
    # chain closed past the used flop, whose Q may pass buffers to the next SCD
    flop, pins, group = used_flop(read_used(sys.argv[4]))
    masters = dict(re.findall(r"^    - (\S+) (\S+) \+", text[:NETS], re.M))
    scan, nets, following = net_of(flop, "SCD"), [net_of(flop, "Q")], []
    while nets and not following:
        start, end = net_entry(nets.pop())
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text[start:end]):
            if pin == "SCD" and inst != flop:
                following.append(inst)
            elif pin == "A" and re.search(r"__(clk)?buf_\d+$", masters.get(inst, "")):
                nets.append(net_of(inst, "X"))
    if len(following) != 1 or scan is None:
        sys.exit(f"spare_fault: {flop} Q does not reach one SCD through buffers")
    old = move_pin(following[0], "SCD", scan)
    print(f"moved {following[0]} SCD from {old} to {scan}, past {flop}")

elif kind == "load":
    # unused inverter of a group with used spares on an ECO net
    entries = read_used(sys.argv[4])
    names = {name for name, pins in entries}
    inverters = [f"spare_{name.split('_')[1]}_inv{n}" for name, pins in entries for n in range(2)]
    inverter = next((name for name in inverters if name not in names), None)
    net = next((net for name, pins in entries for pin, net in sorted(pins.items()) if pin in ("Q", "X", "Y")), None)
    if inverter is None or net is None:
        sys.exit("spare_fault: no unused inverter in the groups of the used spares, or no output net listed")
    add_pin(raw_net(net), inverter, "Y")
    print(f"put {inverter} Y on net {net}")

open(target, "w").write(text)
