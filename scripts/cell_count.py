import re
import sys

counts = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s*(\d+)\s+([\d.]+)\s+((?:sg13g2_|RM_)\S+)\s*$", line)
    if match:
        counts[match.group(3)] = (int(match.group(1)), float(match.group(2)))
if not counts:
    sys.exit(f"cell_count: no cells read from {sys.argv[1]}")

macros = {name: value for name, value in counts.items() if name.startswith("RM_")}
cells = {name: value for name, value in counts.items() if not name.startswith("RM_")}
buffers = {name: value for name, value in cells.items() if re.match(r"sg13g2_(buf|dlygate)", name)}
ties = {name: value for name, value in cells.items() if re.match(r"sg13g2_tie", name)}
flops = {name: value for name, value in cells.items() if re.match(r"sg13g2_s?dfr", name)}


def total(group, index):
    return sum(value[index] for value in group.values())


# Scan replaces each sg13g2_dfrbp_1 (13.92 x 3.78 um) by sg13g2_sdfrbp_1 (18.24 x 3.78 um).
flop_count = total(flops, 0)
scan_growth = flop_count * (18.24 - 13.92) * 3.78
rows = [
    ("standard cells", total(cells, 0), total(cells, 1)),
    ("without buffers", total(cells, 0) - total(buffers, 0), total(cells, 1) - total(buffers, 1)),
    ("without buffers and ties", total(cells, 0) - total(buffers, 0) - total(ties, 0),
     total(cells, 1) - total(buffers, 1) - total(ties, 1)),
    ("buffers", total(buffers, 0), total(buffers, 1)),
    ("flops", flop_count, total(flops, 1)),
    ("standard cells with scan", total(cells, 0), total(cells, 1) + scan_growth),
    ("macros", total(macros, 0), total(macros, 1)),
]
for name, count, area in rows:
    print(f"{name:28s} {count:8d} {area:14.1f}")
