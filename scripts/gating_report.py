#!/usr/bin/env python3
"""Clock gating on the sign-off workload

    scripts/gating_report.py --activity DIR/activity/activity.tcl --power DIR/power/instances.tsv \\
        --netlist DIR/layout/final.v --period-ns 8.70

DIR is one sign-off run of the block (build/signoff/l1d). Prints in
reStructuredText each clock gate's enable and what is behind it, the
flip-flops' power gated and ungated by unit, the power of the clock trees
and the ungated registers. Exit status 2 when an input is missing or cannot
be read, when a line of it cannot be parsed, or when the inputs are not of
one run.
"""

import argparse
import collections
import os
import re
import sys

CLOCKS = ("clk", "ring_clk")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
GATE = re.compile(r"sg13g2_slgcp_\d+$")
FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LATCH = re.compile(r"sg13g2_dllrq_\d+$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
MACRO_CLOCK_PIN = "A_CLK"
BUFFER_OUTPUTS = ("X", "Y")
SET_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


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


# Activity

def trailing_code(lines, path):
    """Index of the first line of the Tcl code that ends the file; it must be there, whole."""
    start = max((index for index, line in enumerate(lines) if line.startswith("foreach ")), default=None)
    if start is None:
        raise CannotRun(f"{path} does not end in the foreach code that applies the activity: cut short?")
    code = "\n".join(lines[start:])
    depth = 0
    for character in code.replace("\\\\", "").replace("\\{", "").replace("\\}", ""):
        depth += {"{": 1, "}": -1}.get(character, 0)
        if depth < 0:
            break
    if depth != 0 or lines[-1].strip() != "}":
        raise CannotRun(f"{path}:{start + 1}: the Tcl code at the end of the file is not whole: cut short?")
    return start


def read_activity(path):
    """{port or instance.pin: (toggles per second, duty)}."""
    lines = read_text(path, "activity").splitlines()
    while lines and not lines[-1].strip():
        lines.pop()
    end = trailing_code(lines, path)
    activity = {}
    for number_, line in enumerate(lines[:end], 1):
        match = SET_LINE.match(line)
        if not match:
            raise CannotRun(f"{path}:{number_}: cannot parse '{line[:80]}'")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
        try:
            toggles, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise CannotRun(f"{path}:{number_}: cannot parse '{line[:80]}'")
        if toggles < 0 or not 0 <= duty <= 1:
            raise CannotRun(f"{path}:{number_}: toggle rate or duty out of range in '{line[:80]}'")
        if name in activity:
            raise CannotRun(f"{path}:{number_}: {name} given twice")
        activity[name] = (toggles, duty)
    if not activity:
        raise CannotRun(f"{path} gives no activity")
    return activity


# Power

def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    lines = read_text(path, "power report").splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise CannotRun(f"{path} does not start with the header {' '.join(POWER_HEADER)}")
    power = {}
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[plain(fields[0])] = (fields[1],) + tuple(float(item) for item in fields[2:])
        except ValueError:
            raise CannotRun(f"{path}:{number_}: cannot parse '{line[:80]}'")
    if not power:
        raise CannotRun(f"{path} lists no instance")
    return power


# Netlist

def read_netlist(path):
    """(ports {bit: direction}, instances {name: (cell, {pin: [nets]})}) of a flat gate-level netlist."""
    text = read_text(path, "netlist")
    statements = text.split(";")
    if not re.fullmatch(r"\s*endmodule\s*", statements.pop()):
        raise CannotRun(f"{path} does not end in endmodule: cut short?")
    declaration = re.compile(r"\s*(input|output|inout|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.+)", re.S)
    instance = re.compile(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
    connection = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)", re.S)
    ports = {}
    instances = {}
    line = 1
    for index, statement in enumerate(statements):
        if index == 0:
            if not re.fullmatch(r"\s*module\s+\w+\s*\([^()]*\)\s*", statement):
                raise CannotRun(f"{path}:{line}: cannot parse the module header")
        elif match := declaration.fullmatch(statement):
            direction, width, names = match.groups()
            if direction != "wire":
                for name in names.split(","):
                    name = plain(name)
                    if width:
                        high, low = (int(item) for item in re.findall(r"\d+", width))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = direction
                    else:
                        ports[name] = direction
        elif match := instance.fullmatch(statement):
            cell, name, body = match.groups()
            pins = {}
            position = 0
            for item in connection.finditer(body):
                if item.start() != position:
                    break
                pin, nets = item.group(1), item.group(2).strip().strip("{}")
                pins[pin] = [plain(net) for net in nets.split(",") if net.strip()]
                position = item.end()
            if position != len(body) or plain(name) in instances:
                raise CannotRun(f"{path}:{line}: cannot parse the instance {plain(name)}")
            instances[plain(name)] = (cell, pins)
        else:
            raise CannotRun(f"{path}:{line}: cannot parse '{statement.strip()[:80]}'")
        line += statement.count("\n")
    if not instances:
        raise CannotRun(f"{path} holds no instance")
    return ports, instances


def check_power(power, instances):
    """The power report must list every instance of the netlist, as the same cell; the rest must draw nothing."""
    missing = [name for name in instances if name not in power]
    other = [name for name in instances if name in power and power[name][0] != instances[name][0]]
    extra = [name for name in power if name not in instances]
    drawing = [name for name in extra if power[name][4] != 0]
    if missing or other or drawing:
        raise CannotRun(f"the power report is not of this netlist: {len(missing)} instances missing "
                        f"({', '.join(missing[:3])}), {len(other)} of another cell ({', '.join(other[:3])}), "
                        f"{len(drawing)} unknown that draw power ({', '.join(drawing[:3])})")
    cells = collections.Counter(power[name][0] for name in extra)
    if extra:
        print(f"{number(len(extra))} instances of the power report are not in the netlist and draw nothing: "
              f"{cell_list(cells)}", file=sys.stderr, flush=True)


# Clock trees

def role(cell, pin):
    if BUFFER.match(cell):
        return "driver" if pin in BUFFER_OUTPUTS else "buffer" if pin == "A" else "other"
    if GATE.match(cell):
        return {"GCLK": "driver", "CLK": "gate"}.get(pin, "other")
    if FLOP.match(cell):
        return "flop" if pin == "CLK" else "other"
    if LATCH.match(cell):
        return "latch" if pin == "GATE_N" else "other"
    if MACRO.match(cell):
        return "macro" if pin == MACRO_CLOCK_PIN else "other"
    return "other"


def trace(ports, instances):
    """Each clock port's tree, from the port net through buffers, inverters and clock gates to the clock pins.

    Returns {instance: (clock, nearest gate above it or None, role)} for the tree cells, gates and clock pins.
    """
    on_net = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                on_net[net].append((name, pin))
    reached = {}
    for clock in CLOCKS:
        if ports.get(clock) != "input":
            raise CannotRun(f"the netlist has no input port {clock}")
        frontier = [(clock, None)]
        while frontier:
            net, gate = frontier.pop()
            for name, pin in on_net[net]:
                cell, pins = instances[name]
                kind = role(cell, pin)
                if kind == "driver":
                    continue
                if kind == "other":
                    raise CannotRun(f"the {clock} tree reaches pin {pin} of {name} ({cell}) on net {net}")
                if name in reached:
                    raise CannotRun(f"{name} ({cell}) is reached twice, from {reached[name][0]} and {clock}")
                reached[name] = (clock, gate, kind)
                if kind == "buffer":
                    frontier += [(output, gate) for pin_ in BUFFER_OUTPUTS for output in pins.get(pin_, [])]
                elif kind == "gate":
                    frontier += [(output, name) for output in pins.get("GCLK", [])]
    return reached


# Tables

def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {item}" if item != "" else "     -" for item in row[1:]]
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:,}"


def milliwatts(value):
    return f"{value * 1000:.3f}"


def ratio(value):
    return f"{value:.4f}"


def mean(values):
    return sum(values) / len(values) if values else 0.0


def cell_list(counter, limit=4):
    items = [f"{number(count)} {cell}" for cell, count in counter.most_common(limit)]
    rest = sum(counter.values()) - sum(count for cell, count in counter.most_common(limit))
    if rest:
        items.append(f"{number(rest)} {'other' if rest == 1 else 'others'}")
    return ", ".join(items)


def natural(name):
    return [int(item) if item.isdigit() else item for item in re.split(r"(\d+)", name)]


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def register_of(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", name))


def gate_label(name):
    return name[:-len(".u_cell")] if name.endswith(".u_cell") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--activity", default="build/signoff/l1d/activity/activity.tcl",
                        help="sign-off's toggle rates and duties of the workload")
    parser.add_argument("--power", default="build/signoff/l1d/power/instances.tsv",
                        help="sign-off's per-instance power of the workload")
    parser.add_argument("--netlist", default="build/signoff/l1d/layout/final.v", help="routed netlist")
    parser.add_argument("--period-ns", type=float, default=8.70, help="period of clk in ns")
    args = parser.parse_args()

    try:
        if args.period_ns <= 0:
            raise CannotRun(f"--period-ns {args.period_ns} is not a period")
        activity = read_activity(args.activity)
        print(f"{number(len(activity))} ports and pins with activity", file=sys.stderr, flush=True)
        power = read_power(args.power)
        ports, instances = read_netlist(args.netlist)
        print(f"{number(len(instances))} instances in the netlist", file=sys.stderr, flush=True)
        check_power(power, instances)
        print("tracing the clock trees", file=sys.stderr, flush=True)
        reached = trace(ports, instances)
        toggles = {}

        def rate(name, pin=None):
            key = f"{name}.{pin}" if pin else name
            if key not in activity:
                raise CannotRun(f"the activity has no {key}")
            return activity[key]

        cycles = {"clk": 1e9 / args.period_ns}
        clock_toggles = rate("clk")[0]
        if abs(clock_toggles / (2 * cycles["clk"]) - 1) > 0.01:
            raise CannotRun(f"clk toggles {clock_toggles:.4g} times a second in the activity, a period of "
                            f"{2e9 / clock_toggles:.3f} ns, not --period-ns {args.period_ns}")
        for clock in CLOCKS[1:]:
            cycles[clock] = rate(clock)[0] / 2
            if not cycles[clock]:
                raise CannotRun(f"{clock} does not toggle in the activity")
            print(f"{clock} pulses {cycles[clock]:.4g} times a second in the activity, a period of "
                  f"{1e9 / cycles[clock]:.3f} ns", file=sys.stderr, flush=True)
        for name, (clock, gate, kind) in reached.items():
            pins = {"flop": ("CLK", "D", "Q"), "latch": ("GATE_N", "D", "Q"), "gate": ("CLK", "GATE", "GCLK"),
                    "buffer": ("A",), "macro": (MACRO_CLOCK_PIN,)}[kind]
            toggles[name] = {pin: rate(name, pin) for pin in pins}
            source = rate(gate, "GCLK")[0] if gate else rate(clock)[0]
            if abs(toggles[name][pins[0]][0] - source) > 0.01 * source:
                raise CannotRun(f"{name}.{pins[0]} toggles {toggles[name][pins[0]][0]:.4g} times a second, "
                                f"what drives it {source:.4g}: the activity is not of this netlist")
    except CannotRun as error:
        print(f"GATING REPORT CANNOT RUN: {error}", file=sys.stderr)
        return 2

    def per_cycle(name, pin):
        return toggles[name][pin][0] / cycles[reached[name][0]]

    def pulses(name, pin):
        return per_cycle(name, pin) / 2

    def watts(names, column=4):
        return sum(power[name][column] for name in names)

    flops = sorted(name for name, (cell, pins) in instances.items() if FLOP.match(cell))
    latches = sorted(name for name, (cell, pins) in instances.items() if LATCH.match(cell))
    gates = sorted((name for name, (cell, pins) in instances.items() if GATE.match(cell)), key=natural)
    macros = sorted(name for name, (cell, pins) in instances.items() if MACRO.match(cell))
    buffers = [name for name in reached if reached[name][2] == "buffer"]
    unclocked = [name for name in flops + latches + gates + macros if name not in reached]
    nested = [name for name in gates if name in reached and reached[name][1]]
    total_power = watts(power)
    print(f"{number(len(flops))} flip-flops, {len(latches)} latch, {len(gates)} clock gates, {len(macros)} macros, "
          f"{number(len(buffers))} clock tree buffers and inverters; {total_power * 1000:.2f} mW in all",
          file=sys.stderr, flush=True)
    if unclocked:
        print(f"note: {len(unclocked)} registers, gates or macros on no clock tree: {', '.join(unclocked[:5])}",
              file=sys.stderr, flush=True)
    if nested:
        print(f"note: {len(nested)} clock gates behind another: {', '.join(nested[:5])}", file=sys.stderr)

    behind = collections.defaultdict(list)
    for name, (clock, gate, kind) in reached.items():
        behind[gate].append(name)

    # Clock gates
    print(".. clock gates\n")
    print(f"Toggles and pulses are per cycle of the gate's clock (clk: {args.period_ns} ns). The enable duty is the "
          "share of the workload time that GATE is high; GCLK pulses per cycle are its toggles over two per "
          "cycle, so 1.0 is a pulse every cycle.\n")
    rows = []
    for name in gates:
        clock = reached[name][0] if name in reached else "none"
        under = behind[name]
        gated_flops = [item for item in under if reached[item][2] == "flop"]
        tree = [item for item in under if reached[item][2] == "buffer"]
        others = collections.Counter(reached[item][2] for item in under if reached[item][2] in
                                     ("latch", "macro", "gate"))
        label = f"``{gate_label(name)}``" + (f" ({clock})" if clock != "clk" else "")
        if name not in reached:
            rows.append([label] + [""] * 9 + [milliwatts(power[name][4])])
            continue
        rows.append([label, ratio(toggles[name]["GATE"][1]), ratio(per_cycle(name, "GATE")),
                     ratio(pulses(name, "GCLK")), number(len(gated_flops)),
                     ", ".join(f"{count} {kind}" for kind, count in sorted(others.items())), number(len(tree)),
                     milliwatts(watts(gated_flops)), milliwatts(watts(tree)),
                     milliwatts(watts(item for item in under if reached[item][2] in ("latch", "macro"))),
                     milliwatts(power[name][4])])
    all_under = [item for name in gates for item in behind[name]]
    gated_flops = [item for item in all_under if reached[item][2] == "flop"]
    gated_tree = [item for item in all_under if reached[item][2] == "buffer"]
    rows.append(["total", "", "", "", number(len(gated_flops)), "", number(len(gated_tree)),
                 milliwatts(watts(gated_flops)), milliwatts(watts(gated_tree)),
                 milliwatts(watts(item for item in all_under if reached[item][2] in ("latch", "macro"))),
                 milliwatts(watts(gates))])
    print(list_table(["Clock gate", "Enable duty", "GATE toggles per cycle", "GCLK pulses per cycle",
                      "Flip-flops behind", "Other clock pins behind", "Tree buffers behind",
                      "Flip-flops (mW)", "Tree buffers (mW)", "Other clock pins (mW)", "Gate (mW)"], rows))
    enables = [toggles[name]["GATE"][1] for name in gates if name in reached]
    print(f"clock gates: {len(gates)}, enable duty {min(enables):.4f} to {max(enables):.4f}, "
          f"{number(len(gated_flops))} flip-flops and {number(len(gated_tree))} tree buffers behind them, "
          f"{watts(gated_flops) * 1000:.3f} + {watts(gated_tree) * 1000:.3f} + {watts(gates) * 1000:.3f} mW "
          "(flip-flops, tree, gates)", file=sys.stderr, flush=True)

    # Flip-flops by unit, gated and ungated
    print(".. flip-flops gated and ungated\n")
    groups = collections.defaultdict(lambda: {"gated": [], "ungated": []})
    for name in flops:
        if name in reached:
            clock, gate, kind = reached[name]
            groups[(CLOCKS.index(clock), unit_of(name))]["gated" if gate else "ungated"].append(name)
    rows = []

    def split_row(label, gated, ungated):
        return [label, number(len(gated)), milliwatts(watts(gated, 1)), milliwatts(watts(gated)),
                number(len(ungated)), milliwatts(watts(ungated, 1)), milliwatts(watts(ungated)),
                milliwatts(watts(gated + ungated))]

    totals = {}
    for index, clock in enumerate(CLOCKS):
        keys = sorted(key for key in groups if key[0] == index)
        for key in keys:
            rows.append(split_row(f"``{key[1]}``" + (f" ({clock})" if clock != "clk" else ""),
                                  groups[key]["gated"], groups[key]["ungated"]))
        gated = [name for key in keys for name in groups[key]["gated"]]
        ungated = [name for key in keys for name in groups[key]["ungated"]]
        totals[clock] = (gated, ungated)
        rows.append(split_row(f"total on {clock}", gated, ungated))
    every = [name for clock in CLOCKS for name in totals[clock][0] + totals[clock][1]]
    rows.append(split_row("all flip-flops on a clock", [name for clock in CLOCKS for name in totals[clock][0]],
                          [name for clock in CLOCKS for name in totals[clock][1]]))
    print(list_table(["Unit", "Gated", "Gated internal (mW)", "Gated total (mW)", "Ungated",
                      "Ungated internal (mW)", "Ungated total (mW)", "Total (mW)"], rows))
    clk_flops = sum(1 for name in flops if name in reached and reached[name][0] == "clk")
    gated, ungated = totals["clk"]
    print(f"flip-flops on clk: {number(len(gated))} gated {watts(gated) * 1000:.3f} mW, {number(len(ungated))} "
          f"ungated {watts(ungated) * 1000:.3f} mW", file=sys.stderr, flush=True)

    print(".. activity of the flip-flops\n")
    print("Means over the flip-flops of each unit, per cycle of their clock. CLK is in pulses per cycle (1.0 for "
          "an ungated flip-flop), D and Q in toggles per cycle. Power per flip-flop in microwatts. The clock "
          "pulses' share of a gated flip-flop's internal power is an estimate: its pulses at the internal power "
          "per pulse of the ungated flip-flops of the same clock; the rest comes with its D, SCD and RESET_B "
          "toggles.\n")
    rows = []
    per_pulse = {clock: watts(totals[clock][1], 1) / sum(pulses(name, "CLK") for name in totals[clock][1])
                 if totals[clock][1] else None for clock in CLOCKS}

    def clock_share(names, clock):
        if not per_pulse[clock] or not watts(names, 1):
            return None
        return sum(pulses(name, "CLK") for name in names) * per_pulse[clock] / watts(names, 1)

    def activity_row(label, names, clock, gated):
        count = len(names) or 1
        share = clock_share(names, clock) if gated else None
        clock_part = f"{100 * share:.0f}%" if share is not None else ""
        return [label, number(len(names)), ratio(mean([pulses(name, "CLK") for name in names])),
                ratio(mean([per_cycle(name, "D") for name in names])),
                ratio(mean([per_cycle(name, "Q") for name in names])),
                f"{watts(names, 1) * 1e6 / count:.3f}", clock_part, f"{watts(names, 2) * 1e6 / count:.3f}",
                f"{watts(names) * 1e6 / count:.3f}"]

    for index, clock in enumerate(CLOCKS):
        for key in sorted(key for key in groups if key[0] == index):
            for kind in ("gated", "ungated"):
                if groups[key][kind]:
                    rows.append(activity_row(f"``{key[1]}`` {kind}" + (f" ({clock})" if clock != "clk" else ""),
                                             groups[key][kind], clock, kind == "gated"))
        rows.append(activity_row(f"all gated on {clock}", totals[clock][0], clock, True))
        rows.append(activity_row(f"all ungated on {clock}", totals[clock][1], clock, False))
    rows = [row for row in rows if row[1] != "0"]
    print(list_table(["Flip-flops", "Count", "CLK pulses per cycle", "D toggles per cycle",
                      "Q toggles per cycle", "Internal per flip-flop (µW)", "Of it clock pulses (estimate)",
                      "Switching per flip-flop (µW)", "Total per flip-flop (µW)"], rows))
    print(f"gated flip-flops on clk: {mean([pulses(name, 'CLK') for name in gated]):.4f} clock pulses and "
          f"{mean([per_cycle(name, 'D') for name in gated]):.4f} D toggles per cycle, "
          f"{watts(gated, 1) * 1e6 / max(len(gated), 1):.3f} µW internal each, "
          f"{100 * (clock_share(gated, 'clk') or 0):.0f}% of it from clock pulses (estimate)",
          file=sys.stderr, flush=True)

    # Clock trees
    print(".. clock trees\n")
    rows = []
    for clock in CLOCKS:
        for side, above in (("above the gates", True), ("below the gates", False)):
            names = [name for name in buffers if reached[name][0] == clock and (reached[name][1] is None) == above]
            pins = collections.Counter(reached[name][2] for name in reached if reached[name][0] == clock
                                       and (reached[name][1] is None) == above and reached[name][2] != "buffer")
            if not names and not pins:
                continue
            if above and not any(reached[name][0] == clock for name in gates if name in reached):
                side = "(no clock gates)"
            driven = ", ".join(f"{number(pins[kind])} {label if pins[kind] == 1 else labels}"
                               for kind, label, labels in (("gate", "clock gate", "clock gates"),
                                                           ("flop", "flip-flop", "flip-flops"),
                                                           ("latch", "latch", "latches"), ("macro", "macro", "macros"))
                               if pins[kind])
            rows.append([f"``{clock}`` {side}", number(len(names)), milliwatts(watts(names, 1)),
                         milliwatts(watts(names, 2)), milliwatts(watts(names)),
                         cell_list(collections.Counter(instances[name][0] for name in names)), driven])
            print(f"{clock} tree {side}: {number(len(names))} buffers and inverters, "
                  f"{watts(names) * 1000:.3f} mW", file=sys.stderr, flush=True)
        names = [name for name in gates if name in reached and reached[name][0] == clock]
        if names:
            rows.append([f"``{clock}`` clock gates", number(len(names)), milliwatts(watts(names, 1)),
                         milliwatts(watts(names, 2)), milliwatts(watts(names)),
                         cell_list(collections.Counter(instances[name][0] for name in names)), ""])
    rows.append(["all tree buffers and inverters", number(len(buffers)), milliwatts(watts(buffers, 1)),
                 milliwatts(watts(buffers, 2)), milliwatts(watts(buffers)), "", ""])
    print(list_table(["Tree", "Cells", "Internal (mW)", "Switching (mW)", "Total (mW)", "Cells used",
                      "Clock pins driven"], rows))

    # Ungated registers
    print(".. ungated registers\n")
    print("Ungated flip-flops by register, the most power first. Toggles are per cycle of the register's clock; "
          "the largest of its bits' Q toggles is a lower bound on the share of cycles in which it takes a new "
          "value.\n")
    registers = collections.defaultdict(list)
    for clock in CLOCKS:
        for name in totals[clock][1]:
            registers[(register_of(name), clock)].append(name)
    rows = []
    for (register, clock), names in sorted(registers.items(), key=lambda item: (-watts(item[1]), item[0])):
        rows.append([f"``{register}``", clock, number(len(names)), milliwatts(watts(names)),
                     ratio(mean([per_cycle(name, "Q") for name in names])),
                     ratio(mean([per_cycle(name, "D") for name in names])),
                     ratio(max(per_cycle(name, "Q") for name in names))])
    all_ungated = [name for clock in CLOCKS for name in totals[clock][1]]
    rows.append([f"total, {number(len(registers))} registers", "", number(len(all_ungated)),
                 milliwatts(watts(all_ungated)), ratio(mean([per_cycle(name, "Q") for name in all_ungated])),
                 ratio(mean([per_cycle(name, "D") for name in all_ungated])), ""])
    print(list_table(["Register", "Clock", "Flip-flops", "Power (mW)", "Mean Q toggles per cycle",
                      "Mean D toggles per cycle", "Largest Q toggles per cycle"], rows))
    print(f"ungated registers: {number(len(registers))}, {number(len(all_ungated))} flip-flops, "
          f"{watts(all_ungated) * 1000:.3f} mW", file=sys.stderr, flush=True)

    # Checks
    print(".. checks\n")
    parts = [("flip-flops", every), ("latches", [name for name in latches if name in reached]),
             ("clock gates", [name for name in gates if name in reached]), ("clock tree buffers and inverters",
                                                                          buffers),
             ("SRAM macros", [name for name in macros if name in reached]), ("on no clock tree", unclocked)]
    counted = {name for label, names in parts for name in names}
    parts.append(("all other instances", [name for name in power if name not in counted]))
    rows = [[label, number(len(names)), milliwatts(watts(names))] for label, names in parts]
    rows.append(["power report total", number(len(power)), milliwatts(total_power)])
    print(list_table(["Part", "Instances", "Power (mW)"], rows))
    agree = abs(sum(watts(names) for label, names in parts) - total_power) <= 1e-9 * max(total_power, 1)
    print(f"The parts add up to {sum(watts(names) for label, names in parts) * 1000:.3f} mW, the power report's "
          f"total is {total_power * 1000:.3f} mW{'' if agree else ': THEY DISAGREE'}. Flip-flops on clk: "
          f"{number(len(gated))} gated + {number(len(ungated))} ungated = {number(len(gated) + len(ungated))} of "
          f"{number(clk_flops)}; the netlist's {number(len(flops))} flip-flops are {number(clk_flops)} on clk, "
          + ", ".join(f"{number(sum(1 for name in flops if reached.get(name, ('',))[0] == clock))} on {clock}"
                      for clock in CLOCKS[1:])
          + f" and {number(sum(1 for name in flops if name not in reached))} on no clock.\n")
    print(f"checks: parts {'agree with' if agree else 'DISAGREE with'} the power total {total_power * 1000:.3f} mW; "
          f"clk flip-flops {len(gated)} + {len(ungated)} = {clk_flops}", file=sys.stderr, flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
