import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: scan_lengths.py STITCH_LOG NETLIST CHAINS OUT")
log_path, netlist_path, chains, out_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
for path in (log_path, netlist_path):
    try:
        open(path).close()
    except OSError as error:
        sys.exit(f"scan_lengths: {error}")

# STITCHER'S REPORT
# The last report wins, because a rerun of the stage may append to its log.
lengths = None
for line in open(log_path):
    match = re.match(r"scan: chains of ([\d, ]+) flops\s*$", line)
    if match:
        lengths = [int(value) for value in match.group(1).split(",")]
if lengths is None:
    sys.exit(f"scan_lengths: no chain lengths in {log_path}")
if len(lengths) != chains:
    sys.exit(f"scan_lengths: {log_path} gives {len(lengths)} chains, the flow sets {chains}")

# SCAN FLOPS IN THE NETLIST
# Every flop but the spares is in a chain, so the lengths must add up to the netlist's other scan flops.
flops = 0
for line in open(netlist_path):
    if re.match(r"\s*sg13g2_sdf\w+\s", line) and not re.match(r"\s*\S+\s+\\?spare_", line):
        flops += 1
if flops != sum(lengths):
    sys.exit(f"scan_lengths: chains hold {sum(lengths)} flops, {netlist_path} has {flops}")

with open(out_path, "w") as out:
    out.write("".join(f"{length}\n" for length in lengths))
print(f"scan_lengths: {chains} chains of {', '.join(map(str, lengths))} flops, {flops} in {netlist_path}")
