#!/usr/bin/env python3
# ============================================================================
# mask_diff.py: layer and placement comparison of two GDS files
# ============================================================================

import argparse
import collections
import sys
import time

import klayout.db as db

METALS = {(67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
          (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
          (72, 20): "met5"}
PIN_DATATYPE   = 16
LABEL_DATATYPE = 5
ALLOWED        = ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4")
SHOWN          = 5


class ReadError(Exception):
    pass


def layer_name(layer, datatype):
    if (layer, datatype) in METALS:
        return METALS[(layer, datatype)]
    if (layer, 20) in METALS and datatype == PIN_DATATYPE:
        return METALS[(layer, 20)] + ".pin"
    if (layer, 20) in METALS and datatype == LABEL_DATATYPE:
        return METALS[(layer, 20)] + ".label"
    return None


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path}: {len(tops)} top cells, not one")
    return layout, tops[0]


# ----------------------------------------------------------------------------
# Placements
# ----------------------------------------------------------------------------
# Cells that hold only li1 to met5 shapes and no cell of their own are the
# router's vias. Their placements belong to the wiring and are judged by
# the layer comparison. Every other placement in the top cell must stay.

def via_cells(layout):
    names = set()
    for cell in layout.each_cell():
        if cell.child_cells():
            continue
        layers = [layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if layers and all(67 <= info.layer <= 72 and info.datatype in (20, 44) for info in layers):
            names.add(cell.name)
    return names


def placements(layout, top):
    vias = via_cells(layout)
    found = collections.Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        if name in vias:
            continue
        array = inst.cell_inst
        key = (name, str(array.trans), array.na, array.nb, str(array.a), str(array.b))
        found[key] += 1
    return found, len(vias)


def compare_placements(base, eco):
    base_found, base_vias = placements(*base)
    eco_found, eco_vias = placements(*eco)
    missing = list((base_found - eco_found).elements())
    added = list((eco_found - base_found).elements())
    problems = []
    if base[1].name != eco[1].name:
        problems.append(f"top cell {base[1].name} against {eco[1].name}")
    cells_base = {key[0] for key in base_found}
    cells_eco = {key[0] for key in eco_found}
    for name in sorted(cells_base - cells_eco):
        problems.append(f"child cell {name} gone")
    for name in sorted(cells_eco - cells_base):
        problems.append(f"child cell {name} new")
    for kind, entries in (("gone", missing), ("new", added)):
        if entries:
            shown = "; ".join(f"{name} {trans}" for name, trans, *rest in entries[:SHOWN])
            problems.append(f"{len(entries)} placement{'s' if len(entries) > 1 else ''} {kind} ({shown})")
    text = (f"{sum(base_found.values())} placements of {len(cells_base)} child cells, "
            f"router vias ({base_vias} and {eco_vias} via cells) left to the layers")
    return problems, text


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

def top_texts(layout, top, index):
    if index is None:
        return collections.Counter()
    return collections.Counter((shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
                               for shape in top.shapes(index).each(db.Shapes.STexts))


def compare_layer(store, base, eco, layer, datatype):
    base_index = base[0].find_layer(layer, datatype)
    eco_index = eco[0].find_layer(layer, datatype)
    regions = []
    for (layout, top), index in ((base, base_index), (eco, eco_index)):
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
    xor = regions[0] ^ regions[1]
    area = xor.area() * base[0].dbu * base[0].dbu
    texts = top_texts(*base, base_index) != top_texts(*eco, eco_index)
    return not xor.is_empty() or texts, area, texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--allow", nargs="*", default=list(ALLOWED), metavar="LAYER")
    parser.add_argument("--output")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    try:
        base = read_layout(args.base)
        eco = read_layout(args.eco)
    except ReadError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    if abs(base[0].dbu - eco[0].dbu) > 1e-12:
        print(f"ERROR: database units {base[0].dbu} and {eco[0].dbu} differ", file=sys.stderr)
        sys.exit(2)
    read_time = time.time() - start

    # Texts count as boxes of 2 x 2 database units, so that a label moved or
    # added changes its layer like any shape.
    store = db.DeepShapeStore()
    store.threads = args.threads
    store.text_enlargement = 1

    infos = set()
    for layout, top in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos.add((info.layer, info.datatype))
    if (67, 20) not in infos:
        print("ERROR: neither file has li1 (67/20)", file=sys.stderr)
        sys.exit(2)

    lines = [f"Mask comparison of {base[1].name}", "",
             f"Base:     {args.base}", f"ECO:      {args.eco}",
             f"Allowed:  {' '.join(args.allow) or 'none'}", "",
             f"{'Layer':<12} {'GDS':<7}  {'Result':<10} {'XOR area (um2)':>15}"]
    print("\n".join(lines), flush=True)
    changed, li1 = [], None
    for layer, datatype in sorted(infos):
        number = f"{layer}/{datatype}"
        name = layer_name(layer, datatype)
        differs, area, texts = compare_layer(store, base, eco, layer, datatype)
        result = "changed" if differs else "unchanged"
        line = f"{name or '-':<12} {number:<7}  {result:<10} {area:>15.3f}"
        if texts:
            line += "  top cell texts differ"
        print(line, flush=True)
        lines.append(line)
        if differs:
            changed.append((name or number, number))
        if name == "li1":
            li1 = result

    problems, text = compare_placements(base, eco)
    hierarchy = f"hierarchy: {'unchanged' if not problems else 'changed'}, {text}"
    if problems:
        hierarchy += ": " + "; ".join(problems)
    forbidden = [name for name, number in changed if name not in args.allow and number not in args.allow]
    summary = ["", f"li1: {li1}", hierarchy,
               f"layers changed: {', '.join(name for name, number in changed) or 'none'}",
               f"layers changed outside the allowed list: {', '.join(forbidden) or 'none'}"]
    passed = not forbidden and not problems
    reasons = [f"{name} changed" for name in forbidden] + (["placements changed"] if problems else [])
    summary.append("MASK DIFF PASS" if passed else f"MASK DIFF FAIL: {', '.join(reasons)}")
    print("\n".join(summary))
    # The run time is printed to the log and kept out of the mask list, so
    # that the list of one layout has the same checksum on every build.
    print(f"time: {time.time() - start:.0f} s, reading {read_time:.0f} s")
    lines += summary
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
