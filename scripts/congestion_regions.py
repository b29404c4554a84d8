#!/usr/bin/env python3
# ============================================================================
# congestion_regions.py: global-route overflow by floorplan region
# ============================================================================

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import defread  # noqa: E402


def regions_of(design, sram_master, engine_master, macros):
    """Named boxes (x0, y0, x1, y1) of the top's floorplan regions."""
    core = defread.core_box(design)
    srams, engines = [], []
    for component in design["components"]:
        if component["x"] is None:
            continue
        master = component["master"]
        if master in (sram_master, engine_master):
            width, height = macros[master]["width"], macros[master]["height"]
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            (srams if master == sram_master else engines).append(box)
    if not srams or not engines:
        raise defread.ReadError("no SRAM or engine placed")
    bank_x0 = min(box[0] for box in srams)
    bank_x1 = max(box[2] for box in srams)
    engine_x0 = min(box[0] for box in engines)
    engine_x1 = max(box[2] for box in engines)
    rows = sorted({(box[1], box[3]) for box in srams})
    regions = [("west strip", (core[0], core[1], bank_x0, core[3]))]
    low = core[1]
    for index, (y0, y1) in enumerate(rows + [(core[3], core[3])]):
        regions.append((f"bank strip {index}", (bank_x0, low, bank_x1, y0)))
        if y1 > y0:
            regions.append((f"bank row {index}", (bank_x0, y0, bank_x1, y1)))
        low = y1
    regions.append(("spine", (bank_x1, core[1], engine_x0, core[3])))
    stack = sorted(engines, key=lambda box: box[1])
    low = core[1]
    for index, box in enumerate(stack):
        name = "engine channel south" if index == 0 else f"engine channel {index - 1}-{index}"
        regions.append((name, (engine_x0, low, engine_x1, box[1])))
        regions.append((f"engine {index}", box))
        low = box[3]
    regions.append(("engine channel north", (engine_x0, low, engine_x1, core[3])))
    regions.append(("east strip", (engine_x1, core[1], core[2], core[3])))
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the router's congestion report")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the same layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sram", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--engine", default="trg_engine")
    args = parser.parse_args()

    try:
        design = defread.read_def(args.def_path)
        macros = defread.read_lef_macros(args.lef)
        regions = regions_of(design, args.sram, args.engine, macros)
        with open(args.report) as stream:
            text = stream.read()
    except (OSError, defread.ReadError, KeyError) as error:
        sys.exit(f"congestion_regions: {error}")

    entries = re.split(r"^violation type:", text, flags=re.M)[1:]
    totals = {name: [0, 0] for name, _ in regions}
    totals["outside the regions"] = [0, 0]
    for entry in entries:
        over = re.search(r"congestion:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not over or not box:
            sys.exit(f"congestion_regions: unreadable entry '{entry.strip()[:80]}'")
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        name = next((name for name, (x0, y0, x1, y1) in regions if x0 <= x < x1 and y0 <= y < y1),
                    "outside the regions")
        totals[name][0] += 1
        totals[name][1] += int(over.group(1))

    print(f"{'region':<24} {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8} {'edges':>7} {'overflow':>9}")
    for name, (x0, y0, x1, y1) in regions + [("outside the regions", (0, 0, 0, 0))]:
        edges, overflow = totals[name]
        if name == "outside the regions" and edges == 0:
            continue
        print(f"{name:<24} {x0:8.1f} {y0:8.1f} {x1:8.1f} {y1:8.1f} {edges:7d} {overflow:9d}")
    print(f"{'total':<24} {'':>8} {'':>8} {'':>8} {'':>8} {len(entries):7d} "
          f"{sum(value[1] for value in totals.values()):9d}")


if __name__ == "__main__":
    main()
