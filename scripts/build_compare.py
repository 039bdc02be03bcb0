"""Compares the result files of two build folders, file by file.

usage: build_compare.py NEW_BUILD OLD_BUILD FOLDER [FOLDER ...]

Each FOLDER is a path inside both builds (for example oqe_slice_lkg/final);
every file that either build holds there is compared. Files that a run
stamps with its date are compared without the stamp: a SPEF without its
*DATE line, a GDS without the dates of its BGNLIB and BGNSTR records. Every
other file must be the same byte for byte. One line a file, then a summary;
the exit status is 1 if any file differs or is missing on one side, and 2
if a folder is missing or holds no file.
"""

import os
import sys

GDS_DATED_RECORDS = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def gds_records(path):
    """The GDS's records, with the dates of BGNLIB and BGNSTR zeroed."""
    with open(path, "rb") as stream:
        data = stream.read()
    records = []
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            if any(data[offset:]):
                raise ValueError(f"{path}: record of length {length} at byte {offset}")
            break  # zero padding after ENDLIB
        record = data[offset:offset + length]
        if len(record) != length:
            raise ValueError(f"{path}: record at byte {offset} cut short")
        if record[2:4] in GDS_DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        records.append(record)
        offset += length
    if not records or records[-1][2:4] != b"\x04\x00":
        raise ValueError(f"{path}: no ENDLIB record at the end")
    return records


def spef_lines(path):
    """The SPEF's lines without its *DATE line."""
    with open(path, "rb") as stream:
        lines = stream.read().split(b"\n")
    dated = [line for line in lines if line.startswith(b"*DATE")]
    if len(dated) != 1:
        raise ValueError(f"{path}: {len(dated)} *DATE lines, 1 expected")
    return [line for line in lines if not line.startswith(b"*DATE")]


def read_bytes(path):
    with open(path, "rb") as stream:
        return stream.read()


def compare(new, old):
    """'same', 'same but dates' or 'DIFFERENT' for two files of one name."""
    if new.endswith(".gds"):
        return "same but dates" if gds_records(new) == gds_records(old) else "DIFFERENT"
    if new.endswith(".spef"):
        return "same but dates" if spef_lines(new) == spef_lines(old) else "DIFFERENT"
    return "same" if read_bytes(new) == read_bytes(old) else "DIFFERENT"


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    new_build, old_build, folders = argv[1], argv[2], argv[3:]
    counts = {"same": 0, "same but dates": 0, "DIFFERENT": 0, "MISSING": 0}
    for folder in folders:
        names = set()
        for build in (new_build, old_build):
            path = os.path.join(build, folder)
            if not os.path.isdir(path):
                print(f"build_compare: no folder {path}")
                return 2
            names |= {name for name in os.listdir(path)
                      if os.path.isfile(os.path.join(path, name))}
        if not names:
            print(f"build_compare: no file in {folder} of either build")
            return 2
        for name in sorted(names):
            new = os.path.join(new_build, folder, name)
            old = os.path.join(old_build, folder, name)
            if not (os.path.isfile(new) and os.path.isfile(old)):
                verdict = "MISSING"
            else:
                verdict = compare(new, old)
            counts[verdict] += 1
            print(f"{verdict:15s} {folder}/{name}")
    differing = counts["DIFFERENT"] + counts["MISSING"]
    print(f"build compare: {'PASS' if not differing else 'FAIL'}, "
          + ", ".join(f"{count} {verdict.lower()}" for verdict, count in counts.items()))
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
