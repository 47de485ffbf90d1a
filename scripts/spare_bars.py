#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys

SPARES = [
    ("oai21", "sg13g2_o21ai_1"),
    ("xor2", "sg13g2_xor2_1"),
    ("xnor2", "sg13g2_xnor2_1"),
    ("nor2", "sg13g2_nor2_1"),
    ("nand2", "sg13g2_nand2_1"),
    ("inv", "sg13g2_inv_1"),
    ("mux2", "sg13g2_mux2_1"),
    ("ao21", "sg13g2_a21o_1"),
    ("buf2", "sg13g2_buf_2"),
    ("buf8", "sg13g2_buf_8"),
]
FLOP = ("dff", "sg13g2_sdfrbp_1")
DRIVER = "sg13g2_o21ai_1"
LOADS = 0.012  # pF, four loads
INPUT_SLEW = 0.17  # ns, at the driver's input
CLOCK_SLEW = 0.17  # ns, the tree's worst slew at slow
WIRE_RES = 2.07  # ohm per um
WIRE_CAP = 0.173e-3 * 1.12  # pF per um at slow
STEP = 10  # um
VARIABLES = {
    "input_net_transition": "slew",
    "total_output_net_capacitance": "load",
    "constrained_pin_transition": "slew",
    "related_pin_transition": "clock",
}


class LibertyError(Exception):
    pass


# LIBERTY
def parse(path):
    with open(path) as source:
        text = re.sub(r"\\\s*\n", " ", source.read())
    tokens = [t for t in re.findall(r'/\*.*?\*/|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text, re.S) if not t.startswith("/*")]
    tokens.append("}")
    position = 0

    def group():
        nonlocal position
        body = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                body.append((name, " ".join(tokens[position + 1:end]).strip('"'), None))
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                args = [t.strip('"') for t in tokens[position + 1:end] if t != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    body.append((name, args, group()))
                    position += 1
                else:
                    position += tokens[position] == ";"
                    body.append((name, args, None))
            else:
                raise LibertyError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        return body

    top = group()
    if not top or top[0][0] != "library":
        raise LibertyError(f"{path}: no library group")
    return top[0][2]


def attributes(body):
    return {name: value for name, value, sub in body if sub is None}


def groups(body, kind):
    return [(args, sub) for name, args, sub in body if name == kind and sub is not None]


class Library:
    def __init__(self, path):
        body = parse(path)
        self.name = os.path.basename(path)
        self.templates = {args[0]: attributes(sub) for args, sub in groups(body, "lu_table_template")}
        self.cells = {args[0]: sub for args, sub in groups(body, "cell")}
        limit = attributes(body).get("default_max_transition")
        if limit is None:
            raise LibertyError(f"{self.name}: no default_max_transition")
        self.max_slew = float(limit)

    def pins(self, cell):
        if cell not in self.cells:
            raise LibertyError(f"{self.name}: no cell {cell}")
        return {args[0]: sub for args, sub in groups(self.cells[cell], "pin")}

    def capacitance(self, cell, pin):
        pins = self.pins(cell)
        value = attributes(pins[pin]).get("capacitance") if pin in pins else None
        if value is None:
            raise LibertyError(f"{cell}/{pin}: no capacitance")
        return float(value)

    def arcs(self, cell):
        found = []
        for pin, body in self.pins(cell).items():
            for _, timing in groups(body, "timing"):
                kind = attributes(timing).get("timing_type", "combinational")
                found.append((pin, attributes(timing).get("related_pin"), kind, Timing(self, cell, pin, timing)))
        return found

    def combinational(self, cell):
        arcs = [(related, timing) for pin, related, kind, timing in self.arcs(cell) if kind == "combinational"]
        if not arcs:
            raise LibertyError(f"{cell}: no combinational arcs")
        return arcs


class Timing:
    def __init__(self, library, cell, pin, body):
        self.where = f"{cell} {attributes(body).get('related_pin')}->{pin}"
        self.tables = {}
        for name, args, sub in body:
            if sub is None or name not in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                           "rise_constraint", "fall_constraint"):
                continue
            template = library.templates.get(args[0] if args else "")
            values = attributes(sub)
            if template is None or "variable_2" not in template or "index_2" not in values:
                self.tables[name] = None
                continue
            axes = [VARIABLES.get(template[f"variable_{k}"], template[f"variable_{k}"]) for k in (1, 2)]
            index = [[float(x) for x in values[f"index_{k}"][0].split(",")] for k in (1, 2)]
            rows = [[float(x) for x in row.split(",")] for row in values["values"]]
            self.tables[name] = (axes, index, rows)

    def lookup(self, name, **point):
        if name not in self.tables:
            raise LibertyError(f"{self.where}: no {name} table")
        if self.tables[name] is None:
            raise LibertyError(f"{self.where} {name}: not a two-dimensional table")
        axes, index, rows = self.tables[name]
        spans = []
        for axis, steps in zip(axes, index):
            if axis not in point:
                raise LibertyError(f"{self.where} {name}: unexpected table variable {axis}")
            value = point[axis]
            if not steps[0] <= value <= steps[-1]:
                raise LibertyError(f"{self.where} {name}: {axis} {value:.4f} outside the table's "
                                   f"{steps[0]} to {steps[-1]}")
            k = min(bisect.bisect_right(steps, value) - 1, len(steps) - 2)
            spans.append((k, (value - steps[k]) / (steps[k + 1] - steps[k])))
        (i, u), (j, v) = spans
        return ((1 - u) * (1 - v) * rows[i][j] + (1 - u) * v * rows[i][j + 1]
                + u * (1 - v) * rows[i + 1][j] + u * v * rows[i + 1][j + 1])

    # Rise and fall are each taken at their worst, stage by stage, whatever the arc's sense. This
    # is pessimistic for an inverting spare, whose slower output edge follows the driver's faster one.
    def delay(self, slew, load):
        return max(self.lookup(n, slew=slew, load=load) for n in ("cell_rise", "cell_fall"))

    def slew(self, slew, load):
        return max(self.lookup(n, slew=slew, load=load) for n in ("rise_transition", "fall_transition"))

    def setup(self, slew):
        return max(self.lookup(n, slew=slew, clock=CLOCK_SLEW) for n in ("rise_constraint", "fall_constraint"))


# DETOUR
# Pi/Elmore wire: the driver sees the whole wire capacitance, the wire adds its Elmore delay, and
# the far end's slew adds ln(4) Elmore (the 20-80 % ramp of one pole) in quadrature.
def wire(length, end_load, slew):
    elmore = WIRE_RES * length * (WIRE_CAP * length / 2 + end_load) * 1e-3
    return elmore, math.hypot(slew, math.log(4) * elmore)


def gate_cost(library, cell, length):
    cost, slowest = None, 0.0
    wire_load = WIRE_CAP * length
    for _, driver in library.combinational(DRIVER):
        direct = driver.delay(INPUT_SLEW, LOADS)
        for pin, spare in library.combinational(cell):
            pin_load = library.capacitance(cell, pin)
            out_slew = driver.slew(INPUT_SLEW, wire_load + pin_load)
            first, in_slew = wire(length, pin_load, out_slew)
            spare_slew = spare.slew(in_slew, wire_load + LOADS)
            second, load_slew = wire(length, LOADS, spare_slew)
            total = (driver.delay(INPUT_SLEW, wire_load + pin_load) - direct + first
                     + spare.delay(in_slew, wire_load + LOADS) + second)
            cost = total if cost is None else max(cost, total)
            slowest = max(slowest, out_slew, in_slew, spare_slew, load_slew)
    return cost, slowest


# The flop ends the path, so the driver keeps its loads and also drives the wire to D, and the
# cost is its added delay, the wire and the setup that the slower slew at D adds.
def flop_cost(library, cell, length):
    setups = [timing for pin, related, kind, timing in library.arcs(cell)
              if pin == "D" and related == "CLK" and kind == "setup_rising"]
    if len(setups) != 1:
        raise LibertyError(f"{cell}: {len(setups)} setup_rising arcs from CLK to D, not one")
    setup = setups[0]
    pin_load = library.capacitance(cell, "D")
    cost, slowest = None, 0.0
    for _, driver in library.combinational(DRIVER):
        load = LOADS + WIRE_CAP * length + pin_load
        out_slew = driver.slew(INPUT_SLEW, load)
        first, in_slew = wire(length, pin_load, out_slew)
        total = (driver.delay(INPUT_SLEW, load) - driver.delay(INPUT_SLEW, LOADS) + first
                 + setup.setup(in_slew) - setup.setup(driver.slew(INPUT_SLEW, LOADS)))
        cost = total if cost is None else max(cost, total)
        slowest = max(slowest, out_slew, in_slew)
    return cost, slowest


def evaluate(library, function, cell, length):
    try:
        cost, slowest = (flop_cost if function == FLOP[0] else gate_cost)(library, cell, length)
    except LibertyError as error:
        raise LibertyError(f"{function} at {length} um: {error}") from None
    if slowest > library.max_slew:
        raise LibertyError(f"{function} at {length} um: slew {slowest:.3f} ns over the limit of {library.max_slew} ns")
    return cost, slowest


def bar(library, function, cell, budget):
    length = 0
    cost, slowest = evaluate(library, function, cell, 0)
    if cost > budget:
        return None, cost, slowest
    while True:
        next_cost, next_slowest = evaluate(library, function, cell, length + STEP)
        if next_cost > budget:
            return length, cost, slowest
        length, cost, slowest = length + STEP, next_cost, next_slowest


# REPORT
def main():
    default = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    parser = argparse.ArgumentParser(description="Reach of a free spare per function for a setup budget.")
    parser.add_argument("--budget", type=float, required=True, help="setup a change can spend, ns")
    parser.add_argument("--liberty", default=default)
    parser.add_argument("--table", action="store_true", help="also print the cost against distance")
    args = parser.parse_args()
    if args.budget <= 0:
        sys.exit("spare_bars: the budget must be positive")

    functions = SPARES + [FLOP]
    try:
        library = Library(args.liberty)
        bars = [bar(library, function, cell, args.budget) for function, cell in functions]
        reach = max((length + STEP for length, _, _ in bars if length is not None), default=0) if args.table else 0
        curve = [[evaluate(library, function, cell, length)[0] for function, cell in functions]
                 for length in range(0, reach + 1, STEP)]
    except (LibertyError, OSError) as error:
        sys.exit(f"spare_bars: {error}")

    print(f"Reach of a free spare for {args.budget:.3f} ns of setup ({library.name})")
    print(f"{'function':9s} {'cell':17s} {'bar (um)':>8s} {'cost (ns)':>9s} {'slew (ns)':>9s}")
    for (function, cell), (length, cost, slowest) in zip(functions, bars):
        shown = "none" if length is None else str(length)
        print(f"{function:9s} {cell:17s} {shown:>8s} {cost:9.3f} {slowest:9.3f}")
    print("cost and worst slew at the bar, or at 0 um where there is none")
    if args.table:
        print("\nCost against distance (ns)")
        print(f"{'um':>5s} " + " ".join(f"{function:>6s}" for function, _ in functions))
        for length, costs in zip(range(0, reach + 1, STEP), curve):
            print(f"{length:5d} " + " ".join(f"{cost:6.3f}" for cost in costs))


if __name__ == "__main__":
    main()
