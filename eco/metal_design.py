#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Write design.json for the patched copy of the RTL and testbench.")
parser.add_argument("--design", required=True, help="design.json of the frozen design")
parser.add_argument("--copy", required=True, help="folder that holds the patched copies")
parser.add_argument("--plusargs", action="append", default=[],
                    help="a testbench run to add, such as +test=snoop_count")
parser.add_argument("--clock", action="append", default=[],
                    help="a clock's period and target in ns, such as clk=7.69")
parser.add_argument("--sdc", action="append", default=[],
                    help="the functional constraints of a faster level, in place of the frozen design's")
parser.add_argument("--replace", action="append", default=[],
                    help="an RTL file that the copy holds under another name, such as "
                         "rtl/l1d_sram_512x64.sv=rtl/l1d_sram_1024x64.sv")
parser.add_argument("--macro", action="append", default=[],
                    help="an SRAM macro of the copy; given once or more, these replace the frozen design's")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
copy = Path(args.copy)


def copied(name):
    path = copy / name
    if not path.is_file():
        print(f"metal_design: {path} is missing from the copy", file=sys.stderr)
        sys.exit(2)
    return str(path)


# Name the copies in place of the frozen files
replaced = dict(entry.split("=", 1) for entry in args.replace)
unknown = [name for name in replaced if name not in design["files"]]
if unknown:
    print(f"metal_design: {', '.join(unknown)} is no RTL file of {args.design}", file=sys.stderr)
    sys.exit(2)
design["files"] = [copied(replaced.get(name, name)) for name in design["files"]]
design["bench"]["files"] = [copied(name) for name in design["bench"]["files"]]
if design.get("model"):
    design["model"] = copied(design["model"])

# Set the clocks of a faster level
for entry in args.clock:
    port, _, period = entry.partition("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if not clocks or not period:
        print(f"metal_design: no clock {entry!r} in {args.design}", file=sys.stderr)
        sys.exit(2)
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)

if args.sdc:
    design["flow"]["sdc"] = args.sdc

if args.macro:
    design["macros"] = args.macro

# Add the runs of the patched testbench
runs = design["bench"]["plusargs"]
for entry in args.plusargs:
    if entry not in runs:
        runs.append(entry)

Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"metal_design: {args.out} names {len(design['files'])} RTL and "
      f"{len(design['bench']['files'])} testbench files under {copy}, {len(runs)} runs")
