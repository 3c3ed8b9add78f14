#!/usr/bin/env python3
"""Global-route overflow check

Reads the congestion report that the global-route stage writes after its last
incremental route, just before detailed routing, and holds the number of gcell
edges over their adjusted capacity to a limit:

    scripts/check_route_overflow.py --report build/l1d/reports/global_route_congestion.rpt --max 0

Each edge of the report is a "violation type" entry with a "congestion:N" comment
and a box. The check prints the count, the worst edge and where the edges lie.
An empty report is a route with no edge over capacity.

Exit status: 0 pass, 1 fail, 2 when the check cannot run (a missing report, or
an entry without its congestion or box).

Failing cases are kept in tests/cases/route_overflow/, for example two edges
over against a limit of 0, which exits 1:

    scripts/check_route_overflow.py --report tests/cases/route_overflow/two_edges.rpt --max 0

tests/cases/route_overflow/run.sh runs every case with its expected result.
"""

import argparse
import os
import re
import sys


def read_report(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path} not found")
    edges = []
    entry = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("violation type:"):
                if entry is not None:
                    raise ValueError(f"{path}:{number}: the entry before this line has no box")
                entry = {"type": line.split(":", 1)[1].strip()}
                continue
            found = re.search(r"congestion:(-?\d+)", line)
            if found and entry is not None:
                entry["over"] = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and entry is not None:
                if "over" not in entry:
                    raise ValueError(f"{path}:{number}: an entry has a box but no congestion")
                entry["box"] = tuple(float(value) for value in found.groups())
                edges.append(entry)
                entry = None
    if entry is not None:
        raise ValueError(f"{path}: the last entry has no box")
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--report", required=True, help="global route congestion report")
    parser.add_argument("--max", type=int, required=True, help="most gcell edges allowed over capacity")
    args = parser.parse_args()
    print(f"reading {args.report}", flush=True)
    try:
        edges = read_report(args.report)
    except ValueError as error:
        print(f"ROUTE OVERFLOW CHECK CANNOT RUN: {error}")
        return 2
    passed = len(edges) <= args.max
    verdict = "PASS" if passed else "FAIL"
    if edges:
        worst = max(edges, key=lambda edge: edge["over"])
        x0 = min(edge["box"][0] for edge in edges)
        y0 = min(edge["box"][1] for edge in edges)
        x1 = max(edge["box"][2] for edge in edges)
        y1 = max(edge["box"][3] for edge in edges)
        print(f"{verdict}  {len(edges)} gcell edges over their adjusted capacity (limit {args.max}), "
              f"worst by {worst['over']} tracks at ({worst['box'][0]:.1f}, {worst['box'][1]:.1f}); "
              f"all within ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um")
    else:
        print(f"{verdict}  no gcell edge over its adjusted capacity (limit {args.max})")
    print(f"ROUTE OVERFLOW CHECK {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
