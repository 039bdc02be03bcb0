"""Released RTL tree with the 1.15 GHz grade's units in place, for checks that read the released file list."""
import argparse
import json
import sys
from pathlib import Path

GRADE_RTL = Path("rtl/g1150")


def fail(message):
    print(f"grade rtl tree: {message}; run make GRADE=1150 grade-designs if the design file is stale")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("tree", type=Path)
parser.add_argument("--released", default="designs/oqe_engine.json")
parser.add_argument("--design", default="designs/oqe_engine_1150.json")
options = parser.parse_args()

released = [Path(name) for name in json.loads(Path(options.released).read_text())["files"]]
grade = [Path(name) for name in json.loads(Path(options.design).read_text())["files"]]
released_names = [path.name for path in released if path.parent == Path("rtl")]

# SOURCES
# Each tree file starts as its released namesake.
sources = {path.name: [path] for path in sorted(Path("rtl").glob("*.sv"))}
for path in sorted(Path("rtl/models").glob("*")):
    sources[f"models/{path.name}"] = [path]

# The grade's design file decides which file each unit comes from. A grade
# unit without a released namesake is appended to the file before it in that
# list, because the locked checker compiles only the released names; this
# keeps the grade's compile order.
previous = None
listed = set()
for path in grade:
    if not path.is_file():
        fail(f"{options.design} names {path}, which does not exist")
    if path.parent == GRADE_RTL:
        listed.add(path.name)
    if path.name in released_names:
        sources[path.name] = [path]
        previous = path.name
    elif path.parent == GRADE_RTL and previous:
        sources[previous].append(path)
    else:
        fail(f"{options.design} names {path}, which is neither a released file nor a grade unit after one")

for path in sorted(GRADE_RTL.glob("*")):
    if path.name not in listed:
        fail(f"{path} is not in {options.design}")
order = [path.name for path in grade if path.name in released_names]
if order != released_names:
    fail(f"{options.design} does not hold the released files of {options.released} in their order")

# TREE
# Files are compared by content, not by date, so that a unit taken back out
# of rtl/g1150 brings the released file back into the tree.
written = 0
for name, paths in sources.items():
    text = paths[0].read_bytes()
    for extra in paths[1:]:
        text += f'\n`line 1 "{extra}" 0\n'.encode() + extra.read_bytes()
    target = options.tree / name
    if target.is_file() and target.read_bytes() == text:
        continue
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_bytes(text)
    written += 1

removed = 0
for target in sorted(options.tree.rglob("*")):
    if target.is_file() and str(target.relative_to(options.tree)) not in sources:
        target.unlink()
        removed += 1

units = [str(path) for paths in sources.values() for path in paths if path.parent == GRADE_RTL]
print(f"grade rtl tree: {options.tree}, {len(sources)} files, {written} written, {removed} removed, "
      f"grade units {' '.join(units) or 'none'}")
