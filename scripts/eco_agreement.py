import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--eco-report", required=True)
parser.add_argument("--final-logs", required=True, help="final_slack logs as a pattern with MODE and CORNER")
parser.add_argument("--modes", required=True)
parser.add_argument("--corners", required=True)
args = parser.parse_args()

# ECO REPORT
row = re.compile(r"^(\w+)\s+(\w+)\s+(setup_ns|hold_ns)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
eco = {}
try:
    with open(args.eco_report) as report:
        lines = report.read().splitlines()
except OSError:
    sys.exit(f"eco_agreement: {args.eco_report} is missing")
start = next((index for index, line in enumerate(lines) if line.startswith("mode ")), None)
if start is None:
    sys.exit(f"eco_agreement: {args.eco_report} has no table of modes and corners")
for line in lines[start + 1:]:
    if not line.strip():
        break
    match = row.match(line)
    if not match:
        sys.exit(f"eco_agreement: unparsed line in {args.eco_report}: {line!r}")
    mode, corner, item, _, after = match.groups()
    eco[(mode, corner, item)] = float(after)
for mode in args.modes.split():
    for corner in args.corners.split():
        for item in ("setup_ns", "hold_ns"):
            if (mode, corner, item) not in eco:
                sys.exit(f"eco_agreement: {args.eco_report} gives no {item} for {mode} at {corner}")

# COMPARISON
failed = 0
for (mode, corner, item), figure in sorted(eco.items()):
    name = args.final_logs.replace("MODE", mode).replace("CORNER", corner)
    try:
        with open(name) as log:
            text = log.read()
    except OSError:
        sys.exit(f"eco_agreement: {name} is missing")
    match = re.search(rf"^stage_slack: .*; setup (-?[\d.]+) hold (-?[\d.]+) ns at {corner}$", text, re.M)
    if not match:
        sys.exit(f"eco_agreement: no slack line in {name}")
    final = float(match.group(1 if item == "setup_ns" else 2))
    gap_ps = abs(figure - final) * 1000
    verdict = "ok" if gap_ps <= args.tolerance_ps else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict:4} {mode:6} {corner:6} {item:9} eco {figure:8.4f} final {final:8.4f} gap {gap_ps:6.2f} ps")
print(f"eco_agreement: {len(eco) - failed} of {len(eco)} figures within {args.tolerance_ps:g} ps")
sys.exit(1 if failed else 0)
