"""Leakage of a level by threshold voltage, kind and slack, before and after the leakage ECO.

Reads the sign-off power report of each instance (power/instances.tsv, leakage at
the power corner), the leakage ECO's cell table (vt_cells.tsv: each cell's kind,
whether it lies on a path to or from the level's ports, and its setup slack at SS
before any swap) and its swap list (vt_swaps.tsv), and prints the tables of the
leakage ECO record as reStructuredText.

usage: leakage_table.py LEVEL CELLS BEFORE [AFTER SWAPS]
"""

import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ("SLVT", "LVT", "RVT", "macro", "none")
KINDS = ("macro", "clock", "register", "hold", "logic", "tie", "physical")
KIND_NAMES = {"macro": "SRAMs and slices", "clock": "clock tree", "register": "registers and latches",
              "hold": "hold buffers", "logic": "other logic", "tie": "tie cells", "physical": "taps and fill"}
# The functional setup floor of scripts/vt_swap.tcl at each level
FLOORS = {"slice": 20.0, "engine": 48.3}
BINS = ((None, 20.0), (20.0, 30.0), (30.0, 50.0), (50.0, 100.0), (100.0, 200.0), (200.0, None))


def threshold(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if found:
        return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[found.group(1)]
    return "macro" if master.startswith(("fakeram", "oqe_slice")) else "none"


def read(path, columns):
    with Path(path).open(newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise SystemExit(f"leakage table: {path}: no column {', '.join(missing)}")
        return list(reader)


def power(path):
    table = {}
    for row in read(path, ("instance", "cell", "leakage_w")):
        try:
            table[row["instance"]] = (row["cell"], float(row["leakage_w"]) * 1e3)
        except ValueError:
            raise SystemExit(f"leakage table: {path}: unparsed row {row}")
    if not table:
        raise SystemExit(f"leakage table: {path}: no instance")
    return table


def kind_of(name, master, cells):
    if name in cells:
        return cells[name]["kind"]
    if master.startswith(("fakeram", "oqe_slice")):
        return "macro"
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "physical"
    raise SystemExit(f"leakage table: {name} ({master}) is in the power report but not in the cell table")


def grid(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def mw(value):
    return f"{value:.4f}"


def bin_name(low, high):
    if low is None:
        return f"under {high:.0f} ps"
    if high is None:
        return f"{low:.0f} ps and more"
    return f"{low:.0f} to {high:.0f} ps"


def main():
    if len(sys.argv) not in (4, 6):
        raise SystemExit(__doc__)
    level = sys.argv[1]
    # The database escapes some names ("\\/", "\\["), the power report does not.
    cells = {row["instance"].replace("\\", ""): row for row in read(sys.argv[2], ("instance", "master", "kind",
                                                                                  "interface", "setup_ps"))}
    before = power(sys.argv[3])
    after = power(sys.argv[4]) if len(sys.argv) == 6 else None
    swaps = {row["instance"].replace("\\", ""): row for row in read(sys.argv[5], ("instance", "from", "to"))} \
        if after else {}
    if after and set(after) != set(before):
        raise SystemExit("leakage table: the two power reports name different instances")
    out = []

    # By threshold voltage and by kind
    for title, key in (("threshold voltage", lambda name, master: threshold(master)),
                       ("kind", lambda name, master: KIND_NAMES[kind_of(name, master, cells)])):
        sums = defaultdict(lambda: [0.0, 0.0, 0, 0])
        for name, (master, leakage) in before.items():
            entry = sums[key(name, master)]
            entry[0] += leakage
            entry[2] += 1
            if after:
                master_after, leakage_after = after[name]
                entry_after = sums[key(name, master_after)]
                entry_after[1] += leakage_after
                entry_after[3] += 1
        total_before = sum(entry[0] for entry in sums.values())
        total_after = sum(entry[1] for entry in sums.values())
        order = CLASSES if title == "threshold voltage" else [KIND_NAMES[kind] for kind in KINDS]
        rows = []
        for group in order:
            if group not in sums:
                continue
            entry = sums[group]
            row = [group, entry[2], mw(entry[0]), f"{100 * entry[0] / total_before:.1f}%"]
            if after:
                row += [entry[3], mw(entry[1]), f"{100 * entry[1] / total_after:.1f}%"]
            rows.append(row)
        total = ["total", len(before), mw(total_before), "100%"]
        if after:
            total += [len(after), mw(total_after), "100%"]
        rows.append(total)
        header = ["class" if title == "threshold voltage" else "kind", "cells", "before (mW)", "share"]
        if after:
            header += ["cells", "after (mW)", "share"]
        out.append(grid(f"{level}: leakage at SS by {title}", header, rows))

    # Before, against setup slack
    sums = defaultdict(float)
    counts = Counter()
    for name, (master, leakage) in before.items():
        if name not in cells or cells[name]["kind"] not in ("logic", "hold", "tie"):
            continue
        slack = float(cells[name]["setup_ps"])
        for low, high in BINS:
            if (low is None or slack >= low) and (high is None or slack < high):
                sums[(threshold(master), (low, high))] += leakage
                counts[(threshold(master), (low, high))] += 1
    rows = []
    for low, high in BINS:
        row = [bin_name(low, high)]
        for group in ("SLVT", "LVT", "RVT"):
            row += [counts[(group, (low, high))], mw(sums[(group, (low, high))])]
        rows.append(row)
    out.append(grid(f"{level}: data-path leakage before the ECO by worst setup slack at SS (cells with a "
                    f"threshold voltage: other logic, hold buffers, tie cells)",
                    ["setup slack", "SLVT cells", "mW", "LVT cells", "mW", "RVT cells", "mW"], rows))

    if after:
        # Swaps by class and kind
        moves = Counter()
        for name, row in swaps.items():
            moves[(f"{threshold(row['from'])} to {threshold(row['to'])}", KIND_NAMES[cells[name]["kind"]])] += 1
        rows = [[move, kind, count] for (move, kind), count in sorted(moves.items())]
        rows.append(["total", "", sum(moves.values())])
        out.append(grid(f"{level}: cells swapped", ["swap", "kind", "cells"], rows))

        # Data-path cells kept fast, and why
        kept = Counter()
        kept_leakage = defaultdict(float)
        for name, row in cells.items():
            if row["kind"] not in ("logic", "hold", "tie") or name in swaps:
                continue
            group = threshold(row["master"])
            if group == "RVT":
                continue
            slack = float(row["setup_ps"])
            if row["interface"] == "1" and level == "slice":
                reason = "on a port path (100 ps floor)"
            elif slack < FLOORS[level]:
                reason = f"under {FLOORS[level]:.1f} ps before"
            else:
                reason = "a twin broke a rule"
            kept[(group, reason)] += 1
            kept_leakage[(group, reason)] += after[name][1]
        rows = [[group, reason, kept[(group, reason)], mw(kept_leakage[(group, reason)])]
                for group, reason in sorted(kept)]
        out.append(grid(f"{level}: data-path cells left in SLVT or LVT", ["class", "reason", "cells", "mW after"],
                        rows))
    sys.stdout.write("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
