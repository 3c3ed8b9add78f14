#!/usr/bin/env python3
"""Distance of each unit's flip-flops from the pins that feed them

    scripts/unit_places.py --def build/l1d_dual/6_final.def \\
        --group "store buffer=u_store_buffer.*@st_*"

A group names its flip-flops and its pins by glob, joined by '@'. For each group the
script prints how many flip-flops it holds and their mean and largest distance, in um
along x plus y, from the nearest of its pins. Exit status: 0 when every group was
measured, 2 when a group matches no flip-flop or no pin, or the DEF cannot be read.
"""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

FLOP_CELLS = ("sg13g2_sdfrbp", "sg13g2_sdfrbpq", "sg13g2_dfrbp", "sg13g2_dfrbpq")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--group", action="append", required=True, help="NAME=INSTANCES@PINS, globs")
    args = parser.parse_args()

    try:
        print(f"reading {args.def_file}", flush=True)
        design = layout_db.read_def(args.def_file)
    except (layout_db.ParseError, OSError) as error:
        print(f"UNIT PLACES CANNOT RUN: {error}")
        return 2

    # Take each pin's centre
    pins = {}
    for pin in design.pins.values():
        if pin.special or not pin.shapes:
            continue
        shapes = pin.shapes
        pins[pin.name.replace("\\", "")] = (sum((s[1] + s[3]) / 2 for s in shapes) / len(shapes),
                                             sum((s[2] + s[4]) / 2 for s in shapes) / len(shapes))

    print(f"{'group':<34} {'flip-flops':>10} {'mean um':>8} {'max um':>8}  pins")
    status = 0
    for group in args.group:
        name, _, spec = group.partition("=")
        instances, _, pin_glob = spec.partition("@")
        chosen = [xy for pin, xy in pins.items() if fnmatch.fnmatchcase(pin, pin_glob)]
        flops = [component for component in design.components.values()
                 if component.cell.startswith(FLOP_CELLS)
                 and fnmatch.fnmatchcase(component.name.replace("\\", ""), instances)]
        if not chosen or not flops:
            print(f"{name:<34} matches {len(flops)} flip-flops and {len(chosen)} pins")
            status = 2
            continue
        distances = [min(abs(flop.x - x) + abs(flop.y - y) for x, y in chosen) for flop in flops]
        print(f"{name:<34} {len(flops):>10} {sum(distances) / len(distances):>8.0f} {max(distances):>8.0f}  {pin_glob}")
    return status


if __name__ == "__main__":
    sys.exit(main())
