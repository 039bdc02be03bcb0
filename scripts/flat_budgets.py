"""Slice budgets against flat timing: fails where a placement asks more than the set."""

import csv
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
COLUMNS = ("slice", "interface", "direction", "clock", "equal_max_ps", "equal_min_ps",
           "budget_max_ps", "budget_min_ps", "setup_slack_ps", "hold_slack_ps")
SLICES = ("u_slice_nw", "u_slice_ne", "u_slice_sw", "u_slice_se")
# The interfaces that the slice's constraints give budgets in both modes
# (Timing constraints, section "Slice budgets"), as flat timing groups the
# slice's ports: every table must hold each of them for each slice.
INTERFACES = (
    ("depth", "inp", "core_clk"), ("depth", "out", "core_clk"),
    ("query", "inp", "core_clk"), ("count", "out", "core_clk"),
    ("xbar", "inp", "core_clk"), ("xbar", "out", "core_clk"), ("xbar_ready", "out", "core_clk"),
    ("pass", "inp", "core_clk"), ("pass", "out", "core_clk"),
    ("ring", "inp", "ring_clk"), ("ring", "out", "ring_clk"),
    ("reset", "inp", "core_clk"),
    ("scan", "inp", "core_clk"), ("scan", "inp", "ring_clk"),
    ("scan", "out", "core_clk"), ("scan", "out", "ring_clk"),
)


def number(row, column, source):
    try:
        return float(row[column])
    except (KeyError, TypeError, ValueError):
        raise SystemExit(f"flat budgets: {source}: no number in column {column}: {row}")


def read_table(path):
    if not path.is_file():
        raise SystemExit(f"flat budgets: no table {path}: run make flat-timing first")
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise SystemExit(f"flat budgets: {path}: no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise SystemExit(f"flat budgets: {path}: empty table")
    return rows


# Every slice with every interface, each once, and nothing else
def check_complete(rows, source):
    found = {}
    for row in rows:
        key = (row["slice"], row["interface"], row["direction"], row["clock"])
        found[key] = found.get(key, 0) + 1
    wanted = {(slice_name,) + interface for slice_name in SLICES for interface in INTERFACES}
    problems = [f"no row for {' '.join(key)}" for key in sorted(wanted - set(found))]
    problems += [f"row not in the slice's constraint set: {' '.join(key)}" for key in sorted(set(found) - wanted)]
    problems += [f"{count} rows for {' '.join(key)}" for key, count in sorted(found.items()) if count > 1]
    return [f"{source}: {problem}" for problem in problems]


# WORST PLACEMENT OF EACH INTERFACE
# The latest -max and the earliest -min asked over the four slices, at
# each corner, against the budget that the slice's constraints give.
def worst_by_interface(rows, source, misses):
    worst = {}
    for row in rows:
        key = (row["interface"], row["direction"], row["clock"])
        asked_max = number(row, "equal_max_ps", source)
        asked_min = number(row, "equal_min_ps", source)
        budget = (number(row, "budget_max_ps", source), number(row, "budget_min_ps", source))
        entry = worst.setdefault(key, {"budget": budget, "max": None, "min": None,
                                       "setup": None, "hold": None})
        if entry["budget"] != budget:
            raise SystemExit(f"flat budgets: {source}: {' '.join(key)} has two budgets, {entry['budget']} and {budget}")
        for margin, side, asked, budget_value in ((budget[0] - asked_max, "-max", asked_max, budget[0]),
                                                  (asked_min - budget[1], "-min", asked_min, budget[1])):
            if margin < 0:
                misses.append(f"{source.parent.name.replace('_', ' ')} {' '.join(key)}: {row['slice']} asks "
                              f"{asked:.1f} ps against {side} {budget_value:.1f} ps ({margin:+.1f})")
        if entry["max"] is None or asked_max > entry["max"][0]:
            entry["max"] = (asked_max, row["slice"])
        if entry["min"] is None or asked_min < entry["min"][0]:
            entry["min"] = (asked_min, row["slice"])
        for side, column in (("setup", "setup_slack_ps"), ("hold", "hold_slack_ps")):
            slack = number(row, column, source)
            if entry[side] is None or slack < entry[side]:
                entry[side] = slack
    return worst


def main():
    flat = Path(sys.argv[1])
    report = []
    misses = []
    incomplete = []
    checked = 0
    line = "{:<6} {:<11} {:<3} {:<8} {:<2} | {:>7} {:>7} {:>7} {:<10} | {:>7} {:>7} {:>7} {:<10} | {:>8} {:>8}"
    report.append(line.format("mode", "interface", "dir", "clock", "at", "max", "budget", "margin", "worst",
                              "min", "budget", "margin", "worst", "setup", "hold"))
    for mode in MODES:
        for corner in CORNERS:
            source = flat / f"{mode}_{corner}" / "boundary.tsv"
            rows = read_table(source)
            incomplete += check_complete(rows, source)
            worst = worst_by_interface(rows, source, misses)
            for (interface, direction, clock), entry in worst.items():
                budget_max, budget_min = entry["budget"]
                asked_max, slice_max = entry["max"]
                asked_min, slice_min = entry["min"]
                margin_max = budget_max - asked_max
                margin_min = asked_min - budget_min
                checked += 1
                report.append(line.format(mode, interface, direction, clock, corner,
                                          f"{asked_max:.1f}", f"{budget_max:.1f}", f"{margin_max:.1f}", slice_max,
                                          f"{asked_min:.1f}", f"{budget_min:.1f}", f"{margin_min:.1f}", slice_min,
                                          f"{entry['setup']:.1f}", f"{entry['hold']:.1f}"))
    report.extend(f"over budget: {miss}" for miss in misses)
    report.extend(f"incomplete table: {problem}" for problem in incomplete)
    verdict = "FAIL" if misses or incomplete else "PASS"
    report.append(f"flat budgets: {verdict}, {len(misses)} placements over budget, {len(incomplete)} missing or "
                  f"unknown rows, {checked} interface checks "
                  f"({' and '.join(MODES)} at {' and '.join(CORNERS)}, four slices each)")
    text = "\n".join(report) + "\n"
    (flat / "budgets.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if misses or incomplete else 0


if __name__ == "__main__":
    sys.exit(main())
