#!/usr/bin/env python3
# Failing points of a cone-by-cone proof, by register name
# Reads the checker's report.json and writes "differs NAME" or "undecided NAME" a line,
# with the cell suffix ($_DFF..., :data, :input) taken off. Exit 2 when the report is
# missing, names no points while the proof failed, or lists fewer points than it found.

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the cones job")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def register(point):
    name = re.sub(r":(data|input)$", "", point)
    return re.sub(r"\$_[A-Za-z0-9_]+$", "", name)


try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    print(f"failing points: cannot read {args.report}: {error}")
    sys.exit(2)

diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing", [])
found = diagnosis.get("failing_found", 0)
undecided = diagnosis.get("undecided", 0)
undecided_names = undecided if isinstance(undecided, list) else []
if len(failing) != found:
    print(f"failing points: the report lists {len(failing)} of {found} failing points")
    sys.exit(2)
if not isinstance(undecided, list) and undecided:
    print(f"failing points: {undecided} points undecided, not named in the report")
    sys.exit(2)
if report.get("exit_code") != 0 and not failing and not undecided_names:
    print(f"failing points: the proof ended {report.get('verdict')} and names no point")
    sys.exit(2)

with open(args.out, "w") as stream:
    for point in failing:
        stream.write(f"differs {register(point['golden'])}\n")
    for point in undecided_names:
        name = point.get("golden") if isinstance(point, dict) else point
        stream.write(f"undecided {register(name)}\n")
print(f"failing points: {len(failing)} differ, {len(undecided_names)} undecided, in {args.out}")
