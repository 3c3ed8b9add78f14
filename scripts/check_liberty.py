#!/usr/bin/env python3
"""Timing model check against the routed layout

Compares the arcs of a block's timing model (Liberty) with the same paths
timed on the routed netlist, its SPEF and the constraints, at each corner.
For every interface a few ports are taken from the model: the input with
the largest setup, the input with the largest hold, the output with the
latest clock to output and the output with the earliest. Each is timed in
sta (scripts/liberty_paths.tcl), rising and falling: setup and hold at an
input as the data delay from the port less the clock latency at the
register plus the register's setup or hold time, and the late and early
clock to output at an output, with the SDC's derates. The model is read at
the same conditions: no input slew (the constraints lose their driving
cells, as they do when the model is written) and, on each output, the
SDC's load plus the pin's own capacitance, which the top level adds to
the net and the model's load axis counts. Its setup and hold arcs already
hold the block's derates and its clock to output arcs hold none, so the
latter are derated by the SDC's factors, as the top level derates the
delays of a cell.

    scripts/check_liberty.py --netlist l1d.v --sdc l1d_func.sdc \\
        --model slow=l1d_slow.lib --spef slow=l1d_slow.spef --libs slow="CELLS.lib SRAM.lib"

A difference (model less layout) larger than the bound fails. The bound
is 50 ps unless --bound-ps gives another, half the worst hold slack that
the base revision keeps at sign-off (0.100 ns). --save keeps the timed paths and
--report judges paths saved before, without sta.

Exit status: 0 pass, 1 a difference over the bound, 2 when the check
cannot run (no sta, a missing file, a failed run, bare nets in the SPEF,
an interface without arcs, or a port or arc that is not found).

tests/cases/liberty/run.sh runs the failing cases, among them a model
with one arc changed by 60 ps.
"""

import argparse
import bisect
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

BOUND_PS = 50.0
INTERFACES = [
    ("load pipes", r"^ld[01]_"),
    ("store", r"^st_"),
    ("MMU", r"^mmu_"),
    ("AXI4", r"^axi_"),
    ("ACE", r"^ace_"),
    ("ring", r"^ring_(?!clk$|rst_n$)"),
    ("scan", r"^scan_"),
]
CHECKS = ("setup", "hold", "late", "early")


class CannotRun(Exception):
    pass


# Liberty reading

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    """Nested groups as dicts: {'type', 'name', 'attributes', 'groups'}."""
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            stack[-1]["attributes"][token] = value
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "name": ",".join(arguments), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attributes"].setdefault(token, []).append(arguments)
                position = end + 1
            continue
        raise CannotRun(f"{path}: cannot read the Liberty near '{token} {following}'")
    return root


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


def table_value(table, templates, conditions):
    """Interpolate a table at the named conditions, extrapolating at the edges as STA does."""
    template = templates.get(table["name"], {})
    variables = []
    axes = []
    for index in (1, 2, 3):
        variable = template.get(f"variable_{index}")
        if variable is None:
            break
        values = table["attributes"].get(f"index_{index}") or template.get(f"index_{index}")
        variables.append(variable)
        axes.append(numbers(values[0][0]) if isinstance(values, list) else numbers(values))
    rows = [numbers(row) for row in table["attributes"]["values"][0]]
    if not variables:
        return rows[0][0]
    points = [conditions.get(variable, 0.0) for variable in variables]
    if len(variables) == 1:
        return interpolate(axes[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], points[0])
    column = [interpolate(axes[1], row, points[1]) for row in rows]
    return interpolate(axes[0], column, points[0])


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def read_model(path, top):
    """The cell's pins: direction, clock flag and arcs {(check, edge, clock pin): ns}."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} not found")
    library = parse_liberty(path)
    libraries = [group for group in library["groups"] if group["type"] == "library"]
    if not libraries:
        raise CannotRun(f"{path} holds no library")
    templates = {}
    for group in libraries[0]["groups"]:
        if group["type"] == "lu_table_template":
            fields = dict(group["attributes"])
            templates[group["name"]] = fields
    cells = [group for group in libraries[0]["groups"] if group["type"] == "cell" and group["name"] == top]
    if not cells:
        raise CannotRun(f"{path} has no cell {top}")
    return templates, cells[0]


def model_arcs(templates, cell, loads):
    pins = {}
    for pin in (group for group in cell["groups"] if group["type"] in ("pin", "bus")):
        members = [pin] if pin["type"] == "pin" else [group for group in pin["groups"] if group["type"] == "pin"]
        for member in members:
            fields = dict(pin["attributes"])
            fields.update(member["attributes"])
            name = member["name"]
            entry = {"direction": fields.get("direction"), "clock": fields.get("clock") == "true", "arcs": {}}
            pins[name] = entry
            for timing in (group for group in member["groups"] if group["type"] == "timing"):
                kind = timing["attributes"].get("timing_type", "combinational")
                related = timing["attributes"].get("related_pin", "")
                for table in timing["groups"]:
                    edge = "rise" if "rise" in table["type"] else "fall"
                    own = float(fields.get(f"{edge}_capacitance", fields.get("capacitance", 0.0))) \
                        if entry["direction"] == "output" else 0.0
                    conditions = {"total_output_net_capacitance": loads.get(name, 0.0) + own}
                    value = table_value(table, templates, conditions)
                    if kind in ("setup_rising", "hold_rising") and table["type"].endswith("_constraint"):
                        key = ("setup" if kind == "setup_rising" else "hold", edge, related)
                        entry["arcs"][key] = max(value, entry["arcs"].get(key, value))
                    elif kind == "rising_edge" and table["type"].startswith("cell_"):
                        late = ("late", edge, related)
                        early = ("early", edge, related)
                        entry["arcs"][late] = max(value, entry["arcs"].get(late, value))
                        entry["arcs"][early] = min(value, entry["arcs"].get(early, value))
    return pins


def output_loads(sdc):
    """Pin loads that the SDC sets on outputs, in pF."""
    loads = {}
    every = None
    with open(sdc) as handle:
        for line in handle:
            found = re.match(r"\s*set_load\s+(?:-pin_load\s+)?([-0-9.eE]+)\s+\[(get_ports|all_outputs)\s*(?:\{([^}]*)\}|([^\]]*))\]", line)
            if not found:
                continue
            if found.group(2) == "all_outputs":
                every = float(found.group(1))
            else:
                for name in (found.group(3) or found.group(4)).split():
                    loads[name] = float(found.group(1))
    return loads, every


def delay_derates(sdc):
    """The SDC's early and late derates on cell delays; 1 where none is set."""
    derates = {"early": 1.0, "late": 1.0}
    with open(sdc) as handle:
        for line in handle:
            if not re.match(r"\s*set_timing_derate\b", line) or re.search(r"-(net_delay|cell_check)\b", line):
                continue
            found = re.search(r"-(early|late)\b.*?\s([0-9.]+)\s*$", line.strip() + " ")
            if found:
                derates[found.group(1)] = float(found.group(2))
    return derates


def port_clocks(sdc):
    """{port: clock ports} of the clocks that the SDC's input and output delays name."""
    ports = r"\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\]"
    clock_port = {}
    delays = {}
    with open(sdc) as handle:
        for line in handle:
            found = re.match(r"\s*create_clock\b.*-name\s+(\S+).*" + ports, line)
            if found:
                clock_port[found.group(1)] = (found.group(2) or found.group(3)).strip()
                continue
            found = re.match(r"\s*set_(?:input|output)_delay\b.*-clock\s+(?:\[get_clocks\s+\{?([^}\]\s]+)\}?\]|(\S+))"
                             r".*" + ports + r"\s*$", line)
            if found:
                clock = found.group(1) or found.group(2)
                for name in (found.group(3) or found.group(4)).split():
                    delays.setdefault(name, set()).add(clock)
    return {name: {clock_port.get(clock, clock) for clock in clocks} for name, clocks in delays.items()}


def choose_ports(pins, interfaces, clocks):
    """A few ports of each interface: worst setup and hold inputs, latest and earliest outputs.

    Only arcs from a clock that the port's own input or output delay names count: an
    output that a register of another clock drives (the last flip-flop of a scan chain
    on the ring clock) has no path to compare in the layout's timing of that mode.
    """
    chosen = []
    for label, pattern in interfaces:
        members = {name: pin for name, pin in pins.items() if re.search(pattern, name) and not pin["clock"]}
        picks = []
        for check, pick in (("setup", max), ("hold", max), ("late", max), ("early", min)):
            candidates = [(value, name) for name, pin in members.items()
                          for (kind, edge, related), value in pin["arcs"].items()
                          if kind == check and related in clocks.get(name, ())]
            if candidates:
                value, name = pick(candidates)
                if name not in picks:
                    picks.append(name)
        if not picks:
            raise CannotRun(f"the model has no arc on the {label} interface ({pattern})")
        chosen += [(label, name, "input" if members[name]["direction"] == "input" else "output") for name in picks]
    return chosen


# Timing the routed layout

def run_sta(args, corner, ports, sdc):
    sta = shutil.which("sta")
    if sta is None:
        raise CannotRun("sta is not on PATH")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_paths.tcl")
    libs = args.libs.get(corner, "").split()
    if not libs:
        raise CannotRun(f"no --libs for corner {corner}")
    spef = args.spef.get(corner, "")
    for path in libs + [args.netlist, script] + ([spef] if spef else []):
        if not os.path.isfile(path):
            raise CannotRun(f"{path} not found")
    environment = dict(os.environ)
    environment.update({
        "LP_LIBS": " ".join(libs), "LP_NETLIST": args.netlist, "LP_TOP": args.top, "LP_SPEF": spef,
        "LP_SDC": sdc, "LP_PORTS": " ".join(f"{direction}:{name}" for label, name, direction in ports),
    })
    print(f"running sta: corner {corner}, {len(ports)} ports", flush=True)
    try:
        result = subprocess.run([sta, "-no_splash", "-no_init", "-exit", script], env=environment,
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"sta timed out after {args.timeout} s (corner {corner})")
    lines = result.stdout.splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("ANNOTATION ")), None)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"^(Error|ERROR)", line)]
    if result.returncode != 0 or errors or start is None or lines[-1] != "END":
        tail = "\n".join((errors or (result.stdout + result.stderr).splitlines())[-5:])
        raise CannotRun(f"sta failed (corner {corner}, exit {result.returncode}):\n{tail}")
    lines = lines[start:]
    outputs = " ".join(name for label, name, direction in ports if direction == "output")
    return [f"CORNER {corner}", f"OUTPUTS {outputs}"] + lines


def path_value(port, side, check, clocks):
    """The arc that one timed path gives, in ns, with its clock and a short account."""
    source = check["source_path"]
    arrival = check["data_arrival_time"] * 1e9
    if check["type"] != "check":
        clock = check["source_clock"]
        if clock not in clocks or check.get("source_clock_edge") != "rise":
            raise CannotRun(f"the path to {port} starts at no rising edge of a known clock")
        return clock, arrival - clocks[clock], f"from {source[0]['pin']}"
    start = next((point for point in source if point["pin"] == port), None)
    if start is None:
        raise CannotRun(f"a path from {port} does not start at the port")
    data = arrival - start["arrival"] * 1e9
    clock_path = check["target_clock_path"]
    latency = (clock_path[-1]["arrival"] - clock_path[0]["arrival"]) * 1e9
    margin = check["margin"] * 1e9
    value = data - latency + margin if side == "max" else latency - data + margin
    return check["target_clock"], value, f"data {data:.3f}, clock {latency:.3f} ns, to {check['endpoint']}"


def read_paths(lines):
    """{corner: {'paths': {(port, check, edge): (clock, ns, account)}, 'missing': [...], 'ended': bool}}"""
    corners = {}
    current = None
    block = None
    for number, line in enumerate(lines, 1):
        if block is not None:
            if line != "DONE":
                block["text"].append(line)
                continue
            port, side, edge = block["key"]
            text = "\n".join(block["text"]).strip()
            checks = json.loads(text)["checks"] if text else []
            values = [path_value(port, side, check, current["clocks"]) for check in checks
                      if check["type"] == "check" or block["output"]]
            if not values:
                current["missing"].append(f"{port} {side} {edge}")
            else:
                name = ("setup" if side == "max" else "hold") if not block["output"] else \
                    ("late" if side == "max" else "early")
                current["paths"][(port, name, edge)] = max(values, key=lambda item: item[1]) \
                    if not block["output"] else values[0]
            block = None
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "CORNER":
            current = corners.setdefault(words[1], {"paths": {}, "missing": [], "ended": False, "outputs": set(),
                                                    "clocks": {}, "latency": []})
        elif current is None:
            raise CannotRun(f"line {number} comes before any CORNER: {line}")
        elif words[0] == "ANNOTATION":
            bare = int(words[1].split("=")[1])
            if bare:
                raise CannotRun(f"the SPEF leaves {bare} loaded drivers bare")
        elif words[0] == "CLOCK" and len(words) == 3:
            current["clocks"][words[1]] = float(words[2])
        elif words[0] == "OUTPUTS":
            current["outputs"].update(words[1:])
        elif words[0] == "BEGIN" and len(words) == 4:
            block = {"key": tuple(words[1:]), "text": [], "output": words[1] in current["outputs"]}
        elif words[0] == "LATENCY" and len(words) == 7:
            current["latency"].append((words[1], words[2], int(words[3])) + tuple(float(word) for word in words[4:]))
        elif words[0] == "NOPORT":
            current["missing"].append(" ".join(words[1:]))
        elif words[0] == "END":
            current["ended"] = True
        else:
            raise CannotRun(f"line {number}: cannot read '{line}'")
    if block is not None:
        raise CannotRun("the timed paths end inside a report")
    return corners


def strip_drivers(sdc, folder):
    """A copy of the SDC without set_driving_cell, as the model was written from."""
    if not os.path.isfile(sdc):
        raise CannotRun(f"{sdc} not found")
    copy = os.path.join(folder, os.path.basename(sdc))
    with open(sdc) as source, open(copy, "w") as target:
        for line in source:
            if not re.match(r"\s*set_driving_cell\b", line):
                target.write(line)
    return copy


# Judging

def judge(models, corners, chosen, bound_ps, clock_ports, derates):
    failed = False
    rows = 0
    worst = 0.0
    for corner, (pins, loads) in models.items():
        timed = corners.get(corner)
        if timed is None or not timed["ended"]:
            raise CannotRun(f"no paths timed at corner {corner}")
        if timed["missing"]:
            raise CannotRun(f"corner {corner}: no path or port for {', '.join(timed['missing'][:4])}")
        for clock, which, count, least, mean, most in timed["latency"]:
            print(f"note  {corner:<4} {clock} at {count} {'registers' if which == 'all' else 'port registers'}: "
                  f"{least:.3f} to {most:.3f} ns, mean {mean:.3f} ns", flush=True)
        print(f"corner {corner}: model less layout, in ps (bound {bound_ps:g})")
        for label, port, direction in chosen[corner]:
            checks = ("setup", "hold") if direction == "input" else ("late", "early")
            for check in checks:
                for edge in ("rise", "fall"):
                    path = timed["paths"].get((port, check, edge))
                    if path is None:
                        raise CannotRun(f"corner {corner}: {port} {check} {edge} was not timed")
                    clock, measured, account = path
                    related = clock_ports.get(clock, clock)
                    arc = pins[port]["arcs"].get((check, edge, related))
                    if arc is None:
                        raise CannotRun(f"corner {corner}: the model has no {check} arc {related} -> {port} ({edge})")
                    if check in ("late", "early"):
                        arc *= derates[check]
                    difference = (arc - measured) * 1000
                    rows += 1
                    worst = max(worst, abs(difference))
                    verdict = "ok  "
                    if abs(difference) > bound_ps:
                        verdict = "FAIL"
                        failed = True
                    elif abs(difference) > 20:
                        verdict = "over"
                    detail = f"load {loads.get(port, 0.0) * 1000:.0f} fF, {account}" if direction == "output" else account
                    print(f"{verdict}  {corner:<4} {label:<10} {port:<22} {check:<5} {edge:<4} model {arc:8.3f} "
                          f"layout {measured:8.3f} ns  {difference:+7.1f} ps  ({detail})", flush=True)
    return failed, rows, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB", help="timing model of a corner")
    parser.add_argument("--netlist", help="routed netlist")
    parser.add_argument("--sdc", required=True, help="the revision's functional constraints")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE", help="extracted parasitics")
    parser.add_argument("--libs", action="append", default=[], metavar="CORNER=FILES",
                        help="cell and SRAM Liberty of a corner, separated by spaces")
    parser.add_argument("--top", default="l1d", help="the block's cell name")
    parser.add_argument("--interface", action="append", default=[], metavar="NAME=PATTERN",
                        help="an interface and its port pattern, in place of the block's own")
    parser.add_argument("--bound-ps", type=float, default=BOUND_PS, help="largest difference that passes")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each sta run")
    parser.add_argument("--save", help="write the timed paths to this file")
    parser.add_argument("--report", help="judge paths saved before, without sta")
    args = parser.parse_args()

    try:
        models = {}
        chosen = {}
        interfaces = [tuple(item.split("=", 1)) for item in args.interface] or INTERFACES
        model_files = dict(item.split("=", 1) for item in args.model)
        args.spef = dict(item.split("=", 1) for item in args.spef)
        args.libs = dict(item.split("=", 1) for item in args.libs)
        if not model_files:
            raise CannotRun("give at least one --model")
        if not os.path.isfile(args.sdc):
            raise CannotRun(f"{args.sdc} not found")
        loads, every = output_loads(args.sdc)
        clocks = port_clocks(args.sdc)
        clock_ports = {}
        for corner, path in model_files.items():
            print(f"reading {path}", flush=True)
            templates, cell = read_model(path, args.top)
            pins = model_arcs(templates, cell, {})
            corner_loads = {name: loads.get(name, every or 0.0) for name, pin in pins.items()
                            if pin["direction"] == "output"}
            pins = model_arcs(templates, cell, corner_loads)
            models[corner] = (pins, corner_loads)
            chosen[corner] = choose_ports(pins, interfaces, clocks)
            clock_ports.update({name: name for name, pin in pins.items() if pin["clock"]})

        if args.report:
            if not os.path.isfile(args.report):
                raise CannotRun(f"{args.report} not found")
            print(f"reading {args.report}", flush=True)
            with open(args.report) as handle:
                lines = handle.read().splitlines()
        else:
            if not args.netlist:
                raise CannotRun("give --netlist or --report")
            lines = []
            with tempfile.TemporaryDirectory() as folder:
                sdc = strip_drivers(args.sdc, folder)
                for corner in models:
                    lines += run_sta(args, corner, chosen[corner], sdc)
            if args.save:
                with open(args.save, "w") as handle:
                    handle.write("\n".join(lines) + "\n")
        corners = read_paths(lines)
        derates = delay_derates(args.sdc)
        print(f"clock to output derated by {derates['late']:g} late and {derates['early']:g} early, "
              f"as the top level times the model", flush=True)
        failed, rows, worst = judge(models, corners, chosen, args.bound_ps, clock_ports, derates)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"LIBERTY CHECK CANNOT RUN: {error}")
        return 2

    summary = f"{rows} arcs at {len(models)} corners, largest difference {worst:.1f} ps, bound {args.bound_ps:g} ps"
    if failed:
        print(f"LIBERTY CHECK FAIL: {summary}")
        return 1
    print(f"LIBERTY CHECK PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
