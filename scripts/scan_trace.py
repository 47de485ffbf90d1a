import argparse
import glob
import re
import sys


class CheckError(Exception):
    pass


# LIBERTY
# Pin directions and functions of every cell, read from the cell's own pin and bus groups.
GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')


def read_liberty(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    found = 0
    for match in GROUP.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if close:
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell" and len(stack) == 2:
                cells[stack[1][1]] = {"pins": {}, "ff": None}
                found += 1
            elif len(stack) == 3 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                if group in ("pin", "bus"):
                    cell["pins"].setdefault(stack[2][1], {"direction": None, "function": None})
                elif group == "ff":
                    cell["ff"] = [name.strip() for name in argument.split(",")]
            continue
        if len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
            pin = cells[stack[1][1]]["pins"][stack[2][1]]
            if attribute in ("direction", "function"):
                pin[attribute] = value.strip('"').replace(" ", "")
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    if found == 0:
        raise CheckError(f"{path} holds no cell")


def classify(cells):
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        cell["inputs"] = set(inputs)
        cell["outputs"] = set(outputs)
        cell["kind"] = "logic" if outputs else "physical"
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]]["function"] or ""
            if function.strip("()") == inputs[0]:
                cell["kind"] = "buffer"
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"(!{inputs[0]})"):
                cell["kind"] = "inverter"
        state = cell["ff"]
        if state and {"SCD", "SCE"} <= cell["inputs"]:
            polarity = {}
            for pin in outputs:
                function = cell["pins"][pin]["function"]
                if function == state[0]:
                    polarity[pin] = 0
                elif len(state) > 1 and function == state[1]:
                    polarity[pin] = 1
            if polarity:
                cell["kind"] = "scan_flop"
                cell["polarity"] = polarity


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("word", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.buses = {}
        self.alias = {}
        self.items = list(tokens(path))
        self.position = 0
        self.parse()

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{item[1]}' (token {self.position})")
        self.position += 1
        return item

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise CheckError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def bits(self, msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def reference(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.reference())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return nets
        if value == ")":
            return []
        self.take()
        if kind == "number":
            if "'" not in value:
                raise CheckError(f"{self.path}: bare number '{value}' as a connection")
            width = int(value.split("'")[0])
            return [f"const:{value}"] * width
        if kind not in ("name", "word"):
            raise CheckError(f"{self.path}: unexpected '{value}' in a connection")
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = self.number()
            self.take("]")
            return [f"{value}[{bit}]" for bit in self.bits(msb, lsb)]
        if value in self.buses:
            return [f"{value}[{bit}]" for bit in self.buses[value]]
        return [value]

    def declaration(self, keyword):
        bits = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bits = self.bits(msb, lsb)
        while True:
            kind, name = self.take()
            if kind not in ("name", "word"):
                raise CheckError(f"{self.path}: bad declaration near '{name}'")
            if bits is not None:
                self.buses[name] = bits
            if keyword in ("input", "output", "inout"):
                for net in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                    self.ports[net] = keyword
            if self.take()[1] == ";":
                return

    def parse(self):
        self.take("module")
        self.take()
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.reference()
                self.take("=")
                right = self.reference()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for a, b in zip(left, right):
                    self.join(a, b)
            elif kind in ("word", "name"):
                self.instance(word)
            else:
                raise CheckError(f"{self.path}: unexpected '{word}' in the module")
        if self.peek()[0] != "end":
            raise CheckError(f"{self.path}: more than one module; a flat netlist is needed")

    def instance(self, cell):
        kind, name = self.take()
        if kind not in ("word", "name"):
            raise CheckError(f"{self.path}: instance of {cell} without a name")
        if name in self.instances:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            nets = self.reference()
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        if a.startswith("const:"):
            a, b = b, a
        self.alias[a] = b


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        missing = sorted({cell for cell, pins in netlist.instances.values() if cell not in cells})
        if missing:
            raise CheckError(f"no Liberty for {', '.join(missing[:5])}" + (" ..." if len(missing) > 5 else ""))
        for net, direction in netlist.ports.items():
            root = netlist.find(net)
            if direction == "input":
                self.drivers.setdefault(root, []).append(("port", net))
            else:
                self.loads.setdefault(root, []).append(("port", net))
        for name, (cell, pins) in netlist.instances.items():
            library = cells[cell]["pins"]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base not in library:
                    raise CheckError(f"{name} ({cell}) has a pin {pin} that its Liberty lacks")
                root = netlist.find(net)
                self.pin_net[(name, pin)] = root
                direction = library[base]["direction"]
                if direction == "output":
                    self.drivers.setdefault(root, []).append((name, pin))
                elif direction == "input":
                    self.loads.setdefault(root, []).append((name, pin))
                else:
                    raise CheckError(f"{name}/{pin} ({cell}) is {direction or 'without a direction'}")
        for net in list(self.drivers) + list(self.loads):
            if net.startswith("const:"):
                self.drivers[net] = [("const", net[6:])]

    def cell(self, name):
        return self.cells[self.netlist.instances[name][0]]

    def net(self, name, pin):
        return self.pin_net.get((name, pin))

    def describe(self, driver):
        name, pin = driver
        if name in ("port", "const"):
            return f"{name} {pin}"
        return f"{self.netlist.instances[name][0]} {name}/{pin}"

    # Back from a net through buffers and inverters to the first other driver: a port, a
    # constant, a scan flop's output or some other cell, with the inversions on the way.
    def back(self, net, what):
        inverted = 0
        seen = set()
        while True:
            if net is None:
                raise CheckError(f"{what}: open pin")
            if net in seen:
                raise CheckError(f"{what}: buffer loop at net {net}")
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if not drivers:
                raise CheckError(f"{what}: dead end, net {net} has no driver")
            if len(drivers) > 1:
                raise CheckError(f"{what}: net {net} has {len(drivers)} drivers ({', '.join(map(self.describe, drivers))})")
            name, pin = drivers[0]
            if name in ("port", "const"):
                return name, pin, inverted, net
            cell = self.cell(name)
            if cell["kind"] in ("buffer", "inverter"):
                inverted ^= cell["kind"] == "inverter"
                net = self.net(name, next(iter(cell["inputs"])))
                continue
            if cell["kind"] == "scan_flop" and pin in cell["polarity"]:
                return "flop", name, inverted ^ cell["polarity"][pin], net
            raise CheckError(f"{what}: dead end at {self.describe(drivers[0])}, net {net}")

    def drives_logic(self, name):
        for pin in self.cell(name)["outputs"]:
            net = self.net(name, pin)
            for load in self.loads.get(net, []) if net else []:
                if load[0] == "port" or self.cell(load[0])["kind"] != "physical":
                    return f"{pin} drives {self.describe(load)}"
        return None


# CHAINS
def trace(design, chains):
    owner = {}
    traced = []
    failures = []
    for chain in range(chains):
        port = f"scan_out[{chain}]"
        what = f"chain {chain}"
        flops = []
        inversions = 0
        try:
            kind, name, inverted, net = design.back(design.netlist.find(port), what)
            while kind == "flop":
                inversions += inverted
                if name in owner:
                    if owner[name] == chain:
                        raise CheckError(f"{what}: loop, {name} comes round again after {len(flops)} flops")
                    raise CheckError(f"{what}: {name} is in chain {owner[name]} too")
                owner[name] = chain
                flops.append(name)
                kind, name, inverted, net = design.back(design.net(name, "SCD"), f"{what} at {name}/SCD")
            inversions += inverted
            if kind != "port" or name != f"scan_in[{chain}]":
                raise CheckError(f"{what}: reaches {kind} {name} after {len(flops)} flops, not scan_in[{chain}]")
            if inversions % 2:
                raise CheckError(f"{what}: {inversions} inversions between scan_in[{chain}] and {port}, so the chain shifts inverted")
        except CheckError as error:
            failures.append(str(error))
            traced.append(None)
            continue
        flops.reverse()
        traced.append(flops)
    return traced, owner, failures


def scan_enable(design, flops):
    failing = {}
    known = {}
    for name in flops:
        net = design.net(name, "SCE")
        if net not in known:
            try:
                kind, source, inverted, _ = design.back(net, f"SCE net {net}")
                known[net] = None if (kind, source, inverted) == ("port", "scan_en", 0) else \
                    f"SCE net {net} comes from {kind} {source}" + (" inverted" if inverted else "") + ", not from scan_en"
            except CheckError as error:
                known[net] = str(error)
        if known[net]:
            failing.setdefault(net, []).append(name)
    return [f"{known[net]}: SCE of {names[0]}" + (f" and {len(names) - 1} more chain flops" if len(names) > 1 else "")
            for net, names in failing.items()]


# STATED LENGTHS
CHANGE_KINDS = {"cell", "net", "connect", "disconnect", "move-loads"}


def stated_lengths(path, chains):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    lengths = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] in CHANGE_KINDS:
            continue
        if words[0] != "chain" or len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
            raise CheckError(f"{path}:{number}: can't read '{line.strip()}'")
        chain, length = int(words[1]), int(words[2])
        if chain >= chains:
            raise CheckError(f"{path}:{number}: chain {chain}, but the netlist has {chains} chains")
        if chain in lengths:
            raise CheckError(f"{path}:{number}: chain {chain} stated twice")
        lengths[chain] = length
    missing = [str(chain) for chain in range(chains) if chain not in lengths]
    if missing:
        raise CheckError(f"{path} states no length for chain {', '.join(missing)}")
    return [lengths[chain] for chain in range(chains)]


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or patterns")
    stated = parser.add_mutually_exclusive_group(required=True)
    stated.add_argument("--changes", help="change list with a 'chain INDEX LENGTH' line for every chain")
    stated.add_argument("--lengths", help="comma-separated lengths, chain 0 first")
    parser.add_argument("--out", required=True, help="lengths file for the shift testbench")
    args = parser.parse_args()

    # A stale lengths file must not reach the testbench after a failed trace.
    open(args.out, "w").close()
    failures = []
    try:
        cells = {}
        for pattern in args.liberty:
            paths = sorted(glob.glob(pattern))
            if not paths:
                raise CheckError(f"no Liberty at {pattern}")
            for path in paths:
                read_liberty(path, cells)
        classify(cells)
        netlist = Netlist(args.netlist)
        design = Design(netlist, cells)
        chains = len([port for port in netlist.ports if re.fullmatch(r"scan_out\[\d+\]", port)])
        inputs = len([port for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port)])
        if chains == 0 or chains != inputs or "scan_en" not in netlist.ports:
            raise CheckError(f"{args.netlist} has {inputs} scan_in, {chains} scan_out and "
                             f"{'a' if 'scan_en' in netlist.ports else 'no'} scan_en port")
        if args.changes:
            lengths = stated_lengths(args.changes, chains)
            source = f"in {args.changes}"
        else:
            try:
                lengths = [int(value) for value in args.lengths.split(",")]
            except ValueError:
                raise CheckError(f"can't read the lengths '{args.lengths}'")
            if len(lengths) != chains:
                raise CheckError(f"{len(lengths)} lengths given for {chains} chains")
            source = "by --lengths"
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    traced, owner, failures = trace(design, chains)
    failures += scan_enable(design, list(owner))

    # FLOPS OFF THE CHAINS
    flops = sorted(name for name, (cell, pins) in netlist.instances.items() if cells[cell]["kind"] == "scan_flop")
    off = [name for name in flops if name not in owner]
    spares = []
    for name in off:
        load = design.drives_logic(name)
        if load:
            failures.append(f"{name} is in no chain, but its {load}")
        elif not name.startswith("spare_"):
            failures.append(f"{name} is in no chain and is no spare")
        else:
            spares.append(name)

    # LENGTHS
    for chain, flops_of_chain in enumerate(traced):
        if flops_of_chain is None:
            continue
        spare = [name for name in flops_of_chain if name.startswith("spare_")]
        note = f", spares {' '.join(spare)}" if spare else ""
        print(f"scan_trace: chain {chain}: {len(flops_of_chain)} flops from {flops_of_chain[0]} to "
              f"{flops_of_chain[-1]}{note}; {lengths[chain]} stated")
        if len(flops_of_chain) != lengths[chain]:
            failures.append(f"chain {chain}: {len(flops_of_chain)} flops traced, {lengths[chain]} stated {source}")
    print(f"scan_trace: {len(flops)} scan flops, {len(owner)} on the chains, {len(off)} off them "
          f"({len(spares)} unused spares with open outputs)")

    for text in failures[:30]:
        print(f"FAIL {text}")
    if len(failures) > 30:
        print(f"FAIL and {len(failures) - 30} more")
    if failures:
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write("".join(f"{len(flops_of_chain)}\n" for flops_of_chain in traced))
    print(f"scan_trace: {chains} chains of {', '.join(str(len(f)) for f in traced)} flops as stated, "
          f"every SCE from scan_en; lengths in {args.out}")


if __name__ == "__main__":
    main()
