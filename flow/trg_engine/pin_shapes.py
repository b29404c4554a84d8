# ============================================================================
# pin_shapes.py: engine pin shapes copied onto the drawing layers
# ============================================================================
# The router streams pin shapes on datatype 16 alone, where the top's wires
# can stop short of them. Every datatype 16 shape of the top cell is copied
# to datatype 20 of its layer.
#
# klayout -b -r pin_shapes.py -rd input=IN.gds -rd output=OUT.gds
# KLayout exits with 0 after sys.exit, so a fault is raised as an exception.

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = {}
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    shapes = top.shapes(index)
    if info.datatype != PIN_DATATYPE or shapes.is_empty():
        continue
    top.shapes(layout.layer(info.layer, DRAWING_DATATYPE)).insert(shapes)
    copied[info.layer] = shapes.size()

if not copied:
    raise RuntimeError(f"pin_shapes: no shape on datatype {PIN_DATATYPE} in {top.name}")

# The file is written without time stamps, so that an unchanged layout
# gives the same bytes and the stages behind it are not redone.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
for layer, count in sorted(copied.items()):
    print(f"layer {layer}: {count} pin shapes copied to datatype {DRAWING_DATATYPE}")
