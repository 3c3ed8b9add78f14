#!/usr/bin/env python3
"""Placed cell count check

Counts the standard cells of a routed DEF, filler and decap cells and the
SRAM macros left out, and holds the count to a limit:

    scripts/check_cell_count.py --def build/l1d/6_final.def --max 35000

A cell is every component whose cell name does not match --filler (by
default the kit's fill and decap cells) or --macro (by default the SRAMs,
RM_*). The count is the same as that of scripts/cell_breakdown.py.

Spare cells are counted apart and are not held to the limit. A spare cell
is named spare_rRR_cCC_KIND_N after its grid point (row RR, column CC),
where KIND is a kind of SPARE_GROUP in the settings (kind:cell:count) and N
is below that kind's count, or KIND is "tie" on the TIE_LOW cell. A cell
named spare_* that fits no kind, or stands on another cell than its kind's,
counts as a normal cell and is listed, so a spare renamed by mistake can
never hide a cell from the limit. Without SPARE_GROUP in the settings every
cell counts as a normal cell.

Exit status: 0 pass, 1 fail, 2 when the check cannot run (a missing DEF or
settings file, a DEF without a COMPONENTS section that ends, or a
SPARE_GROUP that cannot be read).

Failing cases are kept in tests/cases/cell_count/, for example a DEF of 50
cells against a limit of 40, which exits 1:

    scripts/check_cell_count.py --def tests/cases/cell_count/small.def --max 40

and one whose misnamed spares bring it over its limit of 50, which exits 1:

    scripts/check_cell_count.py --def tests/cases/cell_count/misnamed_spares.def \\
        --settings tests/cases/cell_count/settings.mk --max 50

tests/cases/cell_count/run.sh runs every case with its expected result.
"""

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

FILLERS = ["sg13g2_fill_*", "sg13g2_decap_*"]
MACROS = ["RM_*"]
SPARE_NAME = re.compile(r"^spare_r(\d{2})_c(\d{2})_([a-z0-9]+)_(\d+)$")


# Spare cells

def spare_group(settings):
    """({kind: (cell, count)}, tie cell) from SPARE_GROUP and TIE_LOW, or None without SPARE_GROUP."""
    entries = settings.get("SPARE_GROUP", "").split()
    if not entries:
        return None
    kinds = {}
    for entry in entries:
        parts = entry.split(":")
        if len(parts) != 3 or not parts[2].isdigit() or not re.fullmatch(r"[a-z0-9]+", parts[0]):
            raise ValueError(f"SPARE_GROUP entry '{entry}' is not kind:cell:count")
        if parts[0] in kinds or parts[0] == "tie":
            raise ValueError(f"SPARE_GROUP names the kind {parts[0]} twice")
        kinds[parts[0]] = (parts[1], int(parts[2]))
    tie = settings.get("TIE_LOW", "").strip()
    if not tie:
        raise ValueError("SPARE_GROUP is set but TIE_LOW is not")
    return kinds, tie


def spare_of(name, cell, group):
    """(row, column, kind, index) when the cell fits the spare names, else None."""
    match = SPARE_NAME.match(name.replace("\\", ""))
    if not match or group is None:
        return None
    kinds, tie = group
    row, column, kind, index = int(match.group(1)), int(match.group(2)), match.group(3), int(match.group(4))
    if kind == "tie":
        return (row, column, kind, index) if cell == tie else None
    if kind not in kinds:
        return None
    wanted, count = kinds[kind]
    return (row, column, kind, index) if cell == wanted and index < count else None


# DEF

def read_components(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    components = []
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
                components.append((found.group(1), found.group(2)))
    if not inside or not ended:
        raise ValueError(f"{path} has no COMPONENTS section that ends")
    return components


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--max", type=int, required=True, help="most standard cells allowed, spare cells apart")
    parser.add_argument("--settings", default="flow/settings.mk",
                        help="the flow's settings, for SPARE_GROUP and TIE_LOW")
    parser.add_argument("--filler", action="append", help="filler cell pattern (repeatable)")
    parser.add_argument("--macro", action="append", help="macro cell pattern (repeatable)")
    args = parser.parse_args()
    fillers = args.filler or FILLERS
    macros = args.macro or MACROS
    try:
        print(f"reading {args.settings}", flush=True)
        group = spare_group(layout_db.read_settings(args.settings))
        print(f"reading {args.def_file}", flush=True)
        components = read_components(args.def_file)
    except (ValueError, layout_db.ParseError) as error:
        print(f"CELL COUNT CHECK CANNOT RUN: {error}")
        return 2
    if group is None:
        print(f"no SPARE_GROUP in {args.settings}, so every cell named spare_* counts as a normal cell")

    # Sort the components
    counted = collections.Counter()
    points = set()
    misfits = []
    for name, cell in components:
        if any(fnmatch.fnmatch(cell, pattern) for pattern in fillers):
            counted["filler"] += 1
        elif any(fnmatch.fnmatch(cell, pattern) for pattern in macros):
            counted["macro"] += 1
        else:
            counted["standard"] += 1
            spare = spare_of(name, cell, group)
            if spare:
                counted["spare"] += 1
                points.add(spare[:2])
            elif name.startswith("spare_"):
                misfits.append(f"{name} ({cell})")
    if not counted["standard"]:
        print(f"CELL COUNT CHECK CANNOT RUN: {args.def_file} holds no standard cell")
        return 2
    if misfits:
        print(f"{len(misfits)} cells named spare_* fit no spare of SPARE_GROUP and count as normal cells: "
              + ", ".join(misfits[:5]) + (f" and {len(misfits) - 5} more" if len(misfits) > 5 else ""))

    # Hold the cells other than spares to the limit
    normal = counted["standard"] - counted["spare"]
    passed = normal <= args.max
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}  {plural(counted['standard'], 'standard cell')}, of which "
          f"{plural(counted['spare'], 'spare cell')} in {plural(len(points), 'group')}; "
          f"{normal:,} against {args.max:,}; {plural(counted['macro'], 'macro')} and "
          f"{plural(counted['filler'], 'filler')} apart")
    print(f"CELL COUNT CHECK {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
