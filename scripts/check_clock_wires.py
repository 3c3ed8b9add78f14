#!/usr/bin/env python3
"""ECO clock wire check

Holds every clock net of the ECO revision's routed DEF to the base
revision's: the same clock nets, each with the same connections, the same
non-default rule and the same routed wires and vias, segment for segment.
The ECO keeps the clock tree as built, and a wire that the router moved
changes the tree's delays even where no cell changed.

    scripts/check_clock_wires.py --base build/l1d/6_final.def --eco build/l1d_eco/6_final.def

Clock nets are the nets that the DEF marks USE CLOCK. A net's wires are
compared as the set of its routed segments (a path or rectangle on a
layer, or a via at a point), so the order in which the DEF lists them
does not count.

Exit status: 0 pass, 1 fail, 2 when the check cannot run (a missing or
unreadable DEF, a NETS section that does not end, or a base without
clock nets).

Failing cases are kept in tests/cases/clock_wires/, for example one clock
segment moved by one track, which exits 1:

    scripts/check_clock_wires.py --base tests/cases/clock_wires/base.def \\
        --eco tests/cases/clock_wires/bad_moved_segment.def

tests/cases/clock_wires/run.sh runs every case with its expected result.
"""

import argparse
import re
import sys


class CannotRun(Exception):
    pass


def read_nets(path):
    """Each net of the NETS section as its full statement, by name."""
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    nets = {}
    inside = ended = False
    current = []
    with handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if re.match(r"^NETS\s+\d+\s*;", text):
                    inside = True
                continue
            if text.startswith("END NETS"):
                ended = True
                break
            if text.startswith("- "):
                current = [text]
            elif current:
                current.append(text)
            else:
                raise CannotRun(f"{path}: cannot read '{text}' in NETS")
            if text.endswith(";"):
                statement = " ".join(current)
                nets[statement.split()[1]] = statement
                current = []
    if not inside:
        raise CannotRun(f"{path} has no NETS section")
    if not ended or current:
        raise CannotRun(f"{path}: the NETS section does not end")
    return nets


def clock_net(statement):
    """Connections, rule and routed segments of one net."""
    head, _, rest = statement.partition("+")
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
    segments = set()
    routed = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)\s*(\+\s*(USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b.*)?;\s*$",
                       statement)
    if routed:
        for segment in re.split(r"\s+NEW\s+", routed.group(2)):
            segments.add(" ".join(segment.split()))
    return pins, rule.group(1) if rule else None, segments


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="the base revision's routed DEF")
    parser.add_argument("--eco", required=True, help="the ECO revision's routed DEF")
    args = parser.parse_args()
    try:
        base = read_nets(args.base)
        eco = read_nets(args.eco)
    except CannotRun as error:
        print(f"CLOCK WIRE CHECK CANNOT RUN: {error}")
        return 2
    clocks = sorted(name for name, statement in base.items() if re.search(r"\+\s*USE\s+CLOCK\b", statement))
    if not clocks:
        print(f"CLOCK WIRE CHECK CANNOT RUN: {args.base} has no net marked USE CLOCK")
        return 2
    eco_clocks = {name for name, statement in eco.items() if re.search(r"\+\s*USE\s+CLOCK\b", statement)}

    failed = []
    segments = 0
    for name in clocks:
        if name not in eco:
            failed.append(f"{name} is missing")
            continue
        pins, rule, wires = clock_net(base[name])
        eco_pins, eco_rule, eco_wires = clock_net(eco[name])
        segments += len(wires)
        if name not in eco_clocks:
            failed.append(f"{name} is no longer marked USE CLOCK")
        if eco_pins != pins:
            failed.append(f"{name} connects {len(eco_pins)} pins, {len(eco_pins ^ pins)} unlike the base's {len(pins)}")
        if eco_rule != rule:
            failed.append(f"{name} has the rule {eco_rule}, the base {rule}")
        if eco_wires != wires:
            failed.append(f"{name}: {len(wires - eco_wires)} of {len(wires)} segments removed, "
                          f"{len(eco_wires - wires)} added")
    for name in sorted(eco_clocks - set(clocks)):
        failed.append(f"{name} is a clock net that the base does not have")

    for line in failed[:20]:
        print(f"FAIL  {line}")
    if len(failed) > 20:
        print(f"FAIL  and {len(failed) - 20} more")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}  {len(clocks)} clock nets, {segments} routed segments of the base compared, "
          f"{len(failed)} differ")
    print(f"CLOCK WIRE CHECK {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
