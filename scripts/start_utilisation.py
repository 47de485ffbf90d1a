import re
import sys

# The starting utilisation of an outline: the synthesized standard cells with scan and the
# macros, from the cell count, over the core area of the flow's configuration.
if len(sys.argv) != 5:
    sys.exit("usage: start_utilisation.py CELL_COUNT CONFIG LOW HIGH")
count_path, config_path, low, high = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

areas = {}
for line in open(count_path):
    match = re.match(r"(standard cells with scan|macros)\s+\d+\s+([\d.]+)\s*$", line)
    if match:
        areas[match.group(1)] = float(match.group(2))
if len(areas) != 2:
    sys.exit(f"start_utilisation: {count_path} lacks the rows 'standard cells with scan' and 'macros'")

core = re.search(r"^export CORE_AREA = (\S+) (\S+) (\S+) (\S+)\s*$", open(config_path).read(), re.M)
if not core:
    sys.exit(f"start_utilisation: {config_path} has no CORE_AREA")
x0, y0, x1, y1 = map(float, core.groups())
core_area = (x1 - x0) * (y1 - y0)
utilisation = 100.0 * (areas["standard cells with scan"] + areas["macros"]) / core_area
verdict = "ok  " if low <= utilisation <= high else "FAIL"
print(f"{verdict} starting utilisation {utilisation:.2f} % (cells with scan {areas['standard cells with scan']:.0f} um2, "
      f"macros {areas['macros']:.0f} um2, core {core_area:.0f} um2), bar {low} to {high} %")
sys.exit(0 if verdict.startswith("ok") else 1)
