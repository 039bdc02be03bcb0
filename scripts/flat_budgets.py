"""Slice budgets against flat timing: fails where a placement asks more than the set."""

import csv
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
COLUMNS = ("slice", "interface", "direction", "clock", "equal_max_ps", "equal_min_ps",
           "budget_max_ps", "budget_min_ps", "setup_slack_ps", "hold_slack_ps")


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
    checked = 0
    line = "{:<6} {:<11} {:<3} {:<8} {:<2} | {:>7} {:>7} {:>7} {:<10} | {:>7} {:>7} {:>7} {:<10} | {:>8} {:>8}"
    report.append(line.format("mode", "interface", "dir", "clock", "at", "max", "budget", "margin", "worst",
                              "min", "budget", "margin", "worst", "setup", "hold"))
    for mode in MODES:
        for corner in CORNERS:
            source = flat / f"{mode}_{corner}" / "boundary.tsv"
            worst = worst_by_interface(read_table(source), source, misses)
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
    verdict = "FAIL" if misses else "PASS"
    report.append(f"flat budgets: {verdict}, {len(misses)} placements over budget, {checked} interface checks "
                  f"({' and '.join(MODES)} at {' and '.join(CORNERS)}, four slices each)")
    text = "\n".join(report) + "\n"
    (flat / "budgets.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
