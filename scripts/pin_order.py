#!/usr/bin/env python3
# ============================================================================
# pin_order.py: pin order of a placed level by edge
# ============================================================================
# pin_order.py DEF prints each signal pin with its edge, position along the
# edge and layer, edges in the order south, east, north, west.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread

try:
    design = defread.read_def(sys.argv[1])
except (defread.ReadError, OSError, IndexError) as error:
    defread.fail(str(error))

x0, y0, x1, y1 = design["die"]
edges = {"south": [], "east": [], "north": [], "west": []}
for pin in design["pins"]:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if pin["x"] is None:
        defread.fail(f"pin {pin['name']} is not placed")
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge = min(distances, key=distances.get)
    along = pin["x"] if edge in ("south", "north") else pin["y"]
    edges[edge].append((along, pin["name"], ",".join(pin["layers"])))

print(f"# pin order of {sys.argv[1]}: die {x1 - x0:.2f} x {y1 - y0:.2f} um")
print(f"{'edge':6}  {'position_um':>11}  {'layer':6}  pin")
for edge, pins in edges.items():
    for along, name, layers in sorted(pins):
        print(f"{edge:6}  {along:11.2f}  {layers:6}  {name}")
