"""Design files of the 1.15 GHz grade, generated from the released ones.

designs/oqe_slice_1150.json and designs/oqe_engine_1150.json are the
released design files with every RTL file of rtl/g1150 in place of the
released file of the same name, the grade's own units added after the
released units of their prefix, core_clk at the grade's period, and the
grade's flow configuration and constraints. With --check, nothing is written
and the exit status is 1 where a committed file differs from what this
script would write.
"""
import argparse
import json
import os
import sys

PERIOD_NS = 0.869
GRADE_RTL = "rtl/g1150"
LEVELS = ("oqe_slice", "oqe_engine")
PREFIXES = ("slice_", "spine_")


def grade_file(path):
    candidate = os.path.join(GRADE_RTL, os.path.basename(path))
    if path.startswith("rtl/") and os.path.dirname(path) == "rtl" and os.path.exists(candidate):
        return candidate
    return path


def with_extras(files):
    """Adds each grade unit without a released namesake after the last file of its prefix."""
    names = {os.path.basename(path) for path in files}
    extras = sorted(name for name in os.listdir(GRADE_RTL) if name.endswith(".sv") and name not in names
                    and not os.path.exists(os.path.join("rtl", name))) if os.path.isdir(GRADE_RTL) else []
    result = list(files)
    for name in extras:
        prefix = name.split("_", 1)[0] + "_"
        if prefix not in PREFIXES:
            raise SystemExit(f"grade design: {GRADE_RTL}/{name} has no unit prefix ({', '.join(PREFIXES)})")
        places = [index for index, path in enumerate(result) if os.path.basename(path).startswith(prefix)]
        if places:
            result.insert(places[-1] + 1, os.path.join(GRADE_RTL, name))
    return result


def grade_design(released):
    design = json.loads(json.dumps(released))
    design["files"] = with_extras([grade_file(path) for path in design["files"]])
    design["bench"]["files"] = with_extras([grade_file(path) for path in design["bench"]["files"]])
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit("grade design: expected one core_clk entry")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    level = design["top"]
    if design["flow"]["config"] != f"flow/{level}/config.mk":
        raise SystemExit(f"grade design: unexpected flow configuration {design['flow']['config']}")
    design["flow"]["config"] = f"flow/g1150/{level}/config.mk"
    design["flow"]["sdc"] = [path.replace("constraints/", "constraints/g1150/", 1) for path in design["flow"]["sdc"]]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    options = parser.parse_args()
    stale = []
    for level in LEVELS:
        with open(f"designs/{level}.json") as handle:
            text = json.dumps(grade_design(json.load(handle)), indent=2) + "\n"
        path = f"designs/{level}_1150.json"
        if options.check:
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"grade design: wrote {path}")
    if stale:
        print(f"grade design: {', '.join(stale)} differ from the released design files with the grade's units; "
              "run make grade-designs")
        sys.exit(1)
    if options.check:
        print("grade design: both grade design files match the released ones with the grade's units")


if __name__ == "__main__":
    main()
