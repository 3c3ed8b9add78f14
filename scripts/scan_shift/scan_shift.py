#!/usr/bin/env python3
"""Scan shift simulation of a netlist"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TESTBENCH = HERE / "scan_shift_tb.sv"
CLOCK_GATE_MODEL = HERE / "sg13g2_slgcp_1.v"
LOCKUP_LATCH = "scan_lockup_latch"
CHAINS = 8
BALANCE = 0.05

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
FILLER = re.compile(r"^\s*sg13g2_(fill|decap)_\w+\s+\S+\s*\(\s*\)\s*;\s*$")


class CannotRun(Exception):
    pass


def log(message):
    print(f"scan-shift: {message}", flush=True)


def describe(kind, source, inverted=False):
    if kind == "open":
        text = "an open pin"
    elif kind == "port":
        text = f"port {source}"
    else:
        text = f"{kind} {source}"
    return text + (" inverted" if inverted else "")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read the netlist

def read_cell_pins(model_files):
    """Find the output pins of every cell model."""
    outputs = {}
    for path in model_files:
        module = None
        for line in Path(path).read_text().splitlines():
            start = re.match(r"\s*module\s+(\w+)", line)
            if start:
                module = start.group(1)
                outputs.setdefault(module, set())
                continue
            if module:
                port = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if port:
                    outputs[module].update(name.strip() for name in port.group(1).split(","))
                if re.match(r"\s*endmodule", line):
                    module = None
    return outputs


class Netlist:
    def __init__(self, path, cell_outputs):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self._read(path, cell_outputs)

    def _read(self, path, cell_outputs):
        tokens = TOKEN.findall(Path(path).read_text())
        statement = []
        for token in tokens:
            if token == ";":
                self._statement(statement, cell_outputs)
                statement = []
            else:
                statement.append(token)

    def _statement(self, words, cell_outputs):
        if not words:
            return
        kind = words[0]
        if kind in ("module", "wire", "endmodule"):
            return
        if kind in ("input", "output"):
            self._ports(kind, words[1:])
            return
        if kind == "assign":
            raise CannotRun(f"assign statements are not read: {' '.join(words[:6])}")
        if len(words) < 3 or words[2] != "(":
            raise CannotRun(f"unparsed statement: {' '.join(words[:6])}")
        cell, instance = words[0], plain(words[1])
        if cell not in cell_outputs:
            raise CannotRun(f"no model for cell {cell} ({instance})")
        pins = {}
        position = 3
        while position < len(words) and words[position] == ".":
            pin = words[position + 1]
            position += 3
            net = None
            if words[position] != ")":
                net = plain(words[position])
                position += 1
            position += 1
            if position < len(words) and words[position] == ",":
                position += 1
            pins[pin] = net
            if net is None or "'" in net:
                continue
            if pin in cell_outputs[cell] or (cell.startswith("RM_") and pin.startswith("A_DOUT")):
                self.driver[net] = (instance, pin)
            else:
                self.loads.setdefault(net, []).append((instance, pin))
        self.cells[instance] = cell
        self.pins[instance] = pins

    def _ports(self, kind, words):
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            bounds = "".join(words[1:close]).split(":")
            width = (int(bounds[0]), int(bounds[1]))
            words = words[close + 1:]
        for name in (word for word in words if word != ","):
            name = plain(name)
            if width:
                high, low = max(width), min(width)
                names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                names = [name]
            (self.inputs if kind == "input" else self.outputs).update(names)
            if kind == "input":
                for bit in names:
                    self.driver[bit] = ("port", bit)

    def trace(self, net, through_gates=False):
        """Follow a net back through buffers and inverter pairs to its source."""
        inverted = False
        seen = 0
        while True:
            seen += 1
            if seen > 200 or net is None:
                return ("open", net, inverted)
            if "'" in net:
                return ("constant", net, inverted)
            if net not in self.driver:
                return ("undriven", net, inverted)
            instance, pin = self.driver[net]
            if instance == "port":
                return ("port", pin, inverted)
            cell = self.cells[instance]
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = self.pins[instance]["A"]
            elif cell.startswith("sg13g2_inv"):
                net = self.pins[instance]["A"]
                inverted = not inverted
            elif through_gates and cell == "sg13g2_slgcp_1":
                net = self.pins[instance]["CLK"]
            else:
                return (cell, instance, inverted)


# Check the chains in the netlist

def read_chain_file(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+)$", line)
        if header:
            current = int(header.group(1))
            if header.group(2, 3) != (f"scan_in[{current}]", f"scan_out[{current}]"):
                raise CannotRun(f"{path}:{number}: chain {current} is not between scan_in[{current}] and scan_out[{current}]")
            chains[current] = {"in": header.group(2), "out": header.group(3),
                               "length": int(header.group(4)), "elements": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["elements"].append(line.strip().replace("\\", ""))
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_flop_or_latch(cell):
    return re.match(r"sg13g2_(s?df|dl[hl])", cell) is not None


def check_netlist(netlist, chains):
    faults = []

    def fault(text):
        faults.append(text)
        log(f"netlist: {text}")

    # Find every flip-flop and its clock
    flops = [name for name, cell in netlist.cells.items() if is_flop_or_latch(cell) and name != LOCKUP_LATCH]
    for name in flops:
        if not is_scan_flop(netlist.cells[name]):
            fault(f"{name} is a {netlist.cells[name]}, not a scan flip-flop")
    clock_of = {}
    for name in flops + [LOCKUP_LATCH]:
        pin = "GATE_N" if name == LOCKUP_LATCH else "CLK"
        if name not in netlist.pins:
            continue
        kind, source, inverted = netlist.trace(netlist.pins[name].get(pin), through_gates=True)
        clock_of[name] = source if kind == "port" and not inverted else describe(kind, source, inverted)

    # Trace every scan enable to scan_en
    for name in flops:
        if not is_scan_flop(netlist.cells[name]):
            continue
        kind, source, inverted = netlist.trace(netlist.pins[name].get("SCE"))
        if kind != "port" or source != "scan_en" or inverted:
            fault(f"{name} SCE comes from {describe(kind, source, inverted)}, not scan_en")

    # Follow each chain from scan_out back to scan_in
    listed = {}
    for number, chain in sorted(chains.items()):
        elements = chain["elements"]
        stitched = [element for element in elements if element != LOCKUP_LATCH]
        if len(stitched) != chain["length"]:
            fault(f"chain {number} lists {len(stitched)} flip-flops under a length of {chain['length']}")
        for element in elements:
            if element not in netlist.cells:
                fault(f"chain {number}: {element} is not in the netlist")
                continue
            if element in listed:
                fault(f"{element} is in chains {listed[element]} and {number}")
            listed[element] = number
        previous_of = {}
        for index, element in enumerate(elements):
            previous_of[element] = elements[index - 1] if index else ("port", chain["in"])
        kind, source, inverted = "missing port", chain["out"], False
        if chain["out"] in netlist.outputs:
            kind, source, inverted = netlist.trace(chain["out"])
        expected_last = elements[-1] if elements else None
        if source != expected_last or inverted:
            fault(f"chain {number}: {chain['out']} comes from {describe(kind, source, inverted)}, not {expected_last}")
        for element in elements:
            if element not in netlist.pins:
                continue
            pin = "D" if element == LOCKUP_LATCH else "SCD"
            kind, source, inverted = netlist.trace(netlist.pins[element].get(pin))
            previous = previous_of[element]
            if isinstance(previous, tuple):
                good = kind == "port" and source == previous[1]
                want = previous[1]
            else:
                good = source == previous
                want = previous
            if not good or inverted:
                fault(f"chain {number}: {element} {pin} comes from {describe(kind, source, inverted)}, not {want}")

        # End the last chain with the ring_clk flip-flops behind the lockup latch
        domains = []
        for element in elements:
            domain = "latch" if element == LOCKUP_LATCH else clock_of.get(element, "unknown")
            if not domains or domains[-1] != domain:
                domains.append(domain)
        allowed = ["clk", "latch", "ring_clk"] if number == CHAINS - 1 else ["clk"]
        if domains != allowed:
            fault(f"chain {number} runs through clocks {' -> '.join(domains)}")
        if LOCKUP_LATCH in elements and clock_of.get(LOCKUP_LATCH) != "clk":
            fault(f"{LOCKUP_LATCH} GATE_N comes from {clock_of.get(LOCKUP_LATCH)}, not clk")

    for name in flops:
        if name not in listed:
            fault(f"{name} is in no chain")

    lengths = [chain["length"] for chain in chains.values()]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    if spread > BALANCE:
        fault(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.1%}, more than {BALANCE:.0%}")
    return faults, len(flops)


# Write the simulation's inputs

def write_inputs(netlist_path, netlist, chains, cells, sram_models, work):
    work.mkdir(parents=True, exist_ok=True)

    # Copy the netlist without fillers, which have no pins
    stripped = work / "netlist.v"
    with open(netlist_path) as source, open(stripped, "w") as target:
        for line in source:
            if not FILLER.match(line):
                target.write(line)

    # Give the lengths as a function, which every simulator takes
    cases = "".join(f"      {number}: return {chains[number]['length']};\n" for number in range(CHAINS))
    (work / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {CHAINS};\n\n"
        "function automatic int chain_length(int chain);\n"
        "    case (chain)\n"
        f"{cases}"
        "      default: return 0;\n"
        "    endcase\n"
        "endfunction\n")

    # Tie every other input low
    driven = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_mode"}
    buses = {}
    for port in sorted(netlist.inputs | netlist.outputs):
        base = port.split("[")[0]
        buses.setdefault(base, []).append(port)
    connections = []
    for base in sorted(buses):
        if base in driven or base in ("scan_in", "scan_out"):
            connections.append(f"    .{base}({base})")
        elif buses[base][0] in netlist.inputs:
            connections.append(f"    .{base}('0)")
        else:
            connections.append(f"    .{base}()")
    (work / "scan_dut.svh").write_text("l1d dut (\n" + ",\n".join(connections) + "\n);\n")

    files = ["-D FUNCTIONAL", f"-I {work}"]
    files += [str(path) for path in sram_models]
    files += [f"-v {cells}", f"-v {CLOCK_GATE_MODEL}", str(stripped), str(TESTBENCH)]
    (work / "run.f").write_text("\n".join(files) + "\n")


def simulate(command, work):
    log(f"simulating in {work}")
    start = time.time()
    results = {}
    verdict = None
    with open(work / "simulation.log", "w") as record:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            record.write(line)
            text = line.strip()
            if not text.startswith(("scan:", "SCAN SHIFT")):
                continue
            print(f"  {text}", flush=True)
            result = re.match(r"scan: chain (\d+) (PASS|FAIL)", text)
            if result:
                results[int(result.group(1))] = result.group(2)
            if text.startswith("SCAN SHIFT"):
                verdict = text.split()[2].rstrip(":")
        status = process.wait()
    seconds = time.time() - start
    return status, verdict, results, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the scan stitch")
    parser.add_argument("--cells", required=True, help="standard-cell models read from Liberty")
    parser.add_argument("--sram-model", action="append", default=[])
    parser.add_argument("--work", required=True, help="folder for the simulation's files")
    parser.add_argument("--simulate", required=True,
                        help="simulator command; {run} is replaced by the path of run.f")
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.chains, args.cells] + args.sram_model:
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")

        log(f"reading {args.chains}")
        chains = read_chain_file(args.chains)
        for number, chain in sorted(chains.items()):
            latch = " with the lockup latch" if LOCKUP_LATCH in chain["elements"] else ""
            log(f"chain {number}: {chain['length']} flip-flops{latch}")

        log(f"reading {args.netlist}")
        start = time.time()
        outputs = read_cell_pins([args.cells, CLOCK_GATE_MODEL] + args.sram_model)
        netlist = Netlist(args.netlist, outputs)
        log(f"{len(netlist.cells)} instances read in {time.time() - start:.0f} s")

        # Trace the chains
        faults, flop_count = check_netlist(netlist, chains)
        if faults:
            log(f"netlist: {len(faults)} faults in the chains of {flop_count} flip-flops")
        else:
            log(f"netlist: every one of {flop_count} flip-flops is a scan flip-flop in the chain file's order,"
                f" SCE on scan_en, clocks as listed")

        # Shift every chain
        work = Path(args.work)
        write_inputs(args.netlist, netlist, chains, args.cells, args.sram_model, work)
        command = args.simulate.replace("{run}", shlex.quote(str(work / "run.f")))
        status, verdict, results, seconds = simulate(command, work)
    except (CannotRun, OSError) as problem:
        log(f"cannot run: {problem}")
        return 2

    log(f"simulation ended with status {status} after {seconds:.0f} s")
    if verdict is None or len(results) != CHAINS:
        for line in (work / "simulation.log").read_text().splitlines()[-10:]:
            print(f"  {line}")
        log(f"cannot run: the simulation gave no verdict for every chain (see {work / 'simulation.log'})")
        return 2
    failed = sorted(number for number, result in results.items() if result != "PASS")
    if status != 0 and not failed:
        log(f"cannot run: the simulator failed with status {status} (see {work / 'simulation.log'})")
        return 2
    if failed or faults or verdict != "PASS":
        names = " ".join(str(number) for number in failed) or "none"
        log(f"FAIL: {len(faults)} faults in the netlist, chains failing in simulation: {names}")
        return 1
    log(f"PASS: {CHAINS} chains shifted in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
