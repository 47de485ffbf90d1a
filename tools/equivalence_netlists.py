import argparse
import re

# A netlist as the equivalence checker takes it: without scan_out, which the RTL ties low and
# the chains drive, and without the unused spare cells. Their outputs reach nothing, and the
# checker counts a spare flop's tied clock as a second clock and stops undecided. A spare that a
# metal-only ECO has used drives a net of the design and stays, with the tie cells that it reads.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--held", help="registers to take out, with the value of each output pin")
parser.add_argument("--keep-spares", action="store_true", help="leave the spare cells in")
parser.add_argument("--declone", action="store_true", help="take out the flow's register copies")
args = parser.parse_args()

text = open(args.netlist).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body)
text = head + sep + body

outputs = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
instance = re.compile(r"^\s*(\S+)\s+(\\?\S+)\s*\((.*?)\);\n", re.S | re.M)


def pins_of(match):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}


# HELD REGISTERS
held = {}
if args.held:
    for number, line in enumerate(open(args.held), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        values = dict(word.split("=", 1) for word in words[1:] if "=" in word)
        if len(values) != len(words) - 1 or not values or any(value not in ("0", "1") for value in values.values()):
            raise SystemExit(f"equivalence_netlists: line {number} of {args.held} not understood: {line.strip()}")
        held[words[0]] = values
found = {}
for match in instance.finditer(text):
    name = match.group(2).lstrip("\\")
    if name in held:
        found[name] = match
missing = sorted(set(held) - set(found))
if missing:
    raise SystemExit(f"equivalence_netlists: no instance {', '.join(missing)} in {args.netlist}")
ties = []
for name, match in sorted(found.items(), key=lambda item: item[1].start(), reverse=True):
    pins = pins_of(match)
    for pin, value in held[name].items():
        if not pins.get(pin):
            raise SystemExit(f"equivalence_netlists: {name} has no net on {pin}")
        ties.append(f"  assign {pins[pin]} = 1'b{value};\n")
    text = text[:match.start()] + text[match.end():]
if ties:
    end = text.rindex("endmodule")
    text = text[:end] + "".join(ties) + text[end:]

# REGISTER COPIES
# A copy (NAME_copyK) takes the same data as its source, so its loads can read the source's
# outputs instead. The result stands in for the netlist before cloning, and a second proof shows
# that the copies act as their sources do.
copies = 0
if args.declone:
    registers = {}
    for match in instance.finditer(text):
        registers[match.group(2).lstrip("\\")] = (match, pins_of(match))
    renames = {}
    added = {}
    for name, (match, pins) in registers.items():
        if "_copy" not in name:
            continue
        source = name[:name.rindex("_copy")]
        if source not in registers:
            raise SystemExit(f"equivalence_netlists: copy {name} has no source {source}")
        source_pins = registers[source][1]
        for pin in ("Q", "Q_N"):
            if not pins.get(pin):
                continue
            if source_pins.get(pin):
                renames[pins[pin]] = source_pins[pin]
            elif (source, pin) in added:
                renames[pins[pin]] = added[(source, pin)]
            else:
                added[(source, pin)] = pins[pin]
    removals = [match for name, (match, pins) in registers.items() if "_copy" in name]
    copies = len(removals)
    for match in sorted(removals, key=lambda m: m.start(), reverse=True):
        text = text[:match.start()] + text[match.end():]
    for (source, pin), net in added.items():
        match = next(m for m in instance.finditer(text) if m.group(2).lstrip("\\") == source)
        close = text.rindex(")", match.start(), match.end())
        text = text[:close] + f",\n    .{pin}({net})" + text[close:]

    def renamed(match):
        net = match.group(2).strip()
        if net not in renames:
            return match.group(0)
        return f".{match.group(1)}({renames[net]} )"

    text = re.sub(r"\.(\w+)\(([^()]*)\)", renamed, text)
    text = re.sub(r"^(\s*assign\s+\S+\s*=\s*)(\\?\S+?)(\s*;)",
                  lambda m: m.group(1) + renames.get(m.group(2).strip(), m.group(2)) + " " + m.group(3), text, flags=re.M)

# UNUSED SPARES
spares = {}
for match in instance.finditer(text):
    if match.group(2).lstrip("\\").startswith("spare_"):
        spares[match.group(2)] = (match, pins_of(match))


def drives_design(pins):
    return any(pin in outputs and net and not net.lstrip("\\").startswith("spare_") for pin, net in pins.items())


kept = {name for name, (match, pins) in spares.items() if drives_design(pins)}
read = {net for name in kept for pin, net in spares[name][1].items() if pin not in outputs}
kept |= {name for name, (match, pins) in spares.items()
         if any(pin in outputs and net in read for pin, net in pins.items())}
removed = [] if args.keep_spares else [spares[name][0] for name in spares if name not in kept]
for match in sorted(removed, key=lambda m: m.start(), reverse=True):
    text = text[:match.start()] + text[match.end():]
open(args.out, "w").write(text)
held_note = f", {len(found)} held registers tied to their reset values" if found else ""
held_note += f", {copies} register copies taken out" if args.declone else ""
print(f"equivalence: {args.out}: {len(removed)} unused spare cells left out, {len(kept)} spare cells kept{held_note}")
