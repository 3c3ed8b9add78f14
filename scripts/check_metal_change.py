#!/usr/bin/env python3
"""Metal change check

Compares the routed DEF of a metal-only change with its start and holds
the wiring to the change: a net's wires may differ only where its
connections differ, and the supply nets' special wiring must not differ
at all. It lists the nets whose connections changed, the nets whose
wires changed, and each routing and cut layer with shapes added or
removed, which are the masks that the change makes anew.

    scripts/check_metal_change.py --start build/l1d/6_final.def \\
        --metal build/l1d_metal/6_final.def --report build/l1d_metal/reports/metal_changes.txt

A net's wires are compared as the set of its routed segments, so the
order in which the DEF lists them does not count. Cells and their
places are left to the sign-off's frozen base_layers.

Exit status: 0 pass, 1 fail, 2 when the check cannot run (a missing or
unreadable DEF, a section that does not end, or no net in common).

Failing cases are kept in tests/cases/metal_change/, for example a net
whose connections are unchanged but whose wire moved, which exits 1:

    scripts/check_metal_change.py --start tests/cases/metal_change/start.def \\
        --metal tests/cases/metal_change/bad_moved_wire.def

tests/cases/metal_change/run.sh runs every case with its expected result.
"""

import argparse
import os
import re
import sys

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                        "sg13g2_tech.lef")


class CannotRun(Exception):
    pass


def read_section(path, section):
    """Each statement of a section, by name."""
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    items = {}
    inside = ended = False
    current = []
    with handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", text):
                    inside = True
                continue
            if text.startswith(f"END {section}"):
                ended = True
                break
            if not text:
                continue
            if text.startswith("- "):
                current = [text]
            elif current:
                current.append(text)
            else:
                raise CannotRun(f"{path}: cannot read '{text}' in {section}")
            if text.endswith(";"):
                statement = " ".join(current)
                items[statement.split()[1]] = statement
                current = []
    if not inside:
        raise CannotRun(f"{path} has no {section} section")
    if not ended or current:
        raise CannotRun(f"{path}: the {section} section does not end")
    return items


def read_vias(path):
    """The cut layer of each via that the DEF defines."""
    vias = {}
    try:
        statements = read_section(path, "VIAS")
    except CannotRun as error:
        if "has no VIAS section" in str(error):
            return vias
        raise
    for name, statement in statements.items():
        layers = re.findall(r"\+\s*RECT\s+(\S+)", statement)
        cuts = re.search(r"\+\s*CUTLAYER\s+(\S+)", statement)
        if cuts:
            vias[name] = cuts.group(1)
        elif len(layers) == 3:
            vias[name] = layers[1]
    return vias


def read_lef_vias(path):
    """The cut layer of each via that the technology LEF defines."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    cuts = set(re.findall(r"^LAYER\s+(\S+)\s*$(?:(?!^END).)*?TYPE\s+CUT\s*;", text, re.M | re.S))
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        for layer in re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)):
            if layer in cuts:
                vias[match.group(1)] = layer
    if not vias:
        raise CannotRun(f"{path} defines no via on a cut layer")
    return vias


def net_parts(statement):
    """Connections and routed segments of one net."""
    head, _, rest = statement.partition("+")
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    segments = set()
    for routed in re.finditer(r"\+\s*(?:ROUTED|FIXED|COVER)\s+(.*?)(?=\s*\+\s*[A-Z]+\b|\s*;\s*$)", statement):
        for segment in re.split(r"\s+NEW\s+", routed.group(1)):
            segments.add(" ".join(segment.split()))
    return pins, segments


def segment_layers(segment, vias):
    """The routing layer of a segment and the cut layers of its vias."""
    words = segment.split()
    layers = {words[0]} if words else set()
    for word in words[1:]:
        if word in vias:
            layers.add(vias[word])
        elif re.match(r"^[A-Za-z]\w*$", word) and word not in ("MASK", "RECT", "VIRTUAL", "STYLE", "SHAPE", "TAPER",
                                                               "TAPERRULE"):
            raise CannotRun(f"via {word} is defined in neither DEF nor the technology LEF")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="the start's routed DEF")
    parser.add_argument("--metal", required=True, help="the metal-only change's routed DEF")
    parser.add_argument("--report", help="file for the list of changed nets and layers")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF, for the vias' cut layers")
    args = parser.parse_args()
    print(f"reading {args.start} and {args.metal}", flush=True)
    try:
        start = read_section(args.start, "NETS")
        metal = read_section(args.metal, "NETS")
        start_special = read_section(args.start, "SPECIALNETS")
        metal_special = read_section(args.metal, "SPECIALNETS")
        vias = read_lef_vias(args.lef)
        vias.update(read_vias(args.start))
        vias.update(read_vias(args.metal))
    except CannotRun as error:
        print(f"METAL CHANGE CHECK CANNOT RUN: {error}")
        return 2
    if not set(start) & set(metal):
        print("METAL CHANGE CHECK CANNOT RUN: the two DEFs have no net in common")
        return 2

    # Compare the signal nets
    failed = []
    connected = []
    rewired = []
    layers = {}
    try:
        for name in sorted(set(start) | set(metal)):
            pins, wires = net_parts(start[name]) if name in start else (frozenset(), set())
            new_pins, new_wires = net_parts(metal[name]) if name in metal else (frozenset(), set())
            if pins != new_pins:
                connected.append(name)
            if wires == new_wires:
                continue
            rewired.append(name)
            for segment in wires ^ new_wires:
                for layer in segment_layers(segment, vias):
                    layers[layer] = layers.get(layer, 0) + 1
            if pins == new_pins:
                failed.append(f"{name}: connections unchanged, but {len(wires - new_wires)} of {len(wires)} "
                              f"segments removed and {len(new_wires - wires)} added")
    except CannotRun as error:
        print(f"METAL CHANGE CHECK CANNOT RUN: {error}")
        return 2

    # Compare the supply wiring
    for name in sorted(set(start_special) | set(metal_special)):
        if start_special.get(name) != metal_special.get(name):
            failed.append(f"special net {name} differs")

    lines = [f"nets with new connections: {len(connected)}"]
    lines += [f"  {name}" for name in connected]
    lines.append(f"nets with new wires: {len(rewired)}")
    lines += [f"  {name}" for name in rewired]
    lines.append("layers with shapes added or removed (segments):")
    lines += [f"  {layer} {count}" for layer, count in sorted(layers.items())]
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in failed[:20]:
        print(f"FAIL  {line}")
    if len(failed) > 20:
        print(f"FAIL  and {len(failed) - 20} more")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}  {len(start)} nets and {len(start_special)} special nets compared, {len(connected)} reconnected, "
          f"{len(rewired)} rewired, {len(failed)} faults")
    print(f"METAL CHANGE CHECK {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
