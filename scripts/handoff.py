import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

KINDS = {
    "gds": ("{level}.gds", "layout from the flow's final stage"),
    "lef": ("{level}.lef", "abstract: outline, pins and obstructions on every layer used"),
    "lib_SS": ("{level}_SS.lib", "timing model at SS (slow libraries)"),
    "lib_TT": ("{level}_TT.lib", "timing model at TT (typical libraries)"),
    "lib_FF": ("{level}_FF.lib", "timing model at FF (fast libraries)"),
    "netlist": ("{level}.v", "routed netlist without physical-only cells"),
    "spef": ("{level}.spef", "parasitics extracted from the routed layout"),
}

BESIDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
ABSOLUTE = re.compile(r"^\s*source\s+(/\S+)\s*$")
SOURCE = re.compile(r"^\s*source\b")


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


# SDC closure
# A mode file may source files beside itself, which are carried, and files
# by absolute path, which are named in the manifest with their checksum.
def sdc_closure(files):
    beside, outside, queue = [], [], list(files)
    while queue:
        path = queue.pop(0)
        if not path.is_file():
            fail(f"missing {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not SOURCE.match(line):
                continue
            match = BESIDE.match(line)
            if match:
                other = path.parent / match.group(1)
                if not other.is_file():
                    fail(f"{path}:{number} sources {other}, which does not exist")
                if other not in files and other not in beside:
                    beside.append(other)
                    queue.append(other)
                continue
            match = ABSOLUTE.match(line)
            if match:
                other = Path(match.group(1))
                if not other.is_file():
                    fail(f"{path}:{number} sources {other}, which does not exist")
                if other not in outside:
                    outside.append(other)
                continue
            fail(f"{path}:{number}: cannot resolve '{line.strip()}'")
    return beside, outside


def lef_size(path, level):
    text = path.read_text()
    match = re.search(rf"MACRO {level}\b.*?SIZE (\S+) BY (\S+) ;", text, re.S)
    if not match:
        fail(f"{path} gives no SIZE for {level}")
    return f"{match.group(1)} x {match.group(2)} um"


def commit():
    def git(*words):
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()
    try:
        head = git("rev-parse", "--short", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError):
        return "a checkout without git"
    return f"commit {head}" + (", with local changes" if changed else "")


# Modes may stand in a file that the configuration includes.
def configured_modes(path):
    configuration = tomllib.loads(path.read_text())
    modes = list(configuration.get("mode", []))
    for included in configuration.get("include", []):
        modes += configured_modes(Path(included))
    return modes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--toml", required=True, type=Path)
    parser.add_argument("--slice-views", type=Path)
    parser.add_argument("files", nargs="+", metavar="KIND=PATH")
    options = parser.parse_args()
    level = options.level
    if not options.run.strip():
        fail("no run name given")

    # SOURCES
    views = {}
    for item in options.files:
        kind, _, path = item.partition("=")
        if kind not in KINDS or not path:
            fail(f"cannot read '{item}'")
        views[kind] = Path(path).resolve()
    absent = [kind for kind in KINDS if kind not in views]
    if absent:
        fail(f"no source given for {', '.join(absent)}")
    missing = [str(path) for path in views.values() if not path.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))

    modes = [(mode["name"], [Path(sdc).resolve() for sdc in mode["sdc"]]) for mode in configured_modes(options.toml)]
    if not modes:
        fail(f"{options.toml} names no mode")
    mode_files = [sdc for _, files in modes for sdc in files]
    beside, outside = sdc_closure(mode_files)

    # COPIES
    # The folder is built beside its final place and then swapped in, so a
    # failed run leaves no half-written hand-off.
    staging = options.folder.with_name(options.folder.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    rows = []
    for kind, (pattern, what) in KINDS.items():
        name = pattern.format(level=level)
        shutil.copyfile(views[kind], staging / name)
        rows.append((name, what, views[kind]))
    for name, files in modes:
        for sdc in files:
            shutil.copyfile(sdc, staging / sdc.name)
            rows.append((sdc.name, f"constraints of mode {name}, as {options.toml} names them", sdc))
    for sdc in beside:
        shutil.copyfile(sdc, staging / sdc.name)
        rows.append((sdc.name, "constraints that the mode files source from beside themselves", sdc))

    # MANIFEST
    lines = [
        f"{level} hand-off views",
        "",
        f"run        {options.run}",
        f"outline    {lef_size(views['lef'], level)} (LEF)",
        f"written by make handoff (scripts/handoff.mk, scripts/handoff.py) at {commit()}",
        "",
    ]
    for name, what, source in rows:
        path = staging / name
        lines += [
            f"{name}",
            f"    {what}",
            f"    {path.stat().st_size:,} bytes, sha256 {digest(path)}",
            f"    from {source}",
        ]
    lines += ["", "Notes", ""]
    lines += [
        "- The Liberty views and the LEF were written by scripts/write_abstract.tcl, one",
        "  corner an OpenROAD session, from the final database and its SPEF, with the",
        "  functional SDC read without port driving cells and with a source latency of 0.",
        "  The clock arcs carry the level's own clock insertion.",
        "- The SRAM fakeram7_64x256 has a typical-only Liberty view, derated by 10% each",
        "  way in the SDC, so every arc through it is an estimate at SS and FF.",
        "- The SRAM has no layout in this kit: its cell is empty in the GDS. Its LEF and",
        "  Liberty are the platform's (lef/fakeram7_64x256.lef, lib/NLDM/fakeram7_64x256.lib).",
    ]
    lines += [
        "- The SDCs are copied from the checkout named above, as the level's sign-off",
        "  reads them, and not from the run.",
    ]
    for path in outside:
        lines += [
            f"- The mode files source {path}, which is not carried. It is the",
            "  sign-off tool's SDC helper that gives at_mean_arrival, by which every port",
            "  budget counts from this layout's mean register clock arrival. Integration",
            "  must have it at that path, or point the source line at its own copy.",
            f"  sha256 {digest(path)}",
        ]
    if options.slice_views:
        lines += [
            "- The engine's Liberty views were written with the slice's views of",
            f"  {options.slice_views.resolve()}. The engine's flow has no typical corner,",
            "  so its TT view comes from the typical libraries and the slice's TT view.",
            "- The netlist instantiates oqe_slice four times. The slice's netlist and SPEF",
            "  are in the folder oqe_slice beside this one, and its SPEF is read once for",
            "  each instance (read_spef -path). The GDS holds the slice's cell.",
        ]
    (staging / "manifest.txt").write_text("\n".join(lines) + "\n")

    shutil.rmtree(options.folder, ignore_errors=True)
    staging.rename(options.folder)
    print(f"handoff: {level}: {len(rows)} files and manifest.txt in {options.folder}")


if __name__ == "__main__":
    main()
