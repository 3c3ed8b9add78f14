#!/usr/bin/env python3
"""Placed cell count check

Counts the standard cells of a routed DEF, filler and decap cells and the
SRAM macros left out, and holds the count to a limit:

    scripts/check_cell_count.py --def build/l1d/6_final.def --max 35000

A cell is every component whose cell name does not match --filler (by
default the kit's fill and decap cells) or --macro (by default the SRAMs,
RM_*). The count is the same as that of scripts/cell_breakdown.py.

Exit status: 0 pass, 1 fail, 2 when the check cannot run (a missing DEF,
or one without a COMPONENTS section that ends).

Failing cases are kept in tests/cases/cell_count/, for example a DEF of 50
cells against a limit of 40, which exits 1:

    scripts/check_cell_count.py --def tests/cases/cell_count/small.def --max 40

tests/cases/cell_count/run.sh runs every case with its expected result.
"""

import argparse
import collections
import fnmatch
import re
import sys

FILLERS = ["sg13g2_fill_*", "sg13g2_decap_*"]
MACROS = ["RM_*"]


def read_components(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    cells = collections.Counter()
    inside = ended = False
    with handle:
        for line in handle:
            text = line.strip()
            if not inside:
                inside = re.match(r"^COMPONENTS\s+\d+\s*;", text) is not None
                continue
            if text.startswith("END COMPONENTS"):
                ended = True
                break
            found = re.match(r"^-\s+(\S+)\s+(\S+)", text)
            if found:
                cells[found.group(2)] += 1
    if not inside or not ended:
        raise ValueError(f"{path} has no COMPONENTS section that ends")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--max", type=int, required=True, help="most standard cells allowed")
    parser.add_argument("--filler", action="append", help="filler cell pattern (repeatable)")
    parser.add_argument("--macro", action="append", help="macro cell pattern (repeatable)")
    args = parser.parse_args()
    fillers = args.filler or FILLERS
    macros = args.macro or MACROS
    print(f"reading {args.def_file}", flush=True)
    try:
        cells = read_components(args.def_file)
    except ValueError as error:
        print(f"CELL COUNT CHECK CANNOT RUN: {error}")
        return 2
    counted = collections.Counter()
    for cell, count in cells.items():
        if any(fnmatch.fnmatch(cell, pattern) for pattern in fillers):
            counted["filler"] += count
        elif any(fnmatch.fnmatch(cell, pattern) for pattern in macros):
            counted["macro"] += count
        else:
            counted["standard"] += count
    if not counted["standard"]:
        print(f"CELL COUNT CHECK CANNOT RUN: {args.def_file} holds no standard cell")
        return 2
    passed = counted["standard"] <= args.max
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}  standard cells {counted['standard']:,} (limit {args.max:,}); "
          f"{counted['macro']} macros and {counted['filler']:,} fillers apart")
    print(f"CELL COUNT CHECK {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
