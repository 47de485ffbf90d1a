"""Routing rules of the clock nets in a final DEF, by level of the clock network.

The clock network is followed from the clock port through repeaters and clock gates down to the
flops and SRAMs. Each net is put in one level (trunk, SRAM spine and taps, branch, leaf) and the
rule it carries is compared with the flow's setting for that level. Fails where a net carries
another rule than its level's, or where the DEF can't be read.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--rules", required=True, help="level=RULE,... with RULE a rule name or none")
parser.add_argument("--out", required=True)
args = parser.parse_args()

expected = dict(item.split("=") for item in args.rules.split(","))
text = open(args.def_path).read()


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"clock_rules: {args.def_path} has no {name} section")
    return match.group(1)


masters = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)", section("COMPONENTS"), re.M):
    masters[match.group(1)] = match.group(2)
defined = set(re.findall(r"^\s*- (\S+)", section("NONDEFAULTRULES"), re.M)) if "NONDEFAULTRULES" in text else set()

nets = {}
loads = defaultdict(list)
drivers = {}
for entry in section("NETS").split(";\n"):
    head = re.match(r"\s*- (\S+)", entry)
    if not head:
        continue
    name = head.group(1)
    body = entry.split("+ ROUTED")[0]
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
    nets[name] = rule.group(1) if rule else "none"
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
        if inst == "PIN":
            continue
        loads[name].append((inst, pin))

# Output pins of the cells that the clock passes through.
outputs = {"X", "Y", "GCLK"}
net_of_output = {}
for name, pins in loads.items():
    for inst, pin in pins:
        if pin in outputs:
            net_of_output[inst] = name


def is_sink(master):
    return master.startswith("RM_") or (re.match(r"sg13g2_s?df", master) is not None)


if "clk" not in nets:
    sys.exit("clock_rules: the DEF has no net clk")
levels = {}
queue = ["clk"]
while queue:
    name = queue.pop(0)
    if name in levels:
        continue
    leaf = False
    for inst, pin in loads[name]:
        master = masters.get(inst)
        if master is None:
            sys.exit(f"clock_rules: {inst} on {name} is not a component")
        if pin in outputs:
            continue
        if is_sink(master):
            leaf = leaf or not master.startswith("RM_")
            continue
        if inst in net_of_output:
            queue.append(net_of_output[inst])
    if name == "clk" or name.startswith("clknet_trunk_"):
        levels[name] = "trunk"
    elif name.startswith("sram_clknet_"):
        levels[name] = "spine"
    else:
        levels[name] = "leaf" if leaf else "branch"

counts = Counter()
failures = []
with open(args.out, "w") as out:
    out.write(f"Clock nets of {args.def_path} by level and routing rule\n")
    out.write(f"{'net':60s} {'level':8s} rule\n")
    for name in sorted(levels, key=lambda n: (levels[n], n)):
        level, rule = levels[name], nets[name]
        counts[(level, rule)] += 1
        out.write(f"{name:60s} {level:8s} {rule}\n")
        want = expected.get(level)
        if want is None:
            failures.append(f"no rule is set for the level {level}")
        elif rule != want:
            failures.append(f"{name} ({level}) carries {rule}, not {want}")
        if rule != "none" and rule not in defined:
            failures.append(f"{name} carries {rule}, which the DEF does not define")
    out.write("\n" + "\n".join(f"{level:8s} {rule:14s} {count:5d}" for (level, rule), count in sorted(counts.items())) + "\n")
for failure in failures[:20]:
    print(f"FAIL {failure}")
summary = ", ".join(f"{level} {rule} {count}" for (level, rule), count in sorted(counts.items()))
print(f"clock_rules: {len(levels)} clock nets: {summary}; {len(failures)} off their level's rule")
sys.exit(1 if failures else 0)
