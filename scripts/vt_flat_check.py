"""Flat floor of the leakage ECO: every swapped cell keeps its floor in flat timing.

Reads the flat slack of each cell at SS in both modes (scripts/flat_cell_slack.tcl,
run on both swapped levels) and the swap lists of both levels (vt_swaps.tsv), and
fails where a swapped cell's flat slack lies under the floor of its mode, or where
a swapped cell has no flat slack at all. A slice cell counts with the worst of its
four placed copies. The floors are those of scripts/vt_swap.tcl: 20 ps in the
functional mode; in shift, 1.5 ps under release 1.1's worst flat shift slack at SS
(757.3 ps, flat-routed-12).

usage: vt_flat_check.py FLAT_BUILD SLICE_SWAPS ENGINE_SWAPS
"""

import csv
import sys
from pathlib import Path

FLOORS = {"func": 20.0, "shift": 755.8}
LEVELS = (("slice", 1), ("spine", 2))


def read_tsv(path, columns):
    if not path.is_file():
        raise SystemExit(f"vt flat check: no file {path}")
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if list(reader.fieldnames or []) != list(columns):
            raise SystemExit(f"vt flat check: {path}: columns {reader.fieldnames}, not {list(columns)}")
        return list(reader)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    flat = Path(sys.argv[1])
    failures = []
    lines = []
    swaps = {}
    for scope, argument in LEVELS:
        rows = read_tsv(Path(sys.argv[argument + 1]), ("instance", "from", "to"))
        if not rows:
            raise SystemExit(f"vt flat check: {sys.argv[argument + 1]}: no swap")
        # The database escapes some names ("\\[", "\\/"); the timer's do not.
        swaps[scope] = [row["instance"].replace("\\", "") for row in rows]
    for mode, floor in FLOORS.items():
        table = flat / f"cells_{mode}_SS" / "cell_slack.tsv"
        slack = {}
        for row in read_tsv(table, ("scope", "instance", "slack_ps", "budget_margin_ps")):
            if row["slack_ps"] == "none":
                # No constrained path passes the cell: in shift, most of the
                # functional logic.
                slack[(row["scope"], row["instance"])] = None
                continue
            try:
                slack[(row["scope"], row["instance"])] = float(row["slack_ps"])
            except ValueError:
                raise SystemExit(f"vt flat check: {table}: unparsed row {row}")
        for scope, names in swaps.items():
            worst = None
            under = 0
            timed = 0
            for name in names:
                if (scope, name) not in slack:
                    failures.append(f"{mode} SS {scope} {name}: swapped, but not in {table}")
                    continue
                value = slack[(scope, name)]
                if value is None:
                    continue
                timed += 1
                if worst is None or value < worst[0]:
                    worst = (value, name)
                if value < floor:
                    under += 1
                    failures.append(f"{mode} SS {scope} {name}: {value:.1f} ps under the floor of {floor:.1f} ps")
            worst_text = f"worst {worst[0]:.1f} ps at {worst[1]}" if worst else "none timed"
            lines.append(f"{mode} SS {scope}: {len(names)} swapped cells, {timed} timed, {under} under "
                         f"{floor:.1f} ps, {worst_text}")
    for line in lines:
        print(f"vt flat check: {line}")
    for failure in failures:
        print(f"vt flat check: FAIL {failure}")
    print(f"VT FLAT CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
