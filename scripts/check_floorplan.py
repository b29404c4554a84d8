#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed design against floorplan and layer targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT            = 4.0 / 3.0
ASPECT_TOLERANCE  = 0.01
DIE_AREA_MAX_UM2  = 6.0e6
CORE_MARGIN_UM    = 5.0
UTILIZATION_PCT   = 55.0
UTILIZATION_BAND  = 2.0
MACRO_KEEPOUT_UM  = 10.0
CHANNEL_MAX_UM    = 40.0
SRAM_MASTER       = "sky130_sram_2kbyte_1rw1r_32x512_8"
ENGINE_MASTER     = "trg_engine"
SRAM_COUNT        = 8
ENGINE_COUNT      = 4
EDGE_TOLERANCE_UM = 2.0

TOP_PIN_SIDES = [
    ("samp_*", "west"),
    ("trig_*", "east"),
    ("s_axi_*", "north"),
    ("axi_clk", "north"),
    ("axi_rst_n", "north"),
    ("arm_*", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
]

ENGINE_PIN_SIDES = [
    ("evt_*", "west"),
    ("reg_*", "west"),
    ("xarm_*", "west"),
    ("eng_rdata", "west"),
    ("eng_rvalid", "west"),
    ("eng_arm_out", "west"),
    ("eng_armed", "west"),
    ("eng_trigger", "east"),
]

SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}

# A derivative (the third base) keeps release 1.0's pins, macros and layers
# on a smaller 4:3 die of its own.
DERIVATIVE_DIE_AREA_MAX_UM2 = 5.0e6
PARTITION_LAYERS = ["met1", "met2", "met3", "met4"]

# Release 1.0's engine pin groups (flow/trg_engine/settings.tcl), from the
# south end of each edge. Within a group the pins rise in dictionary order.
ENGINE_PIN_GROUPS = [
    ("west", ["scan_en", "test_mode", "scan_in[*]", "scan_out[*]"]),
    ("west", ["eng_arm_out", "eng_armed"]),
    ("west", ["xarm_arm", "xarm_disarm", "rst_n"]),
    ("west", ["evt_valid", "evt_events[*]"]),
    ("west", ["clk"]),
    ("west", ["eng_rvalid", "eng_rdata[*]"]),
    ("west", ["reg_write", "reg_read", "reg_addr[*]", "reg_wdata[*]"]),
    ("east", ["eng_trigger"]),
]


# ----------------------------------------------------------------------------
# Common checks
# ----------------------------------------------------------------------------

class Findings:
    def __init__(self, pending):
        self.pending = pending
        self.failed = set()
        self.checked = set()
        self.errors = 0

    def check(self, key, passed, text):
        self.checked.add(key)
        if passed:
            print(f"PASS  {key}: {text}")
            return
        self.failed.add(key)
        if key in self.pending:
            print(f"OPEN  {key}: {text} (pending: {self.pending[key]})")
        else:
            print(f"FAIL  {key}: {text}")
            self.errors += 1


def read_pending(path):
    pending = {}
    if not os.path.exists(path):
        return pending
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                pending[key] = reason.strip()
    return pending


def area(component, macros):
    master = macros[component["master"]]
    return master["width"] * master["height"]


def is_standard_cell(master):
    kind = master["class"] or ""
    return kind.startswith("CORE") and kind != "CORE SPACER"


def is_fill(name):
    return "__decap_" in name or "__fill_" in name or "__fakediode" in name


def standard_cell_area(design, macros, leave_out=()):
    total = 0.0
    for component in design["components"]:
        if component["master"] not in macros:
            raise defread.ReadError(f"master {component['master']} is in no LEF given")
        if any(fnmatch.fnmatchcase(component["name"], pattern) for pattern in leave_out):
            continue
        master = macros[component["master"]]
        if is_standard_cell(master) and not is_fill(component["master"]):
            total += area(component, macros)
    return total


def side_of(pin, die):
    x0, y0, x1, y1 = die
    if pin["x"] is None:
        return "unplaced"
    if abs(pin["x"] - x0) <= EDGE_TOLERANCE_UM:
        return "west"
    if abs(pin["x"] - x1) <= EDGE_TOLERANCE_UM:
        return "east"
    if abs(pin["y"] - y0) <= EDGE_TOLERANCE_UM:
        return "south"
    if abs(pin["y"] - y1) <= EDGE_TOLERANCE_UM:
        return "north"
    return "inside"


def check_pins(findings, design, rules, level):
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pattern, side in rules:
        matched = [pin for pin in signal_pins if fnmatch.fnmatchcase(pin["name"].split("[")[0], pattern)]
        wrong = [f"{pin['name']} ({side_of(pin, design['die'])})" for pin in matched if side_of(pin, design["die"]) != side]
        findings.check(f"floorplan_pins", bool(matched) and not wrong,
                       f"{level} {pattern} on the {side} edge: {len(matched)} pins" + (f", wrong: {', '.join(wrong[:5])}" if wrong else ""))
    layers = {layer for pin in signal_pins for layer in pin["layers"]}
    findings.check("floorplan_layers", layers <= SIGNAL_LAYERS, f"{level} signal pins on {sorted(layers)}")


def check_settings(findings, paths, level, top_signal, top_power):
    text = ""
    for path in paths:
        with open(path) as stream:
            text += stream.read()
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text, re.M))
    signal = []
    for value in re.findall(r"set_routing_layers\s+.*-signal\s+(\S+)", text):
        if value.startswith("$"):
            value = variables.get(value[1:], value)
        signal.append(tuple(value.split("-")))
    findings.check("floorplan_layers", bool(signal) and all(pair == ("met1", top_signal) for pair in signal),
                   f"{level} router signal layers {signal}")
    power_layers = set(re.findall(r"-layer\s+(met\d)", text))
    findings.check("floorplan_layers", top_power in power_layers and all(int(l[3]) <= int(top_power[3]) for l in power_layers),
                   f"{level} supply layers {sorted(power_layers)}, top {top_power}")


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def check_top(findings, design, macros, engine_cells_area, spares=(), engine_spare_area=0.0, utilization_max=None,
              outline="release"):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    die_area = width * height
    die_area_max = DERIVATIVE_DIE_AREA_MAX_UM2 if outline == "derivative" else DIE_AREA_MAX_UM2
    findings.check("floorplan_outline", abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                   f"die {width:.1f} x {height:.1f} um, aspect {width / height:.4f} against 4:3")
    findings.check("floorplan_outline", die_area <= die_area_max, f"die area {die_area:.0f} um2 against {die_area_max:.0f}")
    cx0, cy0, cx1, cy1 = defread.core_box(design)
    margins = (cx0 - x0, cy0 - y0, x1 - cx1, y1 - cy1)
    if outline == "derivative":
        # The die is set first and the core takes whole rows and sites
        # within it, so a margin may exceed 5 um by up to one row.
        ys = sorted({row["y"] for row in design["rows"]})
        row_height = min(b - a for a, b in zip(ys, ys[1:]))
        findings.check("floorplan_outline", all(CORE_MARGIN_UM - 0.005 <= m < CORE_MARGIN_UM + row_height for m in margins),
                       f"core margins {', '.join(f'{m:.2f}' for m in margins)} um against at least {CORE_MARGIN_UM} "
                       f"and less than one {row_height:.2f} um row more")
    else:
        findings.check("floorplan_outline", all(abs(m - CORE_MARGIN_UM) <= 1.0 for m in margins),
                       f"core margins {', '.join(f'{m:.2f}' for m in margins)} um against {CORE_MARGIN_UM}")

    srams = [c for c in design["components"] if c["master"] == SRAM_MASTER]
    engines = [c for c in design["components"] if c["master"] == ENGINE_MASTER]
    findings.check("floorplan_macros", len(srams) == SRAM_COUNT and all(c["status"] == "FIXED" for c in srams),
                   f"{len(srams)} SRAM macros, all FIXED: {all(c['status'] == 'FIXED' for c in srams)}")
    findings.check("floorplan_macros", len(engines) == ENGINE_COUNT and all(c["orient"] == "N" for c in engines),
                   f"{len(engines)} engines, orientations {sorted({c['orient'] for c in engines})} against R0 (N)")

    # rows of macros mirrored in pairs, so that read-data edges share a strip
    rows = sorted({c["y"] for c in srams})
    orient_by_row = [sorted({c["orient"] for c in srams if c["y"] == y}) for y in rows]
    expected = [["N"], ["FS"], ["N"], ["FS"]]
    findings.check("floorplan_macros", orient_by_row == expected,
                   f"SRAM rows from south {orient_by_row} against {expected}")

    # keep-out ring around each macro
    sram_w = macros[SRAM_MASTER]["width"]
    sram_h = macros[SRAM_MASTER]["height"]
    rings = [(c["x"] - MACRO_KEEPOUT_UM, c["y"] - MACRO_KEEPOUT_UM, c["x"] + sram_w + MACRO_KEEPOUT_UM, c["y"] + sram_h + MACRO_KEEPOUT_UM) for c in srams]
    intruders = []
    for component in design["components"]:
        master = macros[component["master"]]
        if not is_standard_cell(master) or component["x"] is None:
            continue
        cx, cy = component["x"], component["y"]
        for rx0, ry0, rx1, ry1 in rings:
            if rx0 < cx + master["width"] and cx < rx1 and ry0 < cy + master["height"] and cy < ry1:
                intruders.append(component["name"])
                break
    findings.check("floorplan_keepout", not intruders,
                   f"standard cells inside the {MACRO_KEEPOUT_UM} um macro keep-out: {len(intruders)}" + (f" ({', '.join(intruders[:3])})" if intruders else ""))

    # channels between partitions
    engine_w = macros[ENGINE_MASTER]["width"]
    engine_h = macros[ENGINE_MASTER]["height"]
    stacked = sorted(engines, key=lambda c: c["y"])
    gaps = [round(upper["y"] - (lower["y"] + engine_h), 2) for lower, upper in zip(stacked, stacked[1:])]
    aligned = len({c["x"] for c in engines}) == 1
    findings.check("floorplan_channels", aligned and all(0 <= g <= CHANNEL_MAX_UM for g in gaps),
                   f"engine column aligned {aligned}, channels {gaps} um against at most {CHANNEL_MAX_UM}")

    # starting utilization by the plan's measure
    top_cells = standard_cell_area(design, macros)
    macro_area = len(srams) * sram_w * sram_h
    core_area = (cx1 - cx0) * (cy1 - cy0)
    utilization = 100.0 * (top_cells + ENGINE_COUNT * engine_cells_area + macro_area) / core_area
    print(f"FIGURE top_cell_area_um2 {top_cells:.0f}")
    print(f"FIGURE engine_cell_area_um2 {engine_cells_area:.0f}")
    print(f"FIGURE total_cell_area_um2 {top_cells + ENGINE_COUNT * engine_cells_area:.0f}")
    print(f"FIGURE core_area_um2 {core_area:.0f}")
    print(f"FIGURE die_area_um2 {die_area:.0f}")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    if utilization_max is None and outline == "derivative":
        print(f"NOTE  floorplan_utilization: {utilization:.2f}% by the plan's measure, reported without a bound")
    elif utilization_max is None:
        findings.check("floorplan_utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_BAND,
                       f"starting utilization {utilization:.2f}% against {UTILIZATION_PCT} +- {UTILIZATION_BAND}")
    else:
        findings.check("floorplan_utilization", utilization <= utilization_max,
                       f"utilization {utilization:.2f}% against at most {utilization_max}")

    # the same measure without the spare cells of both levels
    if spares:
        top_spares = top_cells - standard_cell_area(design, macros, spares)
        without = 100.0 * (top_cells - top_spares + ENGINE_COUNT * (engine_cells_area - engine_spare_area) + macro_area) / core_area
        print(f"FIGURE top_spare_area_um2 {top_spares:.0f}")
        print(f"FIGURE engine_spare_area_um2 {engine_spare_area:.0f}")
        print(f"FIGURE utilization_without_spares_pct {without:.2f}")
        findings.check("floorplan_utilization", top_spares > 0 and engine_spare_area > 0,
                       f"spare cells of {top_spares:.0f} um2 at the top and {engine_spare_area:.0f} um2 in each engine, "
                       f"utilization {without:.2f}% without them")


def check_engine(findings, design, macros):
    x0, y0, x1, y1 = design["die"]
    print(f"FIGURE engine_outline_um {x1 - x0:.2f} x {y1 - y0:.2f}")
    findings.check("floorplan_outline", abs((x1 - x0) - 750.0) <= 1.0 and abs((y1 - y0) - 490.0) <= 1.0,
                   f"engine outline {x1 - x0:.2f} x {y1 - y0:.2f} um against 750 x 490")


# ----------------------------------------------------------------------------
# Derivative outline
# ----------------------------------------------------------------------------

def dictionary_key(name):
    """Order of Tcl's lsort -dictionary: case aside, embedded numbers as integers."""
    return [(0, int(chunk)) if chunk.isdigit() else (1, chunk.lower()) for chunk in re.findall(r"\d+|\D+", name)]


def names_matching(names, patterns):
    found = set()
    for pattern in patterns:
        if pattern.endswith("[*]"):
            found |= {name for name in names if name.startswith(pattern[:-3] + "[")}
        else:
            found |= {name for name in names if fnmatch.fnmatchcase(name, pattern)}
    return sorted(found, key=dictionary_key)


# Release 1.0's order (flow/trg_top/pins.tcl), from the south end of the
# west and east edges and from the west end of the north and south edges.
def top_pin_order(names):
    samples = names_matching(names, ["samp_data*"])
    middle = len(samples) // 2
    return {
        "west": samples[:middle] + ["samp_valid"] + samples[middle:],
        "east": ["trig_strobe"] + names_matching(names, ["trig_engine*"]) + names_matching(names, ["trig_timestamp*"]),
        "north": names_matching(names, ["s_axi_aw*", "s_axi_w*", "s_axi_b*"]) + ["axi_clk", "axi_rst_n"]
                 + names_matching(names, ["s_axi_ar*", "s_axi_r*"]),
        "south": names_matching(names, ["scan_in*"]) + ["scan_en", "test_mode"] + names_matching(names, ["arm_in*"])
                 + ["rst_n", "clk"] + names_matching(names, ["arm_out*"]) + names_matching(names, ["scan_out*"]),
    }


def engine_pin_order(names):
    order = {}
    for side, patterns in ENGINE_PIN_GROUPS:
        order.setdefault(side, []).extend(names_matching(names, patterns))
    return order


def signal_pins(design):
    return [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]


def check_order(findings, design, expected, level):
    edges = {}
    for pin in signal_pins(design):
        side = side_of(pin, design["die"])
        if side in ("west", "east", "south", "north"):
            along = pin["y"] if side in ("west", "east") else pin["x"]
            edges.setdefault(side, []).append((along, pin["name"]))
    for side, names in expected.items():
        found = [name for _, name in sorted(edges.get(side, []))]
        if found == names:
            findings.check("floorplan_pins", True, f"{level} {side} edge in release 1.0's order: {len(found)} pins")
            continue
        first = next((n for n, (a, b) in enumerate(zip(found, names)) if a != b), min(len(found), len(names)))
        seen = found[first] if first < len(found) else "no pin"
        wanted = names[first] if first < len(names) else "no pin"
        findings.check("floorplan_pins", False,
                       f"{level} {side} edge out of release 1.0's order: {len(found)} pins against {len(names)}, "
                       f"pin {first + 1} is {seen}, expected {wanted}")


def settings_variables(paths):
    text = ""
    for path in paths:
        with open(path) as stream:
            text += stream.read()
    return dict(re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text, re.M))


def cell_centres(design, macros):
    for component in design["components"]:
        master = macros[component["master"]]
        if not is_standard_cell(master) or is_fill(component["master"]) or component["x"] is None:
            continue
        yield (component["x"] + master["width"] / 2, component["y"] + master["height"] / 2,
               master["width"] * master["height"])


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


# Cell area over free area in each region of the floorplan, cells taken by
# their centre: the west strip, the bank's strips between the macro rows,
# the column gaps beside the macros, the spine, the engine column between
# the engines and the east strip.
def region_utilization(design, macros, srams, engines):
    cx0, cy0, cx1, cy1 = defread.core_box(design)
    sram_w, sram_h = macros[SRAM_MASTER]["width"], macros[SRAM_MASTER]["height"]
    engine_w, engine_h = macros[ENGINE_MASTER]["width"], macros[ENGINE_MASTER]["height"]
    bank_x0 = min(c["x"] for c in srams)
    bank_x1 = max(c["x"] for c in srams) + sram_w
    column_x0 = min(c["x"] for c in engines)
    column_x1 = max(c["x"] for c in engines) + engine_w
    rows = sorted({c["y"] for c in srams})
    edges = [cy0] + [edge for y in rows for edge in (y, y + sram_h)] + [cy1]

    regions = [("west_strip", [(cx0, cy0, bank_x0, cy1)])]
    regions += [(f"strip_{n}", [(bank_x0, edges[2 * n], bank_x1, edges[2 * n + 1])]) for n in range(len(rows) + 1)]
    regions += [("column_gaps", [(bank_x0, y, bank_x1, y + sram_h) for y in rows]),
                ("spine", [(bank_x1, cy0, column_x0, cy1)]),
                ("engine_column", [(column_x0, cy0, column_x1, cy1)]),
                ("east_strip", [(column_x1, cy0, cx1, cy1)])]
    blocks = [(c["x"], c["y"], c["x"] + sram_w, c["y"] + sram_h) for c in srams]
    blocks += [(c["x"], c["y"], c["x"] + engine_w, c["y"] + engine_h) for c in engines]

    cells = {name: 0.0 for name, _ in regions}
    elsewhere = 0
    for x, y, cell_area in cell_centres(design, macros):
        for name, boxes in regions:
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes):
                cells[name] += cell_area
                break
        else:
            elsewhere += 1
    if elsewhere:
        raise defread.ReadError(f"{elsewhere} cells lie in no region of the floorplan")
    for name, boxes in regions:
        free = sum((b[2] - b[0]) * (b[3] - b[1]) - sum(overlap(b, block) for block in blocks) for b in boxes)
        share = 100.0 * cells[name] / free if free > 0 else 0.0
        print(f"FIGURE utilization_{name}_pct {share:.2f} ({cells[name]:.0f} um2 of cells in {free:.0f} um2)")


def engine_core_utilization(design, macros):
    cx0, cy0, cx1, cy1 = defread.core_box(design)
    cells = standard_cell_area(design, macros)
    print(f"FIGURE utilization_engine_core_pct {100.0 * cells / ((cx1 - cx0) * (cy1 - cy0)):.2f} "
          f"({cells:.0f} um2 of cells in a {cx1 - cx0:.2f} x {cy1 - cy0:.2f} um core)")


def check_derivative_top(findings, design, macros, engine_design, engine_macros, blockages, variables):
    srams = [c for c in design["components"] if c["master"] == SRAM_MASTER]
    engines = [c for c in design["components"] if c["master"] == ENGINE_MASTER]
    if not srams or not engines:
        raise defread.ReadError("no SRAM or no engine placed, so no regions")
    engine_w, engine_h = macros[ENGINE_MASTER]["width"], macros[ENGINE_MASTER]["height"]

    # the engine view against the partition's own outline
    ex0, ey0, ex1, ey1 = engine_design["die"]
    findings.check("floorplan_macros", abs(engine_w - (ex1 - ex0)) <= 0.01 and abs(engine_h - (ey1 - ey0)) <= 0.01,
                   f"engine view {engine_w:.2f} x {engine_h:.2f} um against the partition's outline "
                   f"{ex1 - ex0:.2f} x {ey1 - ey0:.2f}")

    # north and south pins over the bank's strips and the spine
    bank_x0 = min(c["x"] for c in srams)
    column_x0 = min(c["x"] for c in engines)
    for side in ("north", "south"):
        xs = [pin["x"] for pin in signal_pins(design) if side_of(pin, design["die"]) == side]
        if not xs:
            findings.check("floorplan_pins", False, f"top {side} edge holds no pin")
            continue
        findings.check("floorplan_pins", bank_x0 <= min(xs) and max(xs) < column_x0,
                       f"top {side} pins from {min(xs):.1f} to {max(xs):.1f} um, over the bank's strips and the spine "
                       f"from {bank_x0:.1f} to {column_x0:.1f} um, {column_x0 - max(xs):.1f} um short of the engines")

    # no top signal over a partition: its routing layers blocked but at the pins
    if "engine_pin_reach" not in variables:
        raise defread.ReadError("the settings give no engine_pin_reach")
    reach = float(variables["engine_pin_reach"])
    open_layers = []
    for engine in engines:
        x0, y0 = engine["x"] + reach + 0.01, engine["y"] + reach + 0.01
        x1, y1 = engine["x"] + engine_w - reach - 0.01, engine["y"] + engine_h - reach - 0.01
        for layer in PARTITION_LAYERS:
            if not any(name == layer and b[0] <= x0 and b[1] <= y0 and b[2] >= x1 and b[3] >= y1 for name, b in blockages):
                open_layers.append(f"{engine['name']} {layer}")
    findings.check("floorplan_layers", not open_layers,
                   f"top routing blocked on {PARTITION_LAYERS[0]} to {PARTITION_LAYERS[-1]} over {len(engines)} engines "
                   f"but {reach:g} um at their edges" + (f", open: {', '.join(open_layers[:4])}" if open_layers else ""))

    region_utilization(design, macros, srams, engines)
    engine_core_utilization(engine_design, engine_macros)


def check_derivative_engine(design, macros):
    x0, y0, x1, y1 = design["die"]
    print(f"FIGURE engine_outline_um {x1 - x0:.2f} x {y1 - y0:.2f}")
    print("NOTE  floorplan_outline: the partition's outline is the derivative's own; the top holds its column")
    engine_core_utilization(design, macros)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["top", "engine"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--engine-def")
    parser.add_argument("--engine-lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--spares", action="append", default=[],
                        help="name pattern of spare cells, whose area is also given apart")
    parser.add_argument("--utilization-max", type=float,
                        help="an upper bound in place of the band around the starting utilization")
    parser.add_argument("--outline", choices=["release", "derivative"], default="release",
                        help="derivative: the third base's own 4:3 die of at most 5.00 mm2, release 1.0's pin order, "
                             "utilization by region and without a bound")
    args = parser.parse_args()

    try:
        findings = Findings(read_pending(args.pending))
        macros = defread.read_lef_macros(args.lef)
        design = defread.read_def(args.def_path)
        missing = sorted({c["master"] for c in design["components"]} - macros.keys())
        if missing:
            defread.fail(f"masters in no LEF: {', '.join(missing[:5])}")
        if args.level == "top":
            if not args.engine_def:
                defread.fail("--engine-def is needed at the top, for the partition's cell area")
            engine_design = defread.read_def(args.engine_def)
            engine_macros = defread.read_lef_macros(args.engine_lef or args.lef)
            engine_area = standard_cell_area(engine_design, engine_macros)
            engine_spares = engine_area - standard_cell_area(engine_design, engine_macros, args.spares)
            check_top(findings, design, macros, engine_area, args.spares, engine_spares, args.utilization_max, args.outline)
            check_pins(findings, design, TOP_PIN_SIDES, "top")
            if args.outline == "derivative":
                check_order(findings, design, top_pin_order([pin["name"] for pin in signal_pins(design)]), "top")
                check_derivative_top(findings, design, macros, engine_design, engine_macros,
                                     defread.read_layer_blockages(args.def_path), settings_variables(args.settings))
            check_settings(findings, args.settings, "top", "met4", "met5")
        elif args.outline == "derivative":
            check_derivative_engine(design, macros)
            check_pins(findings, design, ENGINE_PIN_SIDES, "engine")
            check_order(findings, design, engine_pin_order([pin["name"] for pin in signal_pins(design)]), "engine")
            check_settings(findings, args.settings, "engine", "met4", "met4")
        else:
            check_engine(findings, design, macros)
            check_pins(findings, design, ENGINE_PIN_SIDES, "engine")
            check_settings(findings, args.settings, "engine", "met4", "met4")
    except (defread.ReadError, OSError, ValueError, KeyError, IndexError) as error:
        defread.fail(str(error))

    # a pending row of this script under which nothing fails is stale
    stale = sorted((findings.pending.keys() & findings.checked) - findings.failed)
    for key in stale:
        print(f"FAIL  {key}: listed as pending but passes")
    if findings.errors or stale:
        print("FLOORPLAN CHECK FAIL")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
