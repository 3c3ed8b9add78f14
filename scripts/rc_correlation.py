#!/usr/bin/env python3
"""Wire parasitic correlation against sign-off

Times one layout with each set of wire parasitics that the flow makes
(placement and global-route estimates, its own extraction, the ECO's
extraction) and with sign-off's SPEF, at the slow corner, and compares
them net by net: wire capacitance, wire resistance, and the wire delay
and slew at each sink. Nets are grouped by their main routing layer and
by routed length. Setup slack at every endpoint is compared too.

    scripts/rc_correlation.py --layout build/l1d/6_final.odb \\
        --def build/l1d/6_final.def --sdc build/l1d/6_final.sdc \\
        --signoff build/signoff/l1d/parasitics --out build/l1d/rc_correlation

The router runs scripts/rc_correlation.tcl; --tool names its command
line (default: $PNR, else openroad, which reads a DEF given as --layout
but cannot estimate from global routes then). --fit also fits the
layers' resistance and capacitance to sign-off's extraction and writes
them as an RC script (--write-calibration FILE); --calibration FILE
times the estimates with such a script sourced after the platform's.
--report reads the timing written before by a run into --out.

Exit status: 0 when the comparison is written, 2 when it cannot run (a
missing file, a failed tool run, or no net in common).
"""

import argparse
import csv
import heapq
import math
import os
import re
import shlex
import subprocess
import sys
import time

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
LENGTH_BUCKETS = [(0, 20, "<20"), (20, 100, "20-100"), (100, 300, "100-300"), (300, math.inf, ">300")]
FLOW_SETS = ["placement", "global_routing", "extraction", "eco"]
REFERENCE = "signoff"
CORNER_SPEFS = {"slow": "slow_1p08V_125C.spef", "fast": "fast_1p32V_m40C.spef", "typ": "typ_1p20V_25C.spef"}


class CannotRun(Exception):
    pass


def progress(text):
    print(f"rc: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Files

def require(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    return path


def spef_cap_unit(path):
    with open(require(path)) as spef:
        for line in spef:
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                scale = {"PF": 1.0, "FF": 1e-3}[match.group(2).upper()]
                return float(match.group(1)) * scale
            if line.startswith("*D_NET"):
                break
    raise CannotRun(f"no capacitance unit in {path}")


def read_spef(path):
    """Each net's total capacitance (pF, couplings included), the sum of its resistors (ohm),
    and the resistance from its driver to each load pin (ohm)."""
    cap_unit = spef_cap_unit(path)
    names = {}
    nets = {}
    net = None
    section = None
    driver = None
    loads = []
    resistors = []

    def pin_name(node):
        instance, _, pin = node.partition(":")
        instance = plain(names.get(instance, instance))
        return f"{instance}/{pin}" if pin else instance

    def finish():
        if net is not None:
            nets[net][2] = path_resistance(driver, loads, resistors)

    with open(path) as spef:
        for line in spef:
            if section == "res" and not line.startswith("*"):
                fields = line.split()
                if len(fields) >= 4:
                    value = float(fields[3])
                    nets[net][1] += value
                    resistors.append((fields[1], fields[2], value))
                continue
            if section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                fields = line.split()
                output = (fields[0] == "*I" and fields[2] == "O") or (fields[0] == "*P" and fields[2] == "I")
                if output:
                    driver = fields[1]
                else:
                    loads.append(fields[1])
                continue
            if section == "names":
                fields = line.split(None, 1)
                if len(fields) == 2 and re.match(r"\*\d+$", fields[0]):
                    names[fields[0]] = fields[1].strip()
                    continue
                if fields:
                    section = None
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                finish()
                _, key, total = line.split()[:3]
                net = plain(names.get(key, key))
                nets[net] = [float(total) * cap_unit, 0.0, {}]
                driver = None
                loads = []
                resistors = []
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
        finish()
    for net, entry in nets.items():
        entry[2] = {pin_name(node): value for node, value in entry[2].items()}
    return nets


def path_resistance(driver, loads, resistors):
    """Resistance from the driver's node to each load's node, by the least resistive way."""
    if driver is None or not loads:
        return {}
    graph = {}
    for first, second, value in resistors:
        graph.setdefault(first, []).append((second, value))
        graph.setdefault(second, []).append((first, value))
    distance = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, math.inf):
            continue
        for neighbour, value in graph.get(node, ()):
            there = here + value
            if there < distance.get(neighbour, math.inf):
                distance[neighbour] = there
                heapq.heappush(queue, (there, neighbour))
    return {load: distance[load] for load in loads if load in distance}


def read_def_routes(path):
    """Each net's routed length per layer (um) and its via count per cut layer, and its use."""
    nets = {}
    with open(require(path)) as deffile:
        text = deffile.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise CannotRun(f"no NETS section in {path}")
    for statement in text[start.end():end.start()].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        tokens = statement.split()
        name = plain(tokens[1])
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        use = "SIGNAL"
        layer = None
        points = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                points = []
                index += 2
                continue
            if token == "USE":
                use = tokens[index + 1]
                index += 2
                continue
            if token == "RECT":
                index += 7
                continue
            if token == "(":
                close = tokens.index(")", index)
                fields = tokens[index + 1:close]
                if layer is None:
                    index = close + 1
                    continue
                x = points[-1][0] if points and fields[0] == "*" else None
                y = points[-1][1] if points and fields[1] == "*" else None
                x = float(fields[0]) if x is None else x
                y = float(fields[1]) if y is None else y
                if points and layer in lengths:
                    lengths[layer] += (abs(x - points[-1][0]) + abs(y - points[-1][1])) / units
                points.append((x, y))
                index = close + 1
                continue
            match = re.match(r"[Vv]ia(\d)", token)
            if match and layer is not None and f"Via{match.group(1)}" in vias:
                vias[f"Via{match.group(1)}"] += 1
            index += 1
        nets[name] = {"lengths": lengths, "vias": vias, "use": use}
    return nets


def read_pins(path):
    """Per net: the driver's and each load's late arrivals and slews, rise and fall."""
    nets = {}
    with open(require(path)) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            values = [float(row[key]) if row[key] != "NA" else None
                      for key in ("arrival_rise", "arrival_fall", "slew_rise", "slew_fall")]
            entry = nets.setdefault(plain(row["net"]), {"driver": None, "loads": {}})
            if row["role"] == "driver":
                entry["driver"] = (plain(row["pin"]), values)
            else:
                entry["loads"][plain(row["pin"])] = values
    return nets


def read_endpoints(path):
    with open(require(path)) as table:
        return {plain(row["pin"]): float(row["slack"]) for row in csv.DictReader(table, delimiter="\t")
                if row["slack"] != "NA"}


def finite(value):
    return value is not None and math.isfinite(value) and abs(value) < 1e3


def sink_timing(entry):
    """Each load's wire delay (worse of rise and fall, ns) and slew (worse edge, ns)."""
    if entry["driver"] is None:
        return {}
    _, driver = entry["driver"]
    sinks = {}
    for pin, load in entry["loads"].items():
        delays = [load[edge] - driver[edge] for edge in (0, 1)
                  if finite(load[edge]) and finite(driver[edge])]
        slews = [value for value in load[2:] if finite(value)]
        if delays and slews:
            sinks[pin] = (max(delays), max(slews))
    return sinks


# Statistics

def percentile(values, share):
    if not values:
        return float("nan")
    ordered = sorted(values)
    position = (len(ordered) - 1) * share
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def ratio(numerator, denominator):
    return numerator / denominator if denominator else float("nan")


def main_layer(route):
    layers = {layer: length for layer, length in route["lengths"].items() if layer != "Metal1"}
    if not any(layers.values()):
        return "Metal1"
    return max(layers, key=layers.get)


def length_bucket(length):
    for low, high, label in LENGTH_BUCKETS:
        if low <= length < high:
            return label
    return LENGTH_BUCKETS[-1][2]


def group_rows(records, flow_set, key):
    """Ratios of a flow set to sign-off for each group: sums, per-net spread, sink errors."""
    groups = {}
    for record in records:
        if flow_set in record["cap"] and REFERENCE in record["cap"]:
            groups.setdefault(key(record), []).append(record)
    rows = []
    for group in sorted(groups, key=group_order):
        members = groups[group]
        cap = [ratio(m["cap"][flow_set], m["cap"][REFERENCE]) for m in members if m["cap"][REFERENCE] > 0]
        res = [ratio(m["path"][flow_set], m["path"][REFERENCE]) for m in members if m["path"][REFERENCE] > 0]
        delay_flow = delay_ref = 0.0
        delay_errors = []
        slew_errors = []
        for member in members:
            flow_sinks = member["sinks"].get(flow_set, {})
            for pin, (delay, slew) in member["sinks"].get(REFERENCE, {}).items():
                if pin in flow_sinks:
                    delay_flow += flow_sinks[pin][0]
                    delay_ref += delay
                    delay_errors.append((flow_sinks[pin][0] - delay) * 1000)
                    slew_errors.append((flow_sinks[pin][1] - slew) * 1000)
        rows.append({
            "group": group, "nets": len(members),
            "cap_sum": ratio(sum(m["cap"][flow_set] for m in members), sum(m["cap"][REFERENCE] for m in members)),
            "cap_p10": percentile(cap, 0.1), "cap_p50": percentile(cap, 0.5), "cap_p90": percentile(cap, 0.9),
            "res_sum": ratio(sum(m["path"][flow_set] for m in members), sum(m["path"][REFERENCE] for m in members)),
            "res_p10": percentile(res, 0.1), "res_p50": percentile(res, 0.5), "res_p90": percentile(res, 0.9),
            "delay_sum": ratio(delay_flow, delay_ref), "sinks": len(delay_errors),
            "delay_p01": percentile(delay_errors, 0.01), "delay_p50": percentile(delay_errors, 0.5),
            "delay_p99": percentile(delay_errors, 0.99),
            "slew_p01": percentile(slew_errors, 0.01), "slew_p50": percentile(slew_errors, 0.5),
            "slew_p99": percentile(slew_errors, 0.99),
            "delay_abs_p90": percentile([abs(e) for e in delay_errors], 0.9),
            "delay_abs_p99": percentile([abs(e) for e in delay_errors], 0.99),
            "slew_abs_p90": percentile([abs(e) for e in slew_errors], 0.9),
            "slew_abs_p99": percentile([abs(e) for e in slew_errors], 0.99),
        })
    return rows


def group_order(group):
    labels = [label for _, _, label in LENGTH_BUCKETS]
    if group in labels:
        return (1, labels.index(group), "")
    return (0, 0, group)


def print_rows(title, rows):
    print(f"\n{title}")
    print(f"{'group':>8} {'nets':>6} | {'C sum':>5} {'p10':>5} {'p50':>5} {'p90':>5} | {'R sum':>5} {'p10':>5} "
          f"{'p50':>5} {'p90':>5} | {'D sum':>5} {'sinks':>6} {'dD p1':>7} {'p50':>6} {'p99':>6} ps | "
          f"{'dS p1':>7} {'p50':>6} {'p99':>6} ps")
    for row in rows:
        print(f"{row['group']:>8} {row['nets']:>6} | {row['cap_sum']:5.2f} {row['cap_p10']:5.2f} {row['cap_p50']:5.2f} "
              f"{row['cap_p90']:5.2f} | {row['res_sum']:5.2f} {row['res_p10']:5.2f} {row['res_p50']:5.2f} "
              f"{row['res_p90']:5.2f} | {row['delay_sum']:5.2f} {row['sinks']:>6} {row['delay_p01']:7.1f} "
              f"{row['delay_p50']:6.1f} {row['delay_p99']:6.1f}    | {row['slew_p01']:7.1f} {row['slew_p50']:6.1f} "
              f"{row['slew_p99']:6.1f}")


def slack_rows(slacks, flow_sets):
    """Endpoint setup slack of each flow set less sign-off's, over all endpoints and the critical ones."""
    reference = slacks[REFERENCE]
    rows = []
    for flow_set in flow_sets:
        for label, limit in (("all", math.inf), ("<2 ns", 2.0), ("<1 ns", 1.0)):
            errors = [slacks[flow_set][pin] - slack for pin, slack in reference.items()
                      if pin in slacks[flow_set] and slack < limit and abs(slack) < 1e3]
            rows.append((flow_set, label, len(errors), percentile(errors, 0.01), percentile(errors, 0.5),
                         percentile(errors, 0.99), max(errors) if errors else float("nan")))
    return rows


# Fit

def least_squares(columns, target):
    """Solve target = sum(coefficient * column) by the normal equations, without NumPy."""
    size = len(columns)
    matrix = [[sum(a * b for a, b in zip(columns[i], columns[j])) for j in range(size)] for i in range(size)]
    vector = [sum(a * b for a, b in zip(columns[i], target)) for i in range(size)]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda row: abs(matrix[row][pivot]))
        matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
        vector[pivot], vector[best] = vector[best], vector[pivot]
        if abs(matrix[pivot][pivot]) < 1e-30:
            raise CannotRun("the fit is singular: a layer carries no wire")
        for row in range(pivot + 1, size):
            factor = matrix[row][pivot] / matrix[pivot][pivot]
            for column in range(pivot, size):
                matrix[row][column] -= factor * matrix[pivot][column]
            vector[row] -= factor * vector[pivot]
    solution = [0.0] * size
    for row in reversed(range(size)):
        solution[row] = (vector[row] - sum(matrix[row][column] * solution[column]
                                           for column in range(row + 1, size))) / matrix[row][row]
    return solution


def fit_layers(records, cap_scale):
    """Per-layer resistance (ohm/um) and capacitance (fF/um at a capacitance scale of 1) of sign-off's
    extraction, by least squares over routed nets, with each cut layer's via resistance as a term."""
    routed = [r for r in records if REFERENCE in r["cap"] and sum(r["route"]["lengths"].values()) > 0]
    fit_layers_used = [layer for layer in LAYERS if sum(r["route"]["lengths"][layer] for r in routed) > 1000]
    lengths = [[r["route"]["lengths"][layer] for r in routed] for layer in fit_layers_used]
    vias = [[r["route"]["vias"][cut] for r in routed] for cut in CUTS]
    caps = [r["cap"][REFERENCE] * 1000 / cap_scale for r in routed]
    resistances = [r["res"][REFERENCE] for r in routed]
    # Fit capacitance to the layers alone, which then carry the vias' share, since
    # estimates give vias no capacitance.
    cap_fit = least_squares(lengths, caps) + [0.0] * len(CUTS)
    res_fit = least_squares(lengths + vias, resistances)
    fit = {"layers": {}, "vias": {}}
    for index, layer in enumerate(fit_layers_used):
        fit["layers"][layer] = (res_fit[index], cap_fit[index])
    for index, cut in enumerate(CUTS):
        fit["vias"][cut] = (res_fit[len(fit_layers_used) + index], cap_fit[len(fit_layers_used) + index])
    return fit


def fit_wire(records, flow_set, old_values, clock):
    """One signal or clock value for placement estimates: the value in force scaled by sign-off's
    total over the estimate's, over nets of 100 um and more, whose wire delay and slew count.
    Short nets are left out: their resistance is mostly vias, which a value per length can't follow."""
    chosen = [r for r in records if flow_set in r["cap"] and REFERENCE in r["cap"] and r["length"] >= 100
              and (r["route"]["use"] == "CLOCK") == clock]
    if not chosen:
        return None
    old_res, old_cap = old_values
    cap_ratio = ratio(sum(r["cap"][REFERENCE] for r in chosen), sum(r["cap"][flow_set] for r in chosen))
    res_ratio = ratio(sum(r["path"][REFERENCE] for r in chosen), sum(r["path"][flow_set] for r in chosen))
    return old_res * res_ratio, old_cap * cap_ratio, len(chosen)


def read_rc_script(path):
    """The set_layer_rc and set_wire_rc values of an RC script for the slow corner, as written:
    {("layer", NAME) or ("wire", KIND): (resistance, capacitance)}."""
    values = {}
    with open(require(path)) as script:
        for line in script:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            for index, word in enumerate(words[1:], 1):
                if word.startswith("-"):
                    following = words[index + 1] if index + 1 < len(words) else ""
                    options[word[1:]] = following if not following.startswith("-") else ""
            if options.get("corner", "slow") != "slow":
                continue
            resistance = float(options.get("resistance") or 0)
            capacitance = float(options.get("capacitance") or 0)
            if words[0] == "set_layer_rc" and "layer" in options:
                values[("layer", options["layer"])] = (resistance, capacitance)
            elif words[0] == "set_wire_rc":
                for kind in ("signal", "clock"):
                    if kind in options:
                        values[("wire", kind)] = (resistance, capacitance)
    return values


def write_calibration(path, fit, wires, scale, platform):
    lines = ["# Wire RC fitted to sign-off's extraction at the slow corner", ""]
    lines.append("# Set the routing layers")
    lines.append("# One set serves every corner. Values that differ by corner were seen to double the")
    lines.append("# global-route estimate of short nets at the slow corner.")
    layers = dict(fit["layers"])
    if "Metal1" not in layers and ("layer", "Metal1") in platform:
        ohms, farads = platform[("layer", "Metal1")]
        layers = {"Metal1": (ohms * 1000, farads * 1000 / scale), **layers}
    for layer, (ohms, femtofarads) in layers.items():
        lines.append(f"set_layer_rc -layer {layer} -resistance {ohms / 1000:.4e} "
                     f"-capacitance {femtofarads * scale / 1000:.4e}")
    lines += ["", "# Set the vias as sign-off takes them"]
    for cut, (ohms, _) in fit["vias"].items():
        lines.append(f"set_layer_rc -via {cut} -resistance {ohms / 1000:.4e}")
    lines += ["", "# Set the placement estimate's wires"]
    lines.append("# Clock wires take the signal values: the router prices clock trunks by the layers,")
    lines.append("# and the clock value moved no estimate.")
    if wires.get("signal"):
        ohms, farads, _ = wires["signal"]
        for kind in ("signal", "clock"):
            lines.append(f"set_wire_rc -{kind} -resistance {ohms:.4e} -capacitance {farads:.4e}")
    with open(path, "w") as script:
        script.write("\n".join(lines) + "\n")


# Runs

def run_tool(args, sets):
    tool = shlex.split(args.tool)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rc_correlation.tcl")
    environment = dict(os.environ)
    environment.update({
        "RC_LAYOUT": os.path.abspath(require(args.layout)), "RC_SDC": os.path.abspath(require(args.sdc)),
        "RC_SLOW_LIBS": " ".join(args.slow_libs), "RC_FAST_LIBS": " ".join(args.fast_libs),
        "RC_LEFS": " ".join(args.lefs), "RC_SCRIPT": require(args.rc_script),
        "RC_CALIBRATION": " ".join(os.path.abspath(require(path)) for path in args.calibration),
        "RC_LAYERS": args.layers, "RC_OUT": os.path.abspath(args.out), "RC_RULES": require(args.rules),
        "RC_TECH_LEF": require(args.lefs[0]), "RC_CAP_SCALE": str(args.cap_scale["slow"]),
        "RC_SETS": " ".join(sets),
    })
    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(args.out, "rc_correlation.log")
    progress(f"timing {args.layout} with {len(sets)} sets of parasitics, log in {log_path}")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(tool + [script], env=environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CannotRun(f"cannot start {args.tool}: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith("rc: "):
                print(line.rstrip(), flush=True)
        process.wait()
    if process.returncode != 0:
        raise CannotRun(f"{args.tool} exited with {process.returncode}, see {log_path}")
    progress(f"timed in {time.time() - started:.0f} s")


def collect(args, sets):
    names = [entry.split("=")[0] for entry in sets]
    spefs = {}
    pins = {}
    slacks = {}
    for name in names:
        progress(f"reading {name}")
        spefs[name] = read_spef(os.path.join(args.out, f"{name}.spef"))
        pins[name] = read_pins(os.path.join(args.out, f"pins_{name}.tsv"))
        slacks[name] = read_endpoints(os.path.join(args.out, f"endpoints_{name}.tsv"))
    progress(f"reading routes from {args.def_file}")
    routes = read_def_routes(args.def_file)
    records = []
    for net, route in routes.items():
        if net not in spefs[REFERENCE] or net not in pins[REFERENCE]:
            continue
        record = {"net": net, "route": route, "length": sum(route["lengths"].values()),
                            "layer": main_layer(route), "cap": {}, "res": {}, "path": {}, "sinks": {}}
        for name in names:
            if net in spefs[name] and net in pins[name]:
                record["cap"][name], record["res"][name], paths = spefs[name][net]
                record["path"][name] = max(paths.values(), default=0.0)
                record["sinks"][name] = sink_timing(pins[name][net])
        records.append(record)
    if not records:
        raise CannotRun("no net is in the sign-off SPEF, the timing and the DEF alike")
    progress(f"{len(records)} nets in common")
    return names, records, slacks


def write_table(path, flow_set, rows, kind):
    exists = os.path.exists(path)
    with open(path, "a", newline="") as table:
        writer = csv.writer(table)
        if not exists:
            writer.writerow(["set", "grouping"] + list(rows[0].keys()))
        for row in rows:
            writer.writerow([flow_set, kind] + [f"{value:.4g}" if isinstance(value, float) else value
                                                for value in row.values()])


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--layout", required=True, help="database or DEF to time")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for lengths and layers")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's parasitics folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", default=os.environ.get("PNR", "openroad -no_splash -exit"))
    parser.add_argument("--sets", nargs="+", default=FLOW_SETS)
    parser.add_argument("--calibration", nargs="*", default=[], help="RC scripts sourced after the platform's")
    parser.add_argument("--rc-script", default=os.environ.get("RC_SCRIPT", os.path.join(platform, "setRC.tcl")))
    parser.add_argument("--rules", default=os.environ.get("RCX_RULES", os.path.join(platform, "IHP_rcx_patterns.rules")))
    parser.add_argument("--layers", default="Metal2-Metal5")
    parser.add_argument("--fit", action="store_true", help="fit per-layer RC to sign-off's extraction")
    parser.add_argument("--write-calibration", help="RC script to write from the fit")
    parser.add_argument("--report", action="store_true", help="read the timing already in --out")
    args = parser.parse_args()

    try:
        args.slow_libs = os.environ.get("SLOW_LIBS", "").split()
        args.fast_libs = os.environ.get("FAST_LIBS", "").split()
        tech_lef = os.environ.get("TECH_LEF", os.path.join(platform, "lef", "sg13g2_tech.lef"))
        args.lefs = [tech_lef] + os.environ.get("CELL_LEF", "").split() + os.environ.get("SRAM_LEFS", "").split()
        if not args.slow_libs or not args.fast_libs:
            raise CannotRun("SLOW_LIBS and FAST_LIBS must name the Liberty files (the Makefile exports them)")
        args.cap_scale = {corner: spef_cap_unit(os.path.join(args.signoff, name))
                          for corner, name in CORNER_SPEFS.items() if corner != "typ"}
        sets = list(args.sets) + [f"{REFERENCE}={os.path.join(args.signoff, CORNER_SPEFS['slow'])}"]
        if not args.report:
            run_tool(args, sets)
        names, records, slacks = collect(args, sets)

        table_path = os.path.join(args.out, "correlation.csv")
        if os.path.exists(table_path):
            os.remove(table_path)
        for flow_set in [name for name in names if name != REFERENCE]:
            by_layer = group_rows([r for r in records if r["length"] >= 20], flow_set, lambda r: r["layer"])
            by_length = group_rows(records, flow_set, lambda r: length_bucket(r["length"]))
            print_rows(f"{flow_set} against sign-off, nets of 20 um and more by main layer", by_layer)
            print_rows(f"{flow_set} against sign-off, by routed length (um)", by_length)
            long_rows = [row for row in by_length if row["group"] in ("100-300", ">300")]
            print(f"{flow_set}: absolute error at sinks of long nets, ps (p90, p99): " + ", ".join(
                f"{row['group']} um delay {row['delay_abs_p90']:.1f} {row['delay_abs_p99']:.1f} "
                f"slew {row['slew_abs_p90']:.1f} {row['slew_abs_p99']:.1f}" for row in long_rows))
            clocks = group_rows([r for r in records if r["route"]["use"] == "CLOCK"], flow_set,
                                lambda r: length_bucket(r["length"]))
            print_rows(f"{flow_set} against sign-off, clock nets by routed length (um)", clocks)
            write_table(table_path, flow_set, by_layer, "layer")
            write_table(table_path, flow_set, by_length, "length")
            write_table(table_path, flow_set, clocks, "clock")

        print(f"\nsetup slack less sign-off's (ns), slow corner")
        print(f"{'set':>15} {'ends':>6} {'n':>6} {'p1':>7} {'p50':>7} {'p99':>7} {'max':>7}")
        for flow_set, label, count, low, middle, high, top in slack_rows(slacks, [n for n in names if n != REFERENCE]):
            print(f"{flow_set:>15} {label:>6} {count:>6} {low:7.3f} {middle:7.3f} {high:7.3f} {top:7.3f}")

        print("\nsign-off's slew over the flow's at sinks where sign-off reads 0.3 ns or more")
        print(f"{'set':>15} {'length':>8} {'sinks':>6} {'p50':>6} {'p90':>6} {'p99':>6} {'max':>6}")
        for row in slew_ratio_rows(records, [n for n in names if n != REFERENCE]):
            print(f"{row[0]:>15} {row[1]:>8} {row[2]:>6} {row[3]:6.3f} {row[4]:6.3f} {row[5]:6.3f} {row[6]:6.3f}")

        sram_rows = sram_slews(records, [n for n in names if n != REFERENCE])
        if sram_rows:
            print("\nslew at SRAM inputs (ns): flow set against sign-off")
            print(f"{'set':>15} {'pins':>5} {'worst':>7} {'ref':>7} {'d p50':>7} {'d p99':>7} {'d max':>7}")
            for row in sram_rows:
                print(f"{row[0]:>15} {row[1]:>5} {row[2]:7.3f} {row[3]:7.3f} {row[4]:7.3f} {row[5]:7.3f} {row[6]:7.3f}")

        if args.fit:
            fit = fit_layers(records, args.cap_scale["slow"])
            print("\nfit to sign-off's extraction (capacitance at a scale of 1)")
            for layer, (ohms, femtofarads) in fit["layers"].items():
                print(f"  {layer}: {ohms:.4f} ohm/um, {femtofarads:.4f} fF/um")
            for cut, (ohms, femtofarads) in fit["vias"].items():
                print(f"  {cut}: {ohms:.2f} ohm a via")
            platform = read_rc_script(args.rc_script)
            current = dict(platform)
            for path in args.calibration:
                current.update(read_rc_script(path))
            wires = {}
            if ("wire", "signal") in current and "placement" in names:
                wires["signal"] = fit_wire(records, "placement", current[("wire", "signal")], False)
                if wires["signal"]:
                    print(f"  set_wire_rc -signal: {wires['signal'][0]:.4e} kohm/um, {wires['signal'][1]:.4e} pF/um "
                          f"at slow ({wires['signal'][2]} nets)")
            if args.write_calibration:
                write_calibration(args.write_calibration, fit, wires, args.cap_scale["slow"], platform)
                progress(f"wrote {args.write_calibration}")
        progress(f"tables in {table_path}")
    except CannotRun as error:
        print(f"rc: cannot run: {error}", file=sys.stderr)
        return 2
    return 0


def slew_ratio_rows(records, flow_sets, floor=0.3):
    rows = []
    for flow_set in flow_sets:
        for label, low in (("all", 0.0), (">=100", 100.0)):
            ratios = []
            for record in records:
                if record["length"] < low:
                    continue
                flow_sinks = record["sinks"].get(flow_set, {})
                for pin, (_, slew) in record["sinks"].get(REFERENCE, {}).items():
                    if slew >= floor and pin in flow_sinks and flow_sinks[pin][1] > 0:
                        ratios.append(slew / flow_sinks[pin][1])
            if ratios:
                rows.append((flow_set, label, len(ratios), percentile(ratios, 0.5), percentile(ratios, 0.9),
                             percentile(ratios, 0.99), max(ratios)))
    return rows


def sram_slews(records, flow_sets):
    """Slew at SRAM data and address pins: worst of each set, and its excess over sign-off's."""
    rows = []
    pattern = re.compile(r"u_macro/(A_ADDR|A_DIN|A_BM|A_MEN|A_WEN|A_REN)")
    for flow_set in flow_sets:
        pairs = []
        for record in records:
            flow_sinks = record["sinks"].get(flow_set, {})
            for pin, (_, slew) in record["sinks"].get(REFERENCE, {}).items():
                if pattern.search(pin) and pin in flow_sinks:
                    pairs.append((flow_sinks[pin][1], slew))
        if pairs:
            differences = [reference - flow for flow, reference in pairs]
            rows.append((flow_set, len(pairs), max(flow for flow, _ in pairs), max(ref for _, ref in pairs),
                         percentile(differences, 0.5), percentile(differences, 0.99), max(differences)))
    return rows


if __name__ == "__main__":
    sys.exit(main())
