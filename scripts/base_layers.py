import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal1 to TopMetal2 in the kit's layer properties, vias and MIM between them included; a
# metal-only change may touch these and nothing else.
FIRST_METAL = "Metal1"
LAST_METAL = "TopMetal2"
REQUIRED = ["Activ", "GatPoly", "Cont"]
SHOWN = 5

if len(sys.argv) != 4:
    sys.exit("usage: base_layers.py LAYOUT.gds BASE.gds LAYERS.lyp")
layout_path, base_path, properties_path = sys.argv[1:]

# LAYER NAMES
names = {}
order = []
for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
    if not source or "." not in name:
        continue
    number = (int(source.group(1)), int(source.group(2)))
    names[number] = name
    if name.split(".")[0] not in order:
        order.append(name.split(".")[0])
if FIRST_METAL not in order or LAST_METAL not in order:
    sys.exit(f"base_layers: {properties_path} has no {FIRST_METAL} or {LAST_METAL}")
metal_stack = set(order[order.index(FIRST_METAL):order.index(LAST_METAL) + 1])
metal_numbers = {number[0] for number, name in names.items() if name.split(".")[0] in metal_stack}


def layer_name(number):
    return names.get(number, f"{number[0]}/{number[1]}")


# LAYOUTS
layouts = {}
for role, path in (("layout", layout_path), ("base", base_path)):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"base_layers: {path} has {len(tops)} top cells, expected 1")
    layouts[role] = layout
layout, base = layouts["layout"], layouts["base"]

failures = 0
if layout.top_cell().name != base.top_cell().name:
    print(f"FAIL top cell {layout.top_cell().name}, base {base.top_cell().name}")
    failures += 1
if abs(layout.dbu - base.dbu) > 1e-12:
    sys.exit(f"base_layers: database units {layout.dbu} and {base.dbu} differ")

# CELLS
layout_cells = {cell.name for cell in layout.each_cell()}
base_cells = {cell.name for cell in base.each_cell()}
for missing, where in ((base_cells - layout_cells, "layout"), (layout_cells - base_cells, "base")):
    if missing:
        print(f"FAIL cells: {len(missing)} missing in the {where}: {' '.join(sorted(missing)[:SHOWN])}")
        failures += 1
print(f"cells: {len(layout_cells)} in the layout, {len(base_cells)} in the base")

# LAYERS
# Every layer outside the metal stack is compared, whether or not the kit names it. Both
# layouts go into one deep store, so that the XOR runs on the cell hierarchy.
store = db.DeepShapeStore()
store.threads = 8


def regions(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in metal_numbers:
            continue
        region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
        if not region.is_empty():
            found[(info.layer, info.datatype)] = region
    return found


layout_layers, base_layers = regions(layout), regions(base)
for name in REQUIRED:
    for role, found in (("layout", layout_layers), ("base", base_layers)):
        if not any(layer_name(number).split(".")[0] == name for number in found):
            print(f"FAIL {name}: no shape in the {role}")
            failures += 1

for number in sorted(set(layout_layers) | set(base_layers)):
    name = layer_name(number)
    if number not in layout_layers or number not in base_layers:
        print(f"FAIL {name}: missing in the {'layout' if number not in layout_layers else 'base'}")
        failures += 1
        continue
    difference = layout_layers[number] ^ base_layers[number]
    if difference.is_empty():
        print(f"ok   {name}")
        continue
    failures += 1
    places = []
    for polygon in difference.each():
        box = polygon.bbox()
        places.append(f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})"
                      f"-({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
        if len(places) == SHOWN:
            break
    print(f"FAIL {name}: {difference.count()} polygons differ, at {' '.join(places)}")

compared = len(set(layout_layers) | set(base_layers))
print(f"base_layers: {compared} layers outside the metal stack, {failures} failures")
sys.exit(1 if failures else 0)
