#!/usr/bin/env python3
"""Abstract check against the routed layout

Compares a block's LEF abstract with its routed DEF. Every pin of the
DEF must stand in the abstract with the same direction, layers and
shapes, and no other pin may; the abstract's size must be the die's; and
on every routing layer that the layout uses (in its nets or special nets,
the supply layers TopMetal1 and TopMetal2 included) the obstruction must
cover the whole block, so that the top level routes nothing over it.

    scripts/check_abstract.py --lef l1d.lef --def l1d.def --tech-lef sg13g2_tech.lef

Shapes are compared to the nanometre, relative to the die's lower-left
corner. The pins of each edge, and the span of each port group on it, are
printed as they stand in the abstract.

Exit status: 0 pass, 1 a pin or obstruction that differs, 2 when the
check cannot run (a missing or unreadable file, no macro, no pin).

tests/cases/abstract/run.sh runs the failing cases, among them an abstract
whose ACE pins stand 600 um west of the layout's and one whose
obstruction leaves out TopMetal2.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class CannotRun(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} not found")
    with open(path) as handle:
        return handle.read()


def routing_layers(tech_lef):
    """Names of the routing layers, in order."""
    text = read_text(tech_lef)
    layers = [name for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S)
              if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]
    if not layers:
        raise CannotRun(f"{tech_lef} has no routing layer")
    return layers


def nanometres(value):
    return round(float(value) * 1000)


def read_lef(path):
    """Size, pins {name: (direction, {(layer, rect)})} and obstructions {layer: [rect]} of the one macro."""
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S)
    if not macro:
        raise CannotRun(f"{path} holds no macro")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([-0-9.]+)\s+BY\s+([-0-9.]+)\s*;", body, re.M)
    if not size:
        raise CannotRun(f"{path}: the macro has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", body, re.M)
    shift = (nanometres(origin.group(1)), nanometres(origin.group(2))) if origin else (0, 0)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        pins[name] = (direction.group(1) if direction else "", shapes(pin_body, shift))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = defaultdict(list)
    if obstruction:
        for layer, rect in shapes(obstruction.group(1), shift):
            blocked[layer].append(rect)
    return (nanometres(size.group(1)), nanometres(size.group(2))), pins, blocked


def shapes(text, shift):
    found = set()
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            numbers = [nanometres(word) for word in words[1:] if word != "MASK"][-4:]
            x1, y1, x2, y2 = numbers
            found.add((layer, (min(x1, x2) + shift[0], min(y1, y2) + shift[1],
                               max(x1, x2) + shift[0], max(y1, y2) + shift[1])))
    return found


def read_def(path, layers):
    """Die, pins {name: (direction, {(layer, rect)})} and the routing layers that the nets use."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CannotRun(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = 1000 / int(units.group(1))
    die = [round(int(value) * scale) for value in die.groups()]
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        ports = [[]]
        for index, word in enumerate(words):
            if word == "PORT":
                ports.append([])
            elif word == "LAYER":
                ports[-1].append(("shape", words[index + 1], [int(value) for value in words[index + 2:index + 6]]))
            elif word in ("FIXED", "PLACED", "COVER"):
                ports[-1].append(("place", [int(value) for value in words[index + 1:index + 3]], words[index + 3]))
        found = set()
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if not places:
                continue
            (x, y), orientation = places[0][1], places[0][2]
            turn = ORIENTATIONS.get(orientation)
            if turn is None:
                raise CannotRun(f"{path}: pin {name} has the orientation {orientation}")
            for kind, layer, (x1, y1, x2, y2) in (item for item in port if item[0] == "shape"):
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = [round((x + corner[0]) * scale) - die[0] for corner in corners]
                ys = [round((y + corner[1]) * scale) - die[1] for corner in corners]
                found.add((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = (direction, found)
    if not pins:
        raise CannotRun(f"{path} has no pin")
    used = set()
    for name in ("SPECIALNETS", "NETS"):
        nets = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if nets:
            used.update(word for word in set(nets.group(1).split()) if word in layers)
    return (die[2] - die[0], die[3] - die[1]), pins, used


def covered(rects, width, height):
    """Whether the rectangles together cover the block, by the grid of their edges."""
    xs = sorted({0, width} | {min(max(edge, 0), width) for rect in rects for edge in (rect[0], rect[2])})
    ys = sorted({0, height} | {min(max(edge, 0), height) for rect in rects for edge in (rect[1], rect[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(rect[0] <= middle[0] <= rect[2] and rect[1] <= middle[1] <= rect[3] for rect in rects):
                return False
    return True


def edge_of(rects, width, height):
    box = [min(rect[0] for rect in rects), min(rect[1] for rect in rects),
           max(rect[2] for rect in rects), max(rect[3] for rect in rects)]
    if box[1] <= 0:
        return "south"
    if box[3] >= height:
        return "north"
    if box[0] <= 0:
        return "west"
    if box[2] >= width:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"),
                        help="technology LEF, for the routing layers")
    args = parser.parse_args()

    faults = []
    try:
        layers = routing_layers(args.tech_lef)
        print(f"reading {args.lef}", flush=True)
        size, lef_pins, blocked = read_lef(args.lef)
        print(f"reading {args.def_file}", flush=True)
        die, def_pins, used = read_def(args.def_file, layers)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"ABSTRACT CHECK CANNOT RUN: {error}")
        return 2

    # Compare the outline
    if size != die:
        faults.append(f"the abstract is {size[0] / 1000:g} by {size[1] / 1000:g} um, the die "
                      f"{die[0] / 1000:g} by {die[1] / 1000:g} um")
    print(f"outline {die[0] / 1000:g} by {die[1] / 1000:g} um", flush=True)

    # Compare every pin
    moved = []
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            faults.append(f"pin {name} is in the layout, not in the abstract")
            continue
        if name not in def_pins:
            faults.append(f"pin {name} is in the abstract, not in the layout")
            continue
        def_direction, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        if def_direction != lef_direction:
            faults.append(f"pin {name} is {lef_direction} in the abstract and {def_direction} in the layout")
        if def_shapes != lef_shapes:
            moved.append(name)
    if moved:
        first = moved[0]
        faults.append(f"{len(moved)} pins differ in their shapes, such as {first}: abstract "
                      f"{sorted(lef_pins[first][1])[:2]}, layout {sorted(def_pins[first][1])[:2]} (nm)")
    print(f"{len(def_pins)} pins in the layout, {len(lef_pins)} in the abstract, {len(moved)} with other shapes",
          flush=True)

    # Print the pins of each edge
    groups = defaultdict(list)
    for name, (direction, found) in lef_pins.items():
        if found:
            rects = [rect for layer, rect in found]
            group = re.sub(r"\[\d+\]$", "", name).split("_")[0]
            groups[(edge_of(rects, *size), group)].append(rects)
    for (edge, group), members in sorted(groups.items()):
        along = [(rect[0] + rect[2]) / 2000 if edge in ("south", "north") else (rect[1] + rect[3]) / 2000
                 for rects in members for rect in rects]
        layers_of = sorted({layer for name, (direction, found) in lef_pins.items()
                            if re.sub(r"\[\d+\]$", "", name).split("_")[0] == group for layer, rect in found})
        print(f"  {edge:<6} {group:<6} {len(members):4d} pins from {min(along):8.2f} to {max(along):8.2f} um "
              f"on {', '.join(layers_of)}")

    # Check the obstruction on every layer in use
    for layer in layers:
        if layer not in used:
            continue
        if not covered(blocked.get(layer, []), *size):
            faults.append(f"the obstruction does not cover the block on {layer}, which the layout uses")
    print(f"layers in use: {', '.join(layer for layer in layers if layer in used)}; obstructed: "
          f"{', '.join(layer for layer in layers if layer in blocked)}", flush=True)

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"ABSTRACT CHECK FAIL: {len(faults)} faults")
        return 1
    print("ABSTRACT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
