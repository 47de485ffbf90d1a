import argparse
import re
import sys

# Outline, pin shapes and pin order of a layout's DEF against a committed abstract.

def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"pin_compare: no MACRO in {path}")
    body = macro.group(2)
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"pin_compare: no SIZE in {path}")
    die = (0, 0, round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        name, pin_body = pin.groups()
        layer = None
        shapes = set()
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value) * dbu) for value in words[1:5])))
        pins[name] = shapes
    return dbu, die, pins


def read_layout(path, dbu):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or int(units.group(1)) != dbu:
        sys.exit(f"pin_compare: {path} has other units than the abstract")
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not area:
        sys.exit(f"pin_compare: no rectangular DIEAREA in {path}")
    die = tuple(int(value) for value in area.groups())
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_compare: no PINS in {path}")
    pins = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*- (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name or not placed:
            sys.exit(f"pin_compare: unplaced or unreadable pin in {path}: {entry.strip()[:60]}")
        x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orient != "N":
            sys.exit(f"pin_compare: pin {name.group(1)} is placed {orient}; only N is read")
        shapes = set()
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.add((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        if not shapes:
            sys.exit(f"pin_compare: pin {name.group(1)} has no shape in {path}")
        pins.setdefault(name.group(1), set()).update(shapes)
    if len(pins) != int(section.group(1)):
        sys.exit(f"pin_compare: {path} declares {section.group(1)} pins and holds {len(pins)}")
    return die, pins


def edge_order(die, pins):
    # Pins with one shape that touches one die edge, in order along that edge.
    x1, y1, x2, y2 = die
    edges = {"north": [], "south": [], "west": [], "east": []}
    for name, shapes in pins.items():
        if len(shapes) != 1:
            continue
        _, a, b, c, d = next(iter(shapes))
        touches = [edge for edge, hit in (("north", d == y2), ("south", b == y1), ("west", a == x1), ("east", c == x2)) if hit]
        if len(touches) == 1:
            along = a if touches[0] in ("north", "south") else b
            edges[touches[0]].append((along, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


parser = argparse.ArgumentParser()
parser.add_argument("--abstract", required=True)
parser.add_argument("--layout", required=True)
args = parser.parse_args()
dbu, abstract_die, abstract_pins = read_abstract(args.abstract)
layout_die, layout_pins = read_layout(args.layout, dbu)

failures = []
if layout_die != abstract_die:
    failures.append(f"outline: die {layout_die} against {abstract_die}")
for name in sorted(set(abstract_pins) | set(layout_pins)):
    if name not in layout_pins:
        failures.append(f"pin {name}: missing in the layout")
    elif name not in abstract_pins:
        failures.append(f"pin {name}: not in the abstract")
    elif layout_pins[name] != abstract_pins[name]:
        moved = sorted(layout_pins[name] - abstract_pins[name])[:2]
        failures.append(f"pin {name}: shapes differ, layout has {moved} (um x {dbu})")
abstract_edges = edge_order(abstract_die, abstract_pins)
layout_edges = edge_order(layout_die, layout_pins)
for edge in abstract_edges:
    if abstract_edges[edge] != layout_edges[edge]:
        failures.append(f"pin order: {edge} edge differs")
counts = ", ".join(f"{edge} {len(names)}" for edge, names in abstract_edges.items())
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"pin_compare: {len(failures)} differences from {args.abstract}")
    sys.exit(1)
print(f"pin_compare: outline, {len(abstract_pins)} pins and their order ({counts}) equal {args.abstract}")
