#!/usr/bin/env python3
import argparse
import sys

COLUMNS = [
    ("supply_v", "supply", "V", "{:.2f}"),
    ("total_mw", "total", "mW", "{:.2f}"),
    ("total_internal_mw", "internal", "mW", "{:.2f}"),
    ("total_switching_mw", "switching", "mW", "{:.2f}"),
    ("total_leakage_mw", "leakage", "mW", "{:.4f}"),
    ("sequential_mw", "sequential", "mW", "{:.2f}"),
    ("combinational_mw", "combinational", "mW", "{:.2f}"),
    ("clock_mw", "clock", "mW", "{:.2f}"),
    ("macro_mw", "macro", "mW", "{:.2f}"),
    ("vdd_drop_mv", "VDD drop", "mV", "{:.3f}"),
    ("vss_drop_mv", "VSS drop", "mV", "{:.3f}"),
    ("worst_drop_pct", "worst drop", "%", "{:.3f}"),
    ("annotated_pct", "annotated", "% pins", "{:.1f}"),
]
CLOCK_PARTS = ["trunk", "branch", "single", "leaf", "gate", "sram"]


def read_figures(path):
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, value = fields
            if name == "corner":
                figures[name] = value
                continue
            try:
                figures[name] = float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: {name} is not a number: {value}") from None
    for name in ("corner", "pins", "annotated_pins", "vdd_drop_pct", "vss_drop_pct"):
        if name not in figures:
            raise ValueError(f"{path}: no {name}")
    if figures["pins"] <= 0:
        raise ValueError(f"{path}: no pins counted")
    figures["annotated_pct"] = 100 * figures["annotated_pins"] / figures["pins"]
    figures["worst_drop_pct"] = max(figures["vdd_drop_pct"], figures["vss_drop_pct"])
    parts_total = sum(figures.get(f"clock_{part}_mw", 0.0) for part in CLOCK_PARTS)
    if abs(parts_total - figures.get("clock_mw", 0.0)) > 0.01:
        raise ValueError(f"{path}: the clock parts add up to {parts_total:.3f} mW, not the clock group's {figures.get('clock_mw')}")
    missing = [key for key, *_ in COLUMNS if key not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Table of power and static IR drop by corner.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--corners", required=True, help="corner names, in table order")
    parser.add_argument("reports", nargs="+", help="one figure file of power_corners.tcl a corner")
    args = parser.parse_args()

    corners = args.corners.split()
    rows = {}
    try:
        for path in args.reports:
            figures = read_figures(path)
            rows[figures["corner"]] = figures
    except (OSError, ValueError) as problem:
        print(f"power_table: {problem}", file=sys.stderr)
        return 1
    absent = [corner for corner in corners if corner not in rows]
    if absent:
        print(f"power_table: no figures for corner {', '.join(absent)}", file=sys.stderr)
        return 1

    widths = [max(len(title), len(unit), 7) for _, title, unit, _ in COLUMNS]
    lines = [
        "# written by scripts/power_table.py",
        f"Power on the workload and static IR drop of {args.layout}, with the activity of {args.activity}",
        "",
        "  ".join([f"{'corner':<6}"] + [f"{title:>{width}}" for (_, title, _, _), width in zip(COLUMNS, widths)]),
        "  ".join([" " * 6] + [f"{unit:>{width}}" for (_, _, unit, _), width in zip(COLUMNS, widths)]),
    ]
    for corner in corners:
        figures = rows[corner]
        cells = [form.format(figures[key]) for key, _, _, form in COLUMNS]
        lines.append("  ".join([f"{corner:<6}"] + [f"{cell:>{width}}" for cell, width in zip(cells, widths)]))
    lines += ["", "Clock network by part (cells, mW: internal + switching = total)", ""]
    lines.append("  ".join([f"{'part':<7}", f"{'cells':>6}"] + [f"{corner:>22}" for corner in corners]))
    for part in CLOCK_PARTS:
        if not any(f"clock_{part}_cells" in rows[corner] for corner in corners):
            continue
        count = int(rows[corners[0]].get(f"clock_{part}_cells", 0))
        cells = []
        for corner in corners:
            figures = rows[corner]
            cells.append("{:.3f} + {:.3f} = {:.3f}".format(figures.get(f"clock_{part}_internal_mw", 0.0),
                                                         figures.get(f"clock_{part}_switching_mw", 0.0),
                                                         figures.get(f"clock_{part}_mw", 0.0)))
        lines.append("  ".join([f"{part:<7}", f"{count:>6}"] + [f"{cell:>22}" for cell in cells]))
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"power_table: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
