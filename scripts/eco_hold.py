#!/usr/bin/env python3
# ============================================================================
# eco_hold.py: scratch layout with unchanged nets held as special wiring
# ============================================================================
# The router moves neighbouring nets when it routes a change, whatever their
# wire status. In the scratch layout written here every net but the changed
# ones is a special net whose wires are fixed shapes, so the router can route
# the changed nets alone. eco_splice.py puts their wires back into the ECO's
# layout, where every other net keeps its own wiring untouched.

import argparse
import re
import sys


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def split_sections(text):
    """Head up to NETS, the NETS section's entries, and the tail after it."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise DefError("no NETS section")
    body = text[start.end():end.start()]
    entries = re.split(r"(?m)^(?=    - )", body)
    entries = [entry for entry in entries if entry.strip()]
    if len(entries) != int(start.group(1)):
        raise DefError(f"NETS declares {start.group(1)} nets and holds {len(entries)}")
    return text[:start.start()], entries, text[end.end():]


def entry_name(entry):
    match = re.match(r"    - (\S+)", entry)
    if not match:
        raise DefError(f"cannot read net entry: {entry[:80]}")
    return match.group(1)


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_widths(lef_path):
    """Default width of each routing layer, in microns"""
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[0] == "WIREEXTENSION":
                raise DefError(f"{lef_path}: layer {layer} has a WIREEXTENSION, which this script does not read")
    if not widths:
        raise DefError(f"{lef_path}: no routing layer widths")
    return widths


def read_rules(text, units):
    """Widths of each non-default rule, in DEF units"""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not section:
        return rules
    for block in section.group(1).split(";"):
        match = re.search(r"- (\S+)", block)
        if not match:
            continue
        rules[match.group(1)] = {layer: int(width) for layer, width in
                                 re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", block)}
    return rules


# ----------------------------------------------------------------------------
# Regular wiring to shapes
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def wiring_shapes(entry, widths, rules, units):
    """Rectangles (layer, x1, y1, x2, y2) and vias (name, x, y) of a net"""
    head, _, wiring = entry.partition("+ ROUTED")
    if not wiring:
        return [], []
    rule = None
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    if match:
        rule = rules.get(match.group(1))
        if rule is None:
            raise DefError(f"{entry_name(entry)}: unknown rule {match.group(1)}")
    wiring = wiring.rstrip().rstrip(";")
    rects, vias = [], []
    for path in re.split(r"\bNEW\b", wiring):
        tokens = TOKEN.findall(path)
        if not tokens:
            continue
        layer = tokens.pop(0)
        if layer not in widths:
            raise DefError(f"{entry_name(entry)}: wire on {layer}")
        width = round(widths[layer] * units)
        if tokens and tokens[0] == "TAPER":
            tokens.pop(0)
        elif rule and layer in rule:
            width = rule[layer]
        if tokens and tokens[0] in ("TAPERRULE", "STYLE", "MASK"):
            raise DefError(f"{entry_name(entry)}: {tokens[0]} is not read")
        points = []
        last = None
        via_seen = False
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                values = []
                while tokens and tokens[0] != ")":
                    values.append(tokens.pop(0))
                if not tokens:
                    raise DefError(f"{entry_name(entry)}: unclosed point")
                tokens.pop(0)
                if via_seen:
                    raise DefError(f"{entry_name(entry)}: wire continues after a via")
                if len(values) not in (2, 3):
                    raise DefError(f"{entry_name(entry)}: point {values}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else width // 2
                last = (x, y)
                points.append((x, y, extension))
            elif token == "RECT":
                if tokens[:1] != ["("] or last is None:
                    raise DefError(f"{entry_name(entry)}: RECT without a point")
                tokens.pop(0)
                values = []
                while tokens and tokens[0] != ")":
                    values.append(int(tokens.pop(0)))
                tokens.pop(0)
                if len(values) != 4:
                    raise DefError(f"{entry_name(entry)}: RECT {values}")
                rects.append((layer, last[0] + values[0], last[1] + values[1],
                              last[0] + values[2], last[1] + values[3]))
            elif token == "VIRTUAL":
                raise DefError(f"{entry_name(entry)}: VIRTUAL is not read")
            elif re.match(r"^[A-Za-z_]", token):
                if last is None:
                    raise DefError(f"{entry_name(entry)}: via {token} without a point")
                vias.append((token, last[0], last[1]))
                via_seen = True
            else:
                raise DefError(f"{entry_name(entry)}: cannot read '{token}'")
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                low, high = (x1, e1), (x2, e2)
                if x2 < x1:
                    low, high = high, low
                rects.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
            elif x1 == x2:
                low, high = (y1, e1), (y2, e2)
                if y2 < y1:
                    low, high = high, low
                rects.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            else:
                raise DefError(f"{entry_name(entry)}: diagonal wire")
    return rects, vias


# Manufacturing grid in DEF units
GRID = 5

VIA_BOTTOM = {"L1M1": "li1", "M1M2": "met1", "M2M3": "met2", "M3M4": "met3", "M4M5": "met4"}


def via_bottom(via):
    layer = VIA_BOTTOM.get(via[:4])
    if layer is None:
        raise DefError(f"via {via} of unknown layers")
    return layer


def special_entry(entry, widths, rules, units):
    """The net as a special net with its wiring as fixed shapes"""
    head = entry.partition("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    rects, vias = wiring_shapes(entry, widths, rules, units)
    lines = [head]
    for layer, x1, y1, x2, y2 in rects:
        # A special rectangle needs one even side. The held shapes serve only
        # as obstructions, so growing one by a grid step is on the safe side.
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            x2 += GRID
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    for index, (via, x, y) in enumerate(vias):
        layer = via_bottom(via)
        word = "+ ROUTED" if index == 0 else "NEW"
        lines.append(f"      {word} {layer} 0 ( {x} {y} ) {via}")
    return "\n".join(lines) + " ;\n", len(rects), len(vias)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="the ECO's layout, changed nets without wires")
    parser.add_argument("nets", help="changed nets, one name a line")
    parser.add_argument("output")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    try:
        with open(args.def_path) as stream:
            text = stream.read()
        with open(args.nets) as stream:
            changed = {line.strip() for line in stream if line.strip()}
        units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units_match:
            raise DefError("no UNITS")
        units = int(units_match.group(1))
        widths = read_widths(args.tech_lef)
        rules = read_rules(text, units)
        head, entries, tail = split_sections(text)

        kept, held = [], []
        rect_count = via_count = 0
        for entry in entries:
            name = entry_name(entry)
            if name.replace("\\", "") in changed or name in changed:
                if "+ ROUTED" in entry:
                    raise DefError(f"changed net {name} still has wires")
                kept.append(entry)
            else:
                special, rects, vias = special_entry(entry, widths, rules, units)
                held.append(special)
                rect_count += rects
                via_count += vias
        found = {entry_name(entry).replace("\\", "") for entry in kept}
        missing = sorted(name for name in changed if name.replace("\\", "") not in found)
        if missing:
            raise DefError(f"changed nets not in the layout: {missing[:5]}")

        special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", head + tail, re.M | re.S)
        if not special:
            raise DefError("no SPECIALNETS section")
        total = int(special.group(1)) + len(held)
        block = f"SPECIALNETS {total} ;\n{special.group(2)}{''.join(held)}END SPECIALNETS\n"
        nets = f"NETS {len(kept)} ;\n{''.join(kept)}END NETS\n"
        if special.start() < len(head):
            head = head[:special.start()] + block + head[special.end():]
        else:
            offset = special.start() - len(head)
            tail = tail[:offset] + block + tail[offset + special.end() - special.start():]
    except (OSError, ValueError, DefError) as error:
        sys.exit(f"eco_hold: {error}")

    with open(args.output, "w") as stream:
        stream.write(head + nets + tail)
    print(f"eco_hold: {len(kept)} nets to route, {len(held)} held as special nets "
          f"with {rect_count} wire shapes and {via_count} vias")


if __name__ == "__main__":
    main()
