"""Figures of two sign-off reports side by side, as a reStructuredText table.

usage: signoff_compare.py TITLE BEFORE_NAME BEFORE.json AFTER_NAME AFTER.json
"""

import json
import sys

# Figure, heading, scale to the unit shown, unit
FIGURES = (
    ("setup_slack_func_SS_ns", "setup, func, SS", 1000, "ps"),
    ("setup_slack_shift_SS_ns", "setup, shift, SS", 1000, "ps"),
    ("setup_slack_func_TT_ns", "setup, func, TT", 1000, "ps"),
    ("hold_slack_func_FF_ns", "hold, func, FF", 1000, "ps"),
    ("hold_slack_shift_FF_ns", "hold, shift, FF", 1000, "ps"),
    ("hold_slack_func_SS_ns", "hold, func, SS", 1000, "ps"),
    ("leakage_power_mw", "leakage at SS", 1, "mW"),
    ("power_mw", "power at SS", 1, "mW"),
    ("internal_power_mw", "internal power", 1, "mW"),
    ("switching_power_mw", "switching power", 1, "mW"),
    ("macro_power_mw", "macro power", 1, "mW"),
    ("ir_drop_pct", "static IR drop", 1, "%"),
    ("clock_latency_ns", "clock latency", 1000, "ps"),
    ("clock_skew_ns", "clock skew", 1000, "ps"),
    ("clock_slew_ps", "clock-pin slew at TT", 1, "ps"),
    ("port_skew_ns", "port-register skew", 1000, "ps"),
    ("cells_resized", "cells resized", 1, ""),
    ("cells_moved", "cells moved", 1, ""),
    ("cells_added", "cells added", 1, ""),
    ("cells_removed", "cells removed", 1, ""),
    ("nets_rerouted", "nets rerouted", 1, ""),
)


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    title, before_name, before_path, after_name, after_path = sys.argv[1:]
    reports = []
    for path in (before_path, after_path):
        with open(path) as stream:
            report = json.load(stream)
        reports.append((report["verdict"], report["figures"]))
    rows = [["figure", before_name, after_name, "change"]]
    for key, heading, scale, unit in FIGURES:
        values = [figures.get(key) for verdict, figures in reports]
        if values[1] is None:
            continue
        digits = {"mW": 3, "": 0}.get(unit, 2)
        cells = []
        for value in values:
            cells.append("-" if value is None else f"{value * scale:.{digits}f} {unit}".strip())
        change = "-" if None in values else f"{(values[1] - values[0]) * scale:+.{digits}f}"
        rows.append([heading] + cells + [change])
    rows.append(["verdict"] + [verdict for verdict, figures in reports] + [""])
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
