#!/usr/bin/env python3
"""ECO disturbance check

Compares the instances of the ECO revision's routed DEF with those of the
base revision's routed DEF, and holds the share that the ECO changed to
4% of the base's instances.

    scripts/check_disturbance.py --base build/l1d/6_final.def --eco build/l1d_eco/6_final.def

Instances are matched by name, and each counts once, under the first of
these that fits:

- added: the ECO has the name and the base does not,
- resized: both have it, with different cells,
- moved: both have it, with the same cell at another place or orientation,
- removed: the base has the name and the ECO does not.

The disturbance is the sum of all four over the count of the base's
instances. The limit names only the first three; a removed instance is
counted as well, because it changes the netlist as much as an added one.

Filler cells (names matching --filler, by default the kit's fill and decap
cells) are left out of both counts. The ECO takes every filler out before
its edits and fills the rows again after routing, so all of them get new
names and places whatever the edit was, and counting them would measure
the fill instead of the edit. They hold no logic and no wire. Their
counts are printed on a line of their own.

Every instance that is FIXED in the base (the SRAMs) must keep its cell,
place, orientation and status, since the ECO must leave the macros
alone. Pins are not instances: the moved ones are printed but not
counted.

Exit status: 0 pass, 1 fail, 2 when the check cannot run (a missing or
unreadable DEF, or a DEF without instances).

Failing cases are kept in tests/cases/disturbance/, for example three
changed instances out of 51 (5.9%), which exits 1:

    scripts/check_disturbance.py --base tests/cases/disturbance/base.def \\
        --eco tests/cases/disturbance/bad_over_limit.def

tests/cases/disturbance/run.sh runs every case with its expected result.
"""

import argparse
import fnmatch
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

LIMIT_PCT = 4.0
FILLERS = ["sg13g2_fill_*", "sg13g2_decap_*"]
KINDS = ["added", "resized", "moved", "removed"]


class CannotRun(Exception):
    pass


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {detail}", flush=True)
    return passed


def read(path, label, fillers):
    print(f"reading {label} DEF {path}", flush=True)
    design = layout_db.read_def(path)
    cells = {}
    filler_count = 0
    for name, component in design.components.items():
        if any(fnmatch.fnmatch(component.cell, pattern) for pattern in fillers):
            filler_count += 1
        else:
            cells[name] = component
    if not cells:
        raise CannotRun(f"{path} holds no instance besides filler cells")
    print(f"{label}: {len(cells)} instances, {filler_count} filler cells left out", flush=True)
    return design, cells, filler_count


def compare(base, eco):
    changes = {kind: [] for kind in KINDS}
    for name, component in eco.items():
        before = base.get(name)
        if before is None:
            changes["added"].append(component)
        elif before.cell != component.cell:
            changes["resized"].append(component)
        elif (before.x, before.y, before.orient) != (component.x, component.y, component.orient):
            changes["moved"].append(component)
    changes["removed"] = [component for name, component in base.items() if name not in eco]
    return changes


def by_cell(components):
    counts = Counter(component.cell for component in components)
    return ", ".join(f"{cell} {count}" for cell, count in counts.most_common(4)) + (
        ", ..." if len(counts) > 4 else "")


def pin_place(pin):
    return sorted(pin.shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="routed DEF of the base revision")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO revision")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT, help="largest share of changed instances")
    parser.add_argument("--filler", action="append", help="cell name pattern of filler cells (repeatable)")
    args = parser.parse_args()
    fillers = args.filler or FILLERS

    try:
        base_design, base, base_fill = read(args.base, "base", fillers)
        eco_design, eco, eco_fill = read(args.eco, "eco", fillers)
    except (CannotRun, layout_db.ParseError, OSError, ValueError, IndexError) as error:
        print(f"DISTURBANCE CHECK CANNOT RUN: {error}")
        return 2

    changes = compare(base, eco)
    for kind in KINDS:
        found = changes[kind]
        print(f"{kind:<8} {len(found):6d}  {by_cell(found) if found else ''}", flush=True)
    print(f"fill     {base_fill} filler cells in the base, {eco_fill} in the ECO, not counted", flush=True)
    moved_pins = [name for name, pin in eco_design.pins.items()
                  if name in base_design.pins and pin_place(pin) != pin_place(base_design.pins[name])]
    print(f"pins     {len(moved_pins)} moved, not counted", flush=True)

    results = []

    # Keep every fixed instance where it was
    fixed = [component for component in base.values() if component.status == "FIXED"]
    problems = []
    for component in fixed:
        after = eco.get(component.name)
        if after is None:
            problems.append(f"{component.name} removed")
        elif (after.cell, after.x, after.y, after.orient, after.status) != \
                (component.cell, component.x, component.y, component.orient, component.status):
            problems.append(f"{component.name} is {after.cell} {after.status} at ({after.x:g}, {after.y:g}) "
                            f"{after.orient}, was {component.cell} FIXED at ({component.x:g}, {component.y:g}) "
                            f"{component.orient}")
    results.append(report(not problems, "fixed", "; ".join(problems[:4]) if problems else
                          f"{len(fixed)} fixed instances of the base keep cell, place and orientation"))

    # Hold the changed share to the limit
    changed = sum(len(changes[kind]) for kind in KINDS)
    share = 100.0 * changed / len(base)
    results.append(report(share <= args.limit_pct, "disturbance",
                          f"{changed} of {len(base)} instances ({share:.2f}%) added, resized, moved or removed, "
                          f"limit {args.limit_pct:g}%"))

    failed = results.count(False)
    if failed:
        print(f"DISTURBANCE CHECK FAIL: {failed} of {len(results)} checks failed")
        return 1
    print(f"DISTURBANCE CHECK PASS: {changed} instances changed, {share:.2f}% of {len(base)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
