import sys
from pathlib import Path

FIELDS = ("setup_bare", "setup_fill", "hold_bare", "hold_fill", "setup_drop", "hold_drop",
          "hold_drop_slack", "near_hold_drop", "near_endpoints", "cap_bare_pf", "cap_fill_pf")


def parse(log):
    text = Path(log).read_text().splitlines()
    lines = [line for line in text if line.startswith("fill_timing: ")]
    if len(lines) != 1:
        errors = Path(log).with_suffix(".out")
        tail = "\n".join((errors.read_text().splitlines() if errors.exists() else text)[-5:])
        raise ValueError(f"{log}: {len(lines)} summary lines, expected one\n{tail}")
    words = lines[0].split()[1:]
    if len(words) % 2:
        raise ValueError(f"{log}: summary line has an odd number of words")
    row = dict(zip(words[0::2], words[1::2]))
    for field in FIELDS:
        row[field] = float(row[field])
    row["density"] = {layer: value.split("/") for layer, value in (item.split("=") for item in row["density"].split(","))}
    if any(len(value) != 2 for value in row["density"].values()):
        raise ValueError(f"{log}: unreadable density {lines[0]}")
    return row


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: fill_summary.py HOLD_MARGIN OUT LOG...")
    margin = float(sys.argv[1])
    out = Path(sys.argv[2])
    try:
        rows = [parse(log) for log in sys.argv[3:]]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"fill_timing: {error}")

    lines = ["Slack without and with the chip's fill (ns), fill modelled as grounded wires", ""]
    lines.append(f"{'mode':6} {'corner':6} {'setup':>8} {'fill':>8} {'change':>8}   {'hold':>8} {'fill':>8} "
                 f"{'change':>8}   {'worst hold drop':>15}  at (its slack with fill)")
    failures = []
    for row in rows:
        setup_change = row["setup_fill"] - row["setup_bare"]
        hold_change = row["hold_fill"] - row["hold_bare"]
        lines.append(f"{row['mode']:6} {row['corner']:6} {row['setup_bare']:8.4f} {row['setup_fill']:8.4f} "
                     f"{setup_change:+8.4f}   {row['hold_bare']:8.4f} {row['hold_fill']:8.4f} {hold_change:+8.4f}   "
                     f"{row['hold_drop']:15.4f}  {row['hold_drop_at']} ({row['hold_drop_slack']:.4f})")
        name = f"{row['mode']} {row['corner']}"
        if row["setup_fill"] < 0:
            failures.append(f"{name}: setup slack {row['setup_fill']:.4f} ns with fill")
        if row["hold_fill"] < 0:
            failures.append(f"{name}: hold slack {row['hold_fill']:.4f} ns with fill")
        if row["hold_drop"] > margin:
            failures.append(f"{name}: fill takes {row['hold_drop']:.4f} ns of hold at {row['hold_drop_at']}, "
                            f"more than the ECO's margin of {margin:.3f} ns")

    lines += ["", "Largest hold drop at the endpoints with under 0.25 ns of hold without fill (ns)"]
    for row in rows:
        lines.append(f"{row['mode']:6} {row['corner']:6} {row['near_hold_drop']:8.4f}  of {int(row['near_endpoints'])} endpoints, "
                     f"at {row['near_hold_drop_at']}")
    lines += ["", "Total net capacitance (pF)", f"{'corner':6} {'bare':>9} {'fill':>9} {'gain':>7}"]
    for corner in dict.fromkeys(row["corner"] for row in rows):
        row = next(row for row in rows if row["corner"] == corner)
        gain = 100 * (row["cap_fill_pf"] / row["cap_bare_pf"] - 1)
        lines.append(f"{corner:6} {row['cap_bare_pf']:9.3f} {row['cap_fill_pf']:9.3f} {gain:6.2f}%")

    lines += ["", "Fill density over the die, and the share of the fill over the SRAMs (%)"]
    for layer, (density, over_macros) in rows[0]["density"].items():
        lines.append(f"{layer:10} {density:>6} {over_macros:>6}")
    lines += [""] + [f"FAIL {failure}" for failure in failures]
    lines.append(f"fill_timing: {len(rows)} sessions, largest hold drop {max(row['hold_drop'] for row in rows):.4f} ns "
                 f"against a margin of {margin:.3f} ns, worst slack with fill setup "
                 f"{min(row['setup_fill'] for row in rows):.4f} hold {min(row['hold_fill'] for row in rows):.4f} ns")
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
