import sys

import klayout.db as db

# GDS layer numbers of the kit's layer map, every datatype.
FORBIDDEN = {"TopMetal2": 134}

if len(sys.argv) != 2:
    sys.exit("usage: gds_layers.py LAYOUT.gds")
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_layers: {sys.argv[1]} has {len(tops)} top cells, expected 1")
top = tops[0]

failures = 0
for name, number in FORBIDDEN.items():
    shapes = 0
    first = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if first is None:
                box = iterator.shape().bbox().transformed(iterator.trans())
                first = f"{info.layer}/{info.datatype} at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})"
            shapes += 1
            iterator.next()
    if shapes:
        print(f"FAIL {name}: {shapes} shapes in {top.name}, the first on {first}")
        failures += 1
    else:
        print(f"ok   {name}: no shape in {top.name}")
sys.exit(1 if failures else 0)
