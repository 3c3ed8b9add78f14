#!/usr/bin/env python3
"""Edit table against the failing points of an equivalence proof

Compares the registers that an ECO's edit table names (first column of a
tab-separated file with a header line) with the points at which the proof
between the unedited netlist and the new synthesis failed, one name a line:

    scripts/check_edit_table.py --points failing.txt --edits eco/readonce_edits.tsv

Exit status: 0 when both name exactly the same registers, 1 when they differ,
2 when the check cannot run (a missing or empty file, an unreadable line, or a
proof that left a point undecided). tests/cases/edit_table/run.sh runs the
failing cases.
"""

import argparse
import re
import sys

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_.\[\]]*")


def read_points(path):
    names = []
    undecided = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            kind, _, name = line.partition(" ")
            if kind not in ("differs", "undecided") or not NAME.fullmatch(name):
                raise ValueError(f"{path}:{number} is no point line: {line!r}")
            (names if kind == "differs" else undecided).append(name)
    return names, undecided


def read_table(path):
    names = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("register\t"):
        raise ValueError(f"{path} has no header line starting with 'register'")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 4 or not NAME.fullmatch(fields[0]):
            raise ValueError(f"{path}:{number} is no table row: {line!r}")
        names.append(fields[0])
    return names


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO edit table with a proof's failing points.")
    parser.add_argument("--points", required=True, help="failing points, 'differs NAME' or 'undecided NAME' a line")
    parser.add_argument("--edits", required=True, help="edit table, tab-separated, register in the first column")
    args = parser.parse_args()

    # Read both lists
    try:
        points, undecided = read_points(args.points)
        table = read_table(args.edits)
    except (OSError, ValueError) as error:
        print(f"edit table: {error}")
        return 2
    if undecided:
        print(f"EDIT TABLE CANNOT RUN: {len(undecided)} points undecided, such as {undecided[0]}")
        return 2
    if not points or not table:
        print("EDIT TABLE CANNOT RUN: " + ("no failing point" if not points else "no table row"))
        return 2
    duplicates = sorted({name for name in table if table.count(name) > 1})
    if duplicates:
        print(f"edit table: {', '.join(duplicates)} named twice")
        return 1

    # Compare the sets
    only_proof = sorted(set(points) - set(table))
    only_table = sorted(set(table) - set(points))
    for name in sorted(set(points) & set(table)):
        print(f"both        {name}")
    for name in only_proof:
        print(f"PROOF ONLY  {name}")
    for name in only_table:
        print(f"TABLE ONLY  {name}")
    if only_proof or only_table:
        print(f"EDIT TABLE FAIL: {len(only_proof)} failing points outside the table, "
              f"{len(only_table)} rows that the proof does not fail at")
        return 1
    print(f"EDIT TABLE PASS: the proof fails at exactly the {len(table)} registers of {args.edits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
