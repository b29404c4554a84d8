# ============================================================================
# defread.py: minimal DEF and LEF reader for the floorplan checks
# ============================================================================

import re
import sys


class ReadError(Exception):
    pass


# LEF macros
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": None, "width": None, "height": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# DEF sections
def read_def(path):
    with open(path, errors="replace") as stream:
        text = stream.read()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ReadError(f"{path}: no rectangular DIEAREA")
    die_box = tuple(int(v) / scale for v in die.groups())

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale, "orient": orient,
                     "count": int(count_x) * int(count_y), "step": int(step_x) / scale})

    components = []
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ReadError(f"{path}: no COMPONENTS section")
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("-"):
            continue
        words = entry.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        component = {"name": name.replace("\\", ""), "master": master, "status": None, "x": None, "y": None, "orient": None}
        if placed:
            component["status"] = placed.group(1)
            component["x"] = int(placed.group(2)) / scale
            component["y"] = int(placed.group(3)) / scale
            component["orient"] = placed.group(4)
        components.append(component)
    if len(components) != int(section.group(1)):
        raise ReadError(f"{path}: COMPONENTS declares {section.group(1)} but {len(components)} were read")

    pins = []
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in re.split(r"\n\s*-\s+", "\n" + section.group(2)):
            entry = " ".join(entry.split())
            if not entry:
                continue
            name = entry.split()[0].replace("\\", "")
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "layers": layers,
                         "x": int(placed.group(2)) / scale if placed else None,
                         "y": int(placed.group(3)) / scale if placed else None})
    return {"scale": scale, "die": die_box, "rows": rows, "components": components, "pins": pins}


def core_box(design):
    if not design["rows"]:
        raise ReadError("no ROW statements, so no core area")
    sites = {}
    xs0, ys0, xs1, ys1 = [], [], [], []
    for row in design["rows"]:
        xs0.append(row["x"])
        ys0.append(row["y"])
        xs1.append(row["x"] + row["count"] * row["step"])
        sites.setdefault(row["site"], row)
    heights = sorted({round(r2["y"] - r1["y"], 3) for r1, r2 in zip(sorted(design["rows"], key=lambda r: r["y"]), sorted(design["rows"], key=lambda r: r["y"])[1:]) if r2["y"] > r1["y"]})
    row_height = heights[0] if heights else 2.72
    ys1 = [row["y"] + row_height for row in design["rows"]]
    return (min(xs0), min(ys0), max(xs1), max(ys1))


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(2)


# LEF pins
def read_lef_pins(paths):
    """Pins of every LEF macro: {macro: {pin: {"direction", "use"}}}, with
    direction None for a pin that gives none."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1 and pin is None:
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    pins[macro][pin]["direction"] = words[1]
                elif pin and words[0] == "USE" and len(words) > 1:
                    pins[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
                        pin = None
    return pins


# DEF nets
def read_def_nets(path):
    """Connections of every regular net: {net: [(instance, pin), ...]}, with
    instance "PIN" for a port. Backslashes are dropped from names, as in
    read_def."""
    with open(path, errors="replace") as stream:
        text = stream.read()
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ReadError(f"{path}: no NETS section")

    nets = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ReadError(f"{path}: unreadable net entry '{' '.join(words[:6])}'")
        name = words[1].replace("\\", "")
        head = words[2:words.index("+")] if "+" in words else words[2:]
        connections = []
        index = 0
        while index < len(head):
            if head[index] != "(" or index + 3 >= len(head) or head[index + 3] != ")":
                raise ReadError(f"{path}: unreadable connection in net {name}")
            connections.append((head[index + 1].replace("\\", ""), head[index + 2]))
            index += 4
        nets[name] = connections
    if len(nets) != int(section.group(1)):
        raise ReadError(f"{path}: NETS declares {section.group(1)} but {len(nets)} were read")
    return nets


# DEF routing blockages
def read_layer_blockages(path):
    """Routing blockages of a DEF as (layer, (x0, y0, x1, y1)) in um, one
    for each rectangle; placement blockages are left out."""
    with open(path, errors="replace") as stream:
        text = stream.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^BLOCKAGES\s+(\d+)\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not section:
        return []

    blockages = []
    statements = 0
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        if not entry.startswith("-"):
            raise ReadError(f"{path}: unreadable blockage '{entry[:60]}'")
        statements += 1
        layer = re.match(r"-\s+LAYER\s+(\S+)", entry)
        if not layer:
            continue
        rects = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rects:
            raise ReadError(f"{path}: blockage on {layer.group(1)} without a rectangle")
        for rect in rects:
            x0, y0, x1, y1 = (int(v) / scale for v in rect)
            blockages.append((layer.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    if statements != int(section.group(1)):
        raise ReadError(f"{path}: BLOCKAGES declares {section.group(1)} but {statements} were read")
    return blockages
