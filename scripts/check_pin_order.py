#!/usr/bin/env python3
"""Pin order check

Compares the pins placed in a DEF with a pin-order file. Each revision
has its own: constraints/l1d_pins.txt for the base, the default, and
constraints/l1d_eco_pins.txt for the ECO, whose ACE pins stand 600 um
further east. Each stretch line there names an edge and the first and
last pin centre along it, in um from the die's south-west corner; the
ports below it follow in order, each bus from bit 0 upward, west to east
on the south edge and south to north on the west edge.

    scripts/check_pin_order.py --def build/l1d/3_2_scan_stitch.def
    scripts/check_pin_order.py --def build/l1d_eco/6_final.def --order constraints/l1d_eco_pins.txt

Each pin must lie on its stretch's edge, inside the stretch, in the
listed order and on one of the edge's layers (PIN_LAYERS_SOUTH and
PIN_LAYERS_WEST in the settings), and every signal pin of the DEF must
be listed. Exit status: 0 pass, 1 fail, 2 when the check cannot run.

Failing cases are kept in tests/cases/pin_order/, for example two bits
of a bus swapped, which exits 1:

    scripts/check_pin_order.py --def tests/cases/pin_order/bad_bit_order.def \\
        --order tests/cases/pin_order/pins.txt --settings tests/cases/pin_order/settings.mk

tests/cases/pin_order/run.sh runs every case with its expected result.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

EDGE_AXIS = {"south": 0, "north": 0, "west": 1, "east": 1}
POSITION_TOLERANCE_UM = 2.0


class CannotRun(Exception):
    pass


def read_order(path):
    if not os.path.isfile(path):
        raise CannotRun(f"pin-order file {path} not found")
    stretches = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "stretch":
                if len(words) != 4 or words[1] not in EDGE_AXIS:
                    raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
                stretches.append({"edge": words[1], "start": float(words[2]), "end": float(words[3]),
                                  "ports": [], "line": number})
            elif len(words) == 1 and re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", words[0]):
                if not stretches:
                    raise CannotRun(f"{path}:{number}: port {words[0]} comes before any stretch")
                stretches[-1]["ports"].append(words[0])
            else:
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
    if not stretches:
        raise CannotRun(f"{path} holds no stretch")
    return stretches


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def pin_centre(pin):
    shapes = [shape for shape in pin.shapes]
    x = sum((shape[1] + shape[3]) / 2 for shape in shapes) / len(shapes)
    y = sum((shape[2] + shape[4]) / 2 for shape in shapes) / len(shapes)
    return x, y


def pin_edge(pin, die):
    _, x1, y1, x2, y2 = pin.shapes[0]
    distances = {"south": y1 - die[1], "north": die[3] - y2, "west": x1 - die[0], "east": die[2] - x2}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 1.0 else None


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("placed", nargs="?", help="placed DEF (or give --def)")
    parser.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--order", default="constraints/l1d_pins.txt", help="pin-order file of the revision")
    parser.add_argument("--settings", default="flow/settings.mk", help="flow settings with the pin layers")
    args = parser.parse_args()
    args.def_file = args.def_file or args.placed
    if not args.def_file:
        parser.error("give the placed DEF")

    try:
        print(f"reading {args.order}", flush=True)
        stretches = read_order(args.order)
        print(f"reading {args.settings}", flush=True)
        settings = layout_db.read_settings(args.settings)
        layers = {}
        for edge in EDGE_AXIS:
            variable = f"PIN_LAYERS_{edge.upper()}"
            if variable in settings:
                layers[edge] = settings[variable].split()
        print(f"reading {args.def_file}", flush=True)
        design = layout_db.read_def(args.def_file)
        if design.die is None:
            raise CannotRun("the DEF has no DIEAREA")
    except (CannotRun, layout_db.ParseError, OSError, ValueError) as error:
        print(f"PIN ORDER CHECK CANNOT RUN: {error}")
        return 2

    # Collect the placed signal pins by port
    bits = {}
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND") or pin.special:
            continue
        name = pin.name.replace("\\", "")
        port, bit = split_bit(name)
        bits.setdefault(port, []).append((bit if bit is not None else -1, name, pin))
    for port in bits:
        bits[port].sort(key=lambda item: item[0])
    print(f"{len(stretches)} stretches, {sum(len(s['ports']) for s in stretches)} ports listed, "
          f"{len(bits)} ports in the DEF", flush=True)

    results = []

    # List every port exactly once
    listed = [port for stretch in stretches for port in stretch["ports"]]
    duplicates = sorted({port for port in listed if listed.count(port) > 1})
    missing = [port for port in listed if port not in bits]
    unlisted = sorted(port for port in bits if port not in listed)
    problems = []
    if duplicates:
        problems.append("listed twice: " + ", ".join(duplicates))
    if missing:
        problems.append("not in the DEF: " + ", ".join(missing))
    if unlisted:
        problems.append("not listed: " + ", ".join(unlisted))
    results.append(report(not problems, "ports", "; ".join(problems) if problems else
                          f"all {len(listed)} ports listed once and present"))

    # Walk each stretch in order
    edge_problems = []
    range_problems = []
    order_problems = []
    layer_problems = []
    placed = 0
    for stretch in stretches:
        edge = stretch["edge"]
        axis = EDGE_AXIS[edge]
        start = stretch["start"]
        end = stretch["end"]
        expected = []
        for port in stretch["ports"]:
            expected += [(name, pin) for _, name, pin in bits.get(port, [])]
        positions = []
        for name, pin in expected:
            if not pin.shapes:
                edge_problems.append(f"{name} is not placed")
                continue
            placed += 1
            actual_edge = pin_edge(pin, design.die)
            if actual_edge != edge:
                edge_problems.append(f"{name} on the {actual_edge or 'no'} edge, not the {edge}")
                continue
            centre = pin_centre(pin)[axis] - (design.die[0] if axis == 0 else design.die[1])
            if centre < start - POSITION_TOLERANCE_UM or centre > end + POSITION_TOLERANCE_UM:
                range_problems.append(f"{name} at {centre:.2f} um, outside {start:g} to {end:g}")
            positions.append((centre, name, pin))

            # Take the edge's layers
            pin_layers = {shape[0] for shape in pin.shapes if shape[0]}
            if edge not in layers:
                layer_problems.append(f"no PIN_LAYERS_{edge.upper()} in the settings")
            elif pin_layers - set(layers[edge]):
                layer_problems.append(f"{name} on {', '.join(sorted(pin_layers))}")
        for index in range(1, len(positions)):
            if positions[index][0] <= positions[index - 1][0]:
                order_problems.append(f"{positions[index][1]} at {positions[index][0]:.2f} um is not past "
                                      f"{positions[index - 1][1]} at {positions[index - 1][0]:.2f} um")
                break
        if edge in layers and len(layers[edge]) > 1:
            for index in range(1, len(positions)):
                previous = {shape[0] for shape in positions[index - 1][2].shapes}
                current = {shape[0] for shape in positions[index][2].shapes}
                if previous == current:
                    layer_problems.append(f"{positions[index - 1][1]} and {positions[index][1]} "
                                          f"both on {', '.join(sorted(current))}, not in turn")
                    break

    results.append(report(not edge_problems, "edges", "; ".join(edge_problems[:8]) if edge_problems else
                          f"{placed} pins on their stretch's edge"))
    results.append(report(not range_problems, "stretches", "; ".join(range_problems[:8]) if range_problems else
                          "every pin inside its stretch"))
    results.append(report(not order_problems, "order", "; ".join(order_problems) if order_problems else
                          "every stretch in the listed order, buses from bit 0 upward"))
    unique_layer_problems = list(dict.fromkeys(layer_problems))
    results.append(report(not unique_layer_problems, "layers",
                          "; ".join(unique_layer_problems[:8]) if unique_layer_problems else
                          "every pin on its edge's layers, in turn"))

    failed = results.count(False)
    if failed:
        print(f"PIN ORDER CHECK FAIL: {failed} of {len(results)} checks failed")
        return 1
    print(f"PIN ORDER CHECK PASS: {placed} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
