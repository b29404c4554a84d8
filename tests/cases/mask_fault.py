#!/usr/bin/env python3
# ============================================================================
# mask_fault.py: GDS copy with deliberate extra shapes or a moved cell
# ============================================================================
# Deliberate test fault: copies a GDS and adds a 1 um square to its top cell
# on each layer named (li1, met1 to met5), where that layer is empty, or
# moves the first standard cell placement of the top cell east by one site
# (move). scripts/mask_diff.py must name each layer, or the placement.
# Runs with the Python that has the klayout module.

import sys

import klayout.db as db

LAYERS = {"li1": (67, 20), "met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20), "met5": (72, 20)}
SITE   = 0.46
SIDE   = 1.0
STEP   = 7.3

if len(sys.argv) < 4 or any(kind not in LAYERS and kind != "move" for kind in sys.argv[3:]):
    sys.exit(f"usage: mask_fault.py SOURCE TARGET {{{'|'.join(LAYERS)}|move}}...")
source, target, kinds = sys.argv[1], sys.argv[2], sys.argv[3:]

layout = db.Layout()
layout.read(source)
if len(layout.top_cells()) != 1:
    sys.exit(f"mask_fault: {source} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
bounds = top.dbbox()


# First square, walking out from the middle of the top cell, that touches
# no shape of the layer at any level
def free_square(index):
    middle = bounds.center()
    for ring in range(200):
        for column in range(-ring, ring + 1):
            for row in range(-ring, ring + 1):
                if max(abs(column), abs(row)) != ring:
                    continue
                x, y = middle.x + column * STEP, middle.y + row * STEP
                square = db.DBox(x, y, x + SIDE, y + SIDE)
                if not bounds.contains(square.p2):
                    continue
                if top.begin_shapes_rec_touching(index, square.to_itype(layout.dbu)).at_end():
                    return square
    sys.exit("mask_fault: no free square found")


for kind in kinds:
    if kind == "move":
        inst = next((inst for inst in top.each_inst()
                     if inst.cell.name.startswith("sky130_fd_sc_hd__") and not inst.is_regular_array()), None)
        if inst is None:
            sys.exit("mask_fault: no standard cell placed in the top cell")
        before = inst.dcplx_trans
        top.transform(inst, db.DTrans(SITE, 0.0))
        print(f"moved {inst.cell.name} from {before} east by {SITE} um")
        continue
    layer, datatype = LAYERS[kind]
    index = layout.layer(layer, datatype)
    square = free_square(index)
    top.shapes(index).insert(square)
    print(f"added {square} um on {kind} ({layer}/{datatype})")

layout.write(target)
