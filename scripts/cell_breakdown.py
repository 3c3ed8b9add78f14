#!/usr/bin/env python3
"""Placed-cell breakdown

    scripts/cell_breakdown.py --synth build/l1d/synth/l1d.v --routed build/l1d/6_final.v \\
        --power build/signoff/l1d/power/instances.tsv --rtl rtl/l1d.sv --liberty CELLS.lib SRAM.lib ...

Prints the tables of runs/cell_breakdown.rst in reStructuredText. Spare
cells get a line of their own, apart from synthesis, tree and repair
buffers. They are told by the spare names and cells of SPARE_GROUP and
TIE_LOW in --settings, as scripts/check_cell_count.py tells them, so a
misnamed spare lands with the cells of no step. Exit status 2 when an
input is missing or cannot be read, or when the power report does not
list the routed netlist's instances.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_cell_count  # noqa: E402
import layout_db  # noqa: E402

# Name prefixes that the router gives the cells of each step
REPAIR_PREFIXES = {
    "input": "port",
    "output": "port",
    "port_buffer": "port",
    "hold": "hold",
    "rebuffer": "setup",
    "split": "setup",
    "remap": "setup",
    "clone": "setup",
    "gate_clone": "setup",
    "fanout": "slew",
    "load_slew": "slew",
    "max_cap": "slew",
    "max_length": "slew",
    "wire": "slew",
}

ROWS = [
    ("synthesis", "synthesis, kept through layout"),
    ("repair_buffer", "setup, slew and capacitance repair: buffers and inverters"),
    ("repair_gate", "setup repair: gates restructured in place of synthesized ones"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("fanout_tree", "buffer trees of scan_en and the synchronized resets"),
    ("port", "port buffers"),
    ("hold", "hold repair"),
    ("tie", "ties"),
    ("register", "registers added in layout"),
    ("antenna", "antenna diodes"),
    ("spare", "spare cells and their ties"),
    ("other", "added by no step named here"),
]


class CannotRun(Exception):
    pass


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"{what} {path or '(not given)'} not found")
    print(f"reading {path}", file=sys.stderr, flush=True)
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# Liberty

def read_liberty(paths):
    """{cell: {'inputs', 'outputs', 'clocks', 'kind', 'function'}} for every cell of the files."""
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*);')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", read_text(path, "Liberty"), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        for match in token.finditer(text):
            group, argument, attribute, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, {"inputs": set(), "outputs": set(), "clocks": set(),
                                                       "kind": "logic", "function": {}, "area": 0.0})
                elif cell is not None and group == "memory":
                    cell["kind"] = "macro"
                elif cell is not None and group in ("ff", "latch") and cell["kind"] == "logic":
                    cell["kind"] = "register"
                continue
            if match.group(0) == "}":
                if stack:
                    closed = stack.pop()
                    if closed[0] == "cell" and len(stack) == 1:
                        cell = None
                continue
            if cell is None or not stack:
                continue
            value = value.strip().strip('"')
            group, argument = stack[-1]
            if group in ("pin", "bus"):
                name = re.sub(r"\[.*$", "", argument)
                if attribute == "direction":
                    if value == "input":
                        cell["inputs"].add(name)
                    elif value == "output":
                        cell["outputs"].add(name)
                elif attribute == "clock" and value == "true":
                    cell["clocks"].add(name)
                elif attribute == "function":
                    cell["function"][name] = value
            elif group == "cell" and attribute == "clock_gating_integrated_cell":
                cell["kind"] = "clock_gate"
            elif group == "cell" and attribute == "area":
                cell["area"] = float(value)
    if not cells:
        raise CannotRun("no cell in the Liberty files")
    for cell in cells.values():
        if cell["kind"] == "logic" and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
            (pin,) = cell["inputs"]
            (output,) = cell["outputs"]
            function = cell["function"].get(output, "").replace(" ", "")
            if function in (pin, f"!{pin}", f"({pin})", f"!({pin})", f"{pin}'"):
                cell["kind"] = "buffer"
    return cells


# Netlist

def read_netlist(path):
    """(ports {bit: direction}, instances {name: (cell, {pin: [nets]})}) of a flat gate-level netlist."""
    text = read_text(path, "netlist")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              text, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(item) for item in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, nets in connection.findall(body):
            nets = nets.strip().strip("{}")
            pins[pin] = [plain(net) for net in re.split(r",\s*(?=[\\\w])", nets) if net.strip()
                         and not re.match(r"\d+'[bh]", net.strip())]
        instances[plain(name)] = (cell, pins)
    if not instances:
        raise CannotRun(f"{path} holds no instance")
    return ports, instances


def connectivity(instances, library):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        view = library.get(cell)
        if view is None:
            if pins:
                raise CannotRun(f"no Liberty for cell {cell} of {name}")
            continue
        for pin, nets in pins.items():
            for net in nets:
                if pin in view["outputs"]:
                    drivers[net] = (name, pin)
                elif pin in view["inputs"]:
                    loads[net].append((name, pin))
    return drivers, loads


def top_instances(rtl):
    """{instance of the top: module} from the top RTL file."""
    text = re.sub(r"//[^\n]*", "", read_text(rtl, "RTL"))
    pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.M)
    return {instance: module for module, instance in pattern.findall(text)
            if module not in ("module", "if", "for", "case", "always", "assign")}


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


# Units of the synthesized cells

def assign_units(instances, library, ports):
    """Each combinational cell goes with the unit whose registers and macros its output reaches by the most paths."""
    drivers, loads = connectivity(instances, library)
    outputs_of = collections.defaultdict(list)
    for net, (name, pin) in drivers.items():
        outputs_of[name].append(net)
    sequential = {name for name, (cell, pins) in instances.items()
                  if library.get(cell, {}).get("kind") in ("register", "clock_gate", "macro")}
    paths = {}
    for start in instances:
        if start in sequential or start in paths:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in paths:
                continue
            following = [load for net in outputs_of[name] for load, pin in loads[net]
                         if load not in sequential]
            if not expanded:
                stack.append((name, True))
                stack += [(load, False) for load in following if load not in paths]
                continue
            counts = collections.Counter()
            for net in outputs_of[name]:
                if ports.get(net) == "output":
                    counts["output port"] += 1
                for load, pin in loads[net]:
                    if load in sequential:
                        counts[unit_of(load)] += 1
                    else:
                        counts.update(paths.get(load, {}))
            paths[name] = counts
    units = {}
    for name in instances:
        if name in sequential:
            units[name] = unit_of(name)
            continue
        counts = paths.get(name, {})
        registers = {unit: count for unit, count in counts.items() if unit != "output port"}
        if registers:
            units[name] = max(sorted(registers), key=lambda unit: registers[unit])
        elif counts:
            units[name] = "output port"
        else:
            units[name] = "none"
    return units


# Clock tree of the routed netlist

def clock_tree(instances, library, ports):
    """{cell: (clock port, behind a gate)} for the buffers, inverters and gates between a clock port and the clock pins."""
    drivers, loads = connectivity(instances, library)
    outputs_of = collections.defaultdict(list)
    for net, (name, pin) in drivers.items():
        outputs_of[name].append(net)
    tree = {}
    sinks = collections.Counter()
    for port in sorted(ports):
        if ports[port] != "input":
            continue
        reached = {}
        clock_pins = 0
        frontier = [(port, False)]
        while frontier:
            net, gated = frontier.pop()
            for name, pin in loads.get(net, []):
                view = library[instances[name][0]]
                if view["kind"] == "buffer" or (view["kind"] == "clock_gate" and pin in view["clocks"]):
                    if name not in reached and name not in tree:
                        behind = gated or view["kind"] == "clock_gate"
                        reached[name] = (port, gated)
                        frontier += [(output, behind) for output in outputs_of[name]]
                elif pin in view["clocks"]:
                    clock_pins += 1
        # Keep the port's buffers only if they lead to clock pins
        if clock_pins:
            tree.update(reached)
            sinks[port] = clock_pins
    return tree, sinks


# Tables

def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {item}" if item != "" else "     -" for item in row[1:]]
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:,}"


def square_microns(value):
    return f"{value:,.0f}"


def milliwatts(value):
    return f"{value * 1000:.2f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def cell_list(counter, limit=4):
    items = [f"{number(count)} {cell}" for cell, count in counter.most_common(limit)]
    rest = sum(counter.values()) - sum(count for cell, count in counter.most_common(limit))
    if rest:
        items.append(f"{number(rest)} {'other' if rest == 1 else 'others'}")
    return ", ".join(items)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", default="build/l1d/synth/l1d.v", help="synthesized netlist")
    parser.add_argument("--routed", default="build/l1d/6_final.v", help="routed netlist")
    parser.add_argument("--power", default="build/signoff/l1d/power/instances.tsv",
                        help="sign-off's per-instance power of the workload")
    parser.add_argument("--rtl", default="rtl/l1d.sv", help="top RTL file, for the module of each unit")
    parser.add_argument("--liberty", action="extend", nargs="+", default=[], help="cell and macro Liberty files")
    parser.add_argument("--settings", default="flow/settings.mk", help="the flow's settings, for SPARE_GROUP")
    args = parser.parse_args()

    try:
        if not args.liberty:
            raise CannotRun("give the cell and macro Liberty files with --liberty")
        library = read_liberty(args.liberty)
        print(f"reading {args.settings}", file=sys.stderr, flush=True)
        try:
            group = check_cell_count.spare_group(layout_db.read_settings(args.settings))
        except (ValueError, layout_db.ParseError) as error:
            raise CannotRun(str(error))
        modules = top_instances(args.rtl)
        synth_ports, synth = read_netlist(args.synth)
        routed_ports, routed = read_netlist(args.routed)
        power = read_power(args.power, routed)

        print("tracing the synthesized cones to their registers", file=sys.stderr, flush=True)
        units = assign_units(synth, library, synth_ports)
        print("tracing the clock tree", file=sys.stderr, flush=True)
        tree, sinks = clock_tree(routed, library, routed_ports)
        origins, fillers = classify(routed, synth, library, tree, group)
    except CannotRun as error:
        print(f"CELL BREAKDOWN CANNOT RUN: {error}", file=sys.stderr)
        return 2

    total_power = sum(entry[4] for entry in power.values())
    placed = [name for name in routed if name not in fillers]
    macros = {name for name in placed if library[routed[name][0]]["kind"] == "macro"}
    standard = [name for name in placed if name not in macros]
    spares = sum(1 for name in standard if origins[name] == "spare")
    print(f"{number(len(standard))} standard cells, {number(spares)} of them spare, and {len(macros)} macros "
          f"placed, {number(len(fillers))} fillers, {total_power * 1000:.2f} mW", file=sys.stderr, flush=True)

    def area(names):
        return sum(library.get(routed[name][0], {}).get("area", 0.0) for name in names)

    # Placed cells by origin
    print(".. by origin\n")
    rows = []
    for key, label in ROWS:
        names = [name for name in standard if origins[name] == key]
        if not names and key not in ("antenna", "tie", "hold", "port", "clock_tree", "spare"):
            continue
        types = collections.Counter(routed[name][0] for name in names)
        detail = cell_list(types) if key != "synthesis" else synthesis_detail(names, routed, synth, library)
        if key == "spare":
            detail = spare_detail(names, routed, group)
        rows.append([label, number(len(names)), square_microns(area(names)),
                     milliwatts(sum(power[name][4] for name in names)), detail])
    rows.append(["SRAM macros", number(len(macros)), square_microns(area(macros)),
                 milliwatts(sum(power[name][4] for name in macros)),
                 cell_list(collections.Counter(routed[name][0] for name in macros), 3)])
    rows.append(["total as placed", number(len(standard)) + " and " + str(len(macros)) + " macros",
                 square_microns(area(standard) + area(macros)), milliwatts(total_power), ""])
    rows.append(["fillers, apart", number(len(fillers)), square_microns(area(fillers)), "",
                 cell_list(collections.Counter(routed[name][0] for name in fillers), 4)])
    print(list_table(["Origin", "Cells", "Area (um2)", "Power (mW)", "Cell types"], rows))

    # Growth after synthesis
    print(".. growth after synthesis\n")
    synth_standard = [name for name in synth if library[synth[name][0]]["kind"] != "macro"]
    removed = collections.Counter(kind_of(synth[name][0], library) for name in synth_standard if name not in routed)
    counts = collections.Counter(origins[name] for name in standard)
    growth = len(standard) - len(synth_standard)
    print(f"Synthesis gave {number(len(synth_standard))} standard cells. Layout removed "
          f"{number(sum(removed.values()))} of them ({number(removed['buffer'])} buffers, "
          f"{number(removed['inverter'])} inverters and {number(removed['gate'])} gates) and added "
          f"{number(len(standard) - counts['synthesis'])}, so the block grew by {number(growth)} cells.\n")
    rows = [
        ["repair buffers and inverters, less the synthesized buffers and inverters removed",
         counts["repair_buffer"] - removed["buffer"] - removed["inverter"]],
        ["clock tree", counts["clock_tree"]],
        ["port buffers", counts["port"]],
        ["hold repair", counts["hold"]],
        ["restructured gates, less the gates removed", counts["repair_gate"] - removed["gate"]],
        ["ties, antenna diodes and registers added in layout", counts["tie"] + counts["antenna"] + counts["register"]],
        ["spare cells and their ties", counts["spare"]],
    ]
    if counts["other"]:
        rows.append(["added by no step named here", counts["other"]])
    print(list_table(["Where the cells after synthesis go", "Cells", f"Share of the {number(growth)}"],
                     [[label, number(cells), share(cells, growth)] for label, cells in rows]))

    # Synthesized cells by unit
    print(".. by unit\n")
    groups = {}
    for name in synth_standard:
        unit = units[name]
        module = modules.get(unit, unit)
        groups.setdefault(module, {"instances": set(), "synthesized": 0, "kept": 0, "registers": 0})
        group = groups[module]
        if unit in modules:
            group["instances"].add(unit)
        group["synthesized"] += 1
        group["kept"] += origins.get(name) == "synthesis"
        group["registers"] += library[synth[name][0]]["kind"] in ("register", "clock_gate")
    rows = []
    for module in sorted(groups, key=lambda item: (item in ("output port", "none", "top"), item)):
        group = groups[module]
        label = {"output port": "cells that reach only output ports", "none": "cells that reach no register",
                 "top": "top-level registers"}.get(module, f"``{module}``")
        if len(group["instances"]) > 1:
            label += f" ({len(group['instances'])})"
        rows.append([label, number(group["synthesized"]), number(group["kept"]), number(group["registers"])])
    rows.append(["total", number(len(synth_standard)),
                 number(sum(group["kept"] for group in groups.values())),
                 number(sum(group["registers"] for group in groups.values()))])
    print(list_table(["Unit", "Synthesized", "Kept through layout", "Registers and clock gates"], rows))

    # Power of the clock
    print(".. power of the clock\n")
    gates = [name for name in standard if library[routed[name][0]]["kind"] == "clock_gate"]
    registers = [name for name in standard if library[routed[name][0]]["kind"] == "register"]
    buffers = [name for name in tree if name not in gates]
    rest = set(standard) - set(gates) - set(registers) - set(buffers)
    rows = []
    for label, names in (("clock tree buffers and inverters", buffers), ("clock gates", gates),
                         ("flip-flops and latches", registers), ("SRAM macros", macros),
                         ("logic, repair and port buffers, ties", rest)):
        watts = sum(power[name][4] for name in names)
        internal = sum(power[name][1] for name in names)
        rows.append([label, number(len(names)), milliwatts(watts), milliwatts(internal), share(watts, total_power)])
    rows.append(["total", number(len(standard) + len(macros)), milliwatts(total_power),
                 milliwatts(sum(entry[1] for entry in power.values())), "100%"])
    print(list_table(["Part", "Instances", "Power (mW)", "of it internal (mW)", "Share"], rows))
    for port in sorted(sinks):
        count = sum(1 for name in buffers if tree[name][0] == port)
        gated = sum(1 for name in buffers if tree[name] == (port, True))
        print(f"``{port}`` reaches {number(sinks[port])} clock pins through {number(count)} tree buffers and "
              f"inverters, {number(gated)} of them behind a clock gate.\n")
    return 0


def read_power(path, routed):
    """{instance: (cell, internal, switching, leakage, total)} in watts; every routed instance must be listed."""
    text = read_text(path, "power report")
    power = {}
    lines = text.splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise CannotRun(f"{path} does not start with the instance and cell columns")
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[plain(fields[0])] = (fields[1],) + tuple(float(item) for item in fields[2:6])
        except (IndexError, ValueError):
            raise CannotRun(f"{path}:{number_}: cannot read '{line[:80]}'")
    missing = [name for name in routed if name not in power]
    extra = [name for name in power if name not in routed]
    if missing or extra:
        raise CannotRun(f"{path} is not of this netlist: {len(missing)} instances missing "
                        f"({', '.join(missing[:3])}), {len(extra)} unknown ({', '.join(extra[:3])})")
    return power


def classify(routed, synth, library, tree, group):
    origins = {}
    fillers = set()
    for name, (cell, pins) in routed.items():
        view = library.get(cell)
        if not pins:
            fillers.add(name)
            continue

        # Tell spares first: their ties, flip-flops and buffers would pass for layout's own
        if check_cell_count.spare_of(name, cell, group):
            origins[name] = "spare"
        elif name.startswith("spare_"):
            origins[name] = "other"
            print(f"note: {name} ({cell}) is named as a spare but fits no spare of SPARE_GROUP", file=sys.stderr)
        elif name in synth:
            origins[name] = "synthesis"
        elif view["kind"] in ("logic", "buffer") and not view["outputs"]:
            origins[name] = "antenna"
        elif view["outputs"] and not view["inputs"]:
            origins[name] = "tie"
        elif name in tree:
            origins[name] = "clock_tree"
        elif view["kind"] in ("register", "clock_gate", "macro"):
            origins[name] = "register"
        elif re.fullmatch(r"(scan_en_tree|reset_tree_\d+)_\d+", name):
            origins[name] = "fanout_tree"
        else:
            prefix = re.sub(r"\d+$", "", name)
            step = REPAIR_PREFIXES.get(prefix)
            if step in ("hold", "port"):
                origins[name] = step
            elif step in ("setup", "slew"):
                origins[name] = "repair_buffer" if view["kind"] == "buffer" else "repair_gate"
            else:
                origins[name] = "other"
                print(f"note: {name} ({cell}) was added by no step named here", file=sys.stderr)
    return origins, fillers


def spare_detail(names, routed, group):
    if not names:
        return "none"
    points = {check_cell_count.spare_of(name, routed[name][0], group)[:2] for name in names}
    return f"{number(len(points))} groups: " + cell_list(collections.Counter(routed[name][0] for name in names))


def kind_of(cell, library):
    kind = library[cell]["kind"]
    if kind == "buffer":
        return "inverter" if "!" in "".join(library[cell]["function"].values()) else "buffer"
    return "gate" if kind == "logic" else kind


def synthesis_detail(names, routed, synth, library):
    kinds = collections.Counter(library[routed[name][0]]["kind"] for name in names)
    swapped = sum(1 for name in names if routed[name][0] != synth[name][0]
                  and library[routed[name][0]]["kind"] == "register")
    sized = sum(1 for name in names if routed[name][0] != synth[name][0]
                and library[routed[name][0]]["kind"] != "register")
    scan = "all" if swapped == kinds["register"] else number(swapped)
    return (f"{number(kinds['register'])} flip-flops ({scan} swapped for scan flip-flops), "
            f"{kinds['clock_gate']} clock gates, {number(kinds['buffer'])} buffers and inverters, "
            f"{number(kinds['logic'])} gates; {number(sized)} resized")


if __name__ == "__main__":
    sys.exit(main())
