#!/usr/bin/env python3
"""Floorplan and scan check

Holds a placed DEF and the flow's settings to the floorplan and scan
targets: utilization, aspect ratio, macro halos, pin sides and order,
macro orientation, scan chains and routing layers.

    scripts/check_floorplan.py --def build/l1d/3_2_scan_stitch.def --settings flow/settings.mk

Exit status: 0 when every check passes, 1 when one fails, 2 when the
check cannot run (missing or unreadable file, unknown cell).

Failing cases, one defect each, are kept in tests/cases/floorplan/. For
example, this one has the ACE pins west of the AXI4 pins and exits 1:

    scripts/check_floorplan.py --def tests/cases/floorplan/bad_pin_order.def \\
        --settings tests/cases/floorplan/settings.mk

tests/cases/floorplan/run.sh runs every case with its expected result.
"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
MIN_CHANNEL_UM = 100.0
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.05
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SOUTH_GROUPS = [["ld0_"], ["ld1_"], ["st_"], ["mmu_"], ["=clk", "=rst_n"], ["axi_"], ["ace_"]]
WEST_GROUPS = [["ring_"], ["scan_"]]
SOUTH_LAYERS = {"Metal2", "Metal4"}
WEST_LAYERS = {"Metal3"}
RING_PREFIX = "u_ring"

FLOP_CELL = re.compile(r"^sg13g2_s?df")
SCAN_FLOP_CELL = re.compile(r"^sg13g2_sdf")
LATCH_CELL = re.compile(r"^sg13g2_dl[hl]")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate|dlyb|clkbuf|inv|clkinv)")
SCAN_DATA_PINS = ("SCD", "SI", "SDI")


class Report:
    def __init__(self):
        self.results = []

    def add(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}", flush=True)

    @property
    def failures(self):
        return [result for result in self.results if not result[1]]


def clean(name):
    return name.replace("\\", "")


def group_index(name, groups):
    for index, group in enumerate(groups):
        for pattern in group:
            if pattern.startswith("="):
                if name == pattern[1:]:
                    return index
            elif name.startswith(pattern):
                return index
    return None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Utilization and outline

def check_outline(design, lef, settings, report):
    core = design.core
    if core is None:
        report.add("outline", False, "the DEF has no placement rows")
        return
    width = core[2] - core[0]
    height = core[3] - core[1]

    # Compare with the outline that the settings ask for
    for variable, box in (("DIE_AREA", design.die), ("CORE_AREA", core)):
        if variable not in settings:
            report.add(variable.lower(), False, f"{variable} is not set in the settings")
            continue
        wanted = [float(value) for value in settings[variable].split()]
        if len(wanted) != 4:
            report.add(variable.lower(), False, f"{variable} = '{settings[variable]}' is not four numbers")
            continue
        error = max(abs(a - b) for a, b in zip(wanted, box))
        report.add(variable.lower(), error <= 4.0,
                   f"DEF {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}, settings {settings[variable]}")

    # Add up cell and macro area
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        macro = lef.macros[component.cell]
        if macro.cell_class.startswith("BLOCK"):
            macro_area += macro.area
        elif macro.cell_class.startswith("CORE") and "SPACER" not in macro.cell_class:
            cell_area += macro.area
    core_area = width * height
    utilization = (cell_area + macro_area) / core_area
    report.add("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{utilization:.3f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
               f"core {core_area:.0f} um2; target {UTILIZATION} +/- {UTILIZATION_TOLERANCE})")

    aspect = width / height
    report.add("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
               f"{aspect:.3f} ({width:.1f} x {height:.1f} um; target {ASPECT} +/- {ASPECT_TOLERANCE})")


# Macro halos and orientation

def halo_of(component, settings):
    if component.halo:
        return max(component.halo)
    for variable in ("MACRO_BLOCKAGE_HALO", "MACRO_PLACE_HALO"):
        if variable in settings and settings[variable].split():
            return max(float(value) for value in settings[variable].split())
    return None


def macro_pin_side(component, macro, box):
    sides = {"south": 0, "north": 0, "west": 0, "east": 0}
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin.rects:
            ax, ay = layout_db.place_point(component, macro, x1, y1)
            bx, by = layout_db.place_point(component, macro, x2, y2)
            distances = {"south": min(ay, by) - box[1], "north": box[3] - max(ay, by),
                         "west": min(ax, bx) - box[0], "east": box[2] - max(ax, bx)}
            side = min(distances, key=distances.get)
            if distances[side] <= 0.5:
                sides[side] += 1
    side = max(sides, key=sides.get)
    return side if sides[side] else None


def check_macros(design, lef, settings, report):
    macros = [component for component in design.components.values()
              if lef.macros[component.cell].cell_class.startswith("BLOCK")]
    if not macros:
        report.add("macros", False, "the DEF holds no macro")
        return
    core = design.core
    boxes = {component.name: layout_db.component_box(component, lef.macros[component.cell])
             for component in macros}

    # Keep macros inside the core and apart
    problems = []
    for component in macros:
        box = boxes[component.name]
        if component.status == "UNPLACED":
            problems.append(f"{component.name} is not placed")
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            problems.append(f"{component.name} lies outside the core")
    names = [component.name for component in macros]
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(boxes[names[first]], boxes[names[second]]):
                problems.append(f"{names[first]} overlaps {names[second]}")
    report.add("macro_placement", not problems,
               "; ".join(problems) if problems else f"{len(macros)} macros inside the core, none overlapping")

    # Keep standard cells out of each halo
    halo_problems = []
    halos = {}
    for component in macros:
        halo = halo_of(component, settings)
        if halo is None:
            halo_problems.append(f"no halo for {component.name} (DEF HALO or MACRO_BLOCKAGE_HALO/MACRO_PLACE_HALO)")
            continue
        halos[component.name] = halo
    keep_outs = {name: (boxes[name][0] - halo + 0.001, boxes[name][1] - halo + 0.001,
                        boxes[name][2] + halo - 0.001, boxes[name][3] + halo - 0.001)
                 for name, halo in halos.items()}

    # Keep the rows out of every halo, so that legal placement stays clear of it
    entering = []
    for row in layout_db.row_boxes(design):
        for name, keep_out in keep_outs.items():
            if overlaps(row, keep_out):
                entering.append(f"the row at y = {row[1]:.2f} um enters the halo of {name}")
                break
    if entering:
        halo_problems += entering[:3]
        if len(entering) > 3:
            halo_problems.append(f"and {len(entering) - 3} more rows")

    # Hold legal cells clear of the halos; global placement is judged by its rows alone
    row_heights = {round(row[1], 3) for row in layout_db.row_boxes(design)}
    intruders = []
    cells = 0
    off_row = 0
    for component in design.components.values():
        macro = lef.macros[component.cell]
        if not macro.cell_class.startswith("CORE") or component.status == "UNPLACED":
            continue
        cells += 1
        if round(component.y, 3) not in row_heights:
            off_row += 1
        box = layout_db.component_box(component, macro)
        for name, keep_out in keep_outs.items():
            if overlaps(box, keep_out):
                intruders.append(f"{clean(component.name)} in the halo of {name}")
    legal = off_row == 0
    if not legal:
        intruders = []
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a = boxes[names[first]]
            b = boxes[names[second]]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            halo = min(halos.get(names[first], 0.0), halos.get(names[second], 0.0))
            if gap < halo - 0.001:
                halo_problems.append(f"{names[first]} and {names[second]} only {gap:.1f} um apart")
    problems = halo_problems + intruders[:10]
    if len(intruders) > 10:
        problems.append(f"and {len(intruders) - 10} more cells")
    halo_text = "halos " + ", ".join(sorted({f"{value:g} um" for value in halos.values()}))
    if legal:
        detail = f"{halo_text} clear of rows and of all {cells} cells"
    else:
        detail = (f"{halo_text} clear of rows; {off_row} of {cells} cells are off the rows "
                  "(not legalized yet), so cells were not judged")
    report.add("macro_halo", not problems, "; ".join(problems) if problems else detail)

    # Face each pin edge to a logic channel
    problems = []
    sides = {}
    for component in macros:
        if component.orient not in ("N", "FS"):
            problems.append(f"{component.name} is {component.orient}, not N or FS")
        side = macro_pin_side(component, lef.macros[component.cell], boxes[component.name])
        sides[component.name] = side
        if side is None:
            problems.append(f"{component.name}: pins on no edge")
            continue
        box = boxes[component.name]
        if side == "north":
            gap = core[3] - box[3]
            for other in names:
                if other != component.name and boxes[other][0] < box[2] and box[0] < boxes[other][2] \
                        and boxes[other][1] >= box[3] - 0.001:
                    gap = min(gap, boxes[other][1] - box[3])
        elif side == "south":
            gap = box[1] - core[1]
            for other in names:
                if other != component.name and boxes[other][0] < box[2] and box[0] < boxes[other][2] \
                        and boxes[other][3] <= box[1] + 0.001:
                    gap = min(gap, box[1] - boxes[other][3])
        else:
            problems.append(f"{component.name}: pins face {side}, not a horizontal channel")
            continue
        if gap < MIN_CHANNEL_UM:
            problems.append(f"{component.name}: pins face {side} into {gap:.1f} um, "
                            f"less than {MIN_CHANNEL_UM:g} um")

    # Mirror the lower macro of each facing pair
    pairs = 0
    for lower in names:
        for upper in names:
            a = boxes[lower]
            b = boxes[upper]
            if lower == upper or not (a[0] < b[2] and b[0] < a[2]) or b[1] < a[3]:
                continue
            between = [other for other in names if other not in (lower, upper)
                       and boxes[other][0] < a[2] and a[0] < boxes[other][2]
                       and boxes[other][1] >= a[3] - 0.001 and boxes[other][3] <= b[1] + 0.001]
            if between:
                continue
            if sides[lower] == "north" and sides[upper] == "south":
                pairs += 1
                lower_component = design.components[lower]
                upper_component = design.components[upper]
                if lower_component.orient != "FS" or upper_component.orient != "N":
                    problems.append(f"pair {lower} ({lower_component.orient}) below {upper} "
                                    f"({upper_component.orient}): want FS below N")
            elif sides[lower] == "north" and sides[upper] != "south":
                problems.append(f"{lower} faces north into {upper}, whose pins face {sides[upper]}")
    detail = "; ".join(problems) if problems else \
        f"{pairs} facing pairs, every pin edge on a channel of {MIN_CHANNEL_UM:g} um or more"
    report.add("macro_orientation", not problems, detail)


# Pins

def pin_side(pin, die):
    layer, x1, y1, x2, y2 = pin.shapes[0]
    distances = {"south": y1 - die[1], "north": die[3] - y2, "west": x1 - die[0], "east": die[2] - x2}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 1.0 else None


def check_pins(design, report):
    signal_pins = [pin for pin in design.pins.values()
                   if pin.use not in ("POWER", "GROUND") and not pin.special]
    if not signal_pins:
        report.add("pin_sides", False, "the DEF has no signal pins")
        return
    unplaced = [clean(pin.name) for pin in signal_pins if not pin.shapes]
    problems = []
    if unplaced:
        problems.append(f"{len(unplaced)} pins not placed, first {unplaced[0]}")
    south = []
    counts = {"south": 0, "west": 0}
    layer_problems = []
    for pin in signal_pins:
        if not pin.shapes:
            continue
        name = clean(pin.name)
        side = pin_side(pin, design.die)
        layers = {shape[0] for shape in pin.shapes}
        south_index = group_index(name, SOUTH_GROUPS)
        if south_index is not None:
            wanted, allowed = "south", SOUTH_LAYERS
        elif group_index(name, WEST_GROUPS) is not None:
            wanted, allowed = "west", WEST_LAYERS
        else:
            problems.append(f"{name} belongs to no pin group")
            continue
        if side != wanted:
            problems.append(f"{name} on the {side or 'no'} edge, not the {wanted}")
            continue
        counts[wanted] += 1
        if layers - allowed:
            layer_problems.append(f"{name} on {', '.join(sorted(layers - allowed))}")
        if wanted == "south":
            x_center = sum((shape[1] + shape[3]) / 2 for shape in pin.shapes) / len(pin.shapes)
            south.append((x_center, south_index, name))
    detail = "; ".join(problems[:10]) if problems else \
        f"{counts['south']} pins on the south edge, {counts['west']} on the west edge"
    if len(problems) > 10:
        detail += f"; and {len(problems) - 10} more"
    report.add("pin_sides", not problems, detail)
    detail = "; ".join(layer_problems[:10]) if layer_problems else \
        "south pins on Metal2 and Metal4, west pins on Metal3"
    report.add("pin_layers", not layer_problems, detail)

    # Order the south edge, west to east
    south.sort()
    present = sorted({index for _, index, _ in south})
    problems = []
    if present != list(range(len(SOUTH_GROUPS))):
        missing = [SOUTH_GROUPS[index][0].lstrip("=") for index in range(len(SOUTH_GROUPS)) if index not in present]
        problems.append("missing groups " + ", ".join(missing))
    highest = -1
    previous = None
    for x_center, index, name in south:
        if index < highest:
            problems.append(f"{name} at x = {x_center:.1f} um lies east of {previous}")
            break
        if index > highest:
            highest = index
        previous = name
    order = ", ".join(group[0].lstrip("=") for group in SOUTH_GROUPS)
    report.add("pin_order", not problems, "; ".join(problems) if problems else f"west to east: {order}")


# Scan chains

def leads_to_scan(design, lef, pin_net, instance, index, depth=64):
    """Tell whether a buffer's output reaches a scan input or scan_out[index] through buffers."""
    # Allow long strings: hold repair in shift mode puts up to seven buffers between two scan flops
    if depth == 0:
        return False
    cell = design.components[instance].cell
    for name, pin in lef.macros[cell].pins.items():
        net = pin_net.get((instance, name)) if pin.direction == "OUTPUT" else None
        if net is None:
            continue
        for other, other_pin in net.connections:
            if other == "PIN":
                if clean(other_pin) == f"scan_out[{index}]":
                    return True
                continue
            component = design.components.get(other)
            if component is None:
                continue
            if (FLOP_CELL.match(component.cell) and other_pin in SCAN_DATA_PINS) or \
                    (LATCH_CELL.match(component.cell) and other_pin == "D"):
                return True
            if PASS_CELL.match(component.cell) and other != instance and \
                    leads_to_scan(design, lef, pin_net, other, index, depth - 1):
                return True
    return False


def trace_chains(design, lef):
    """Follow scan_in[i] through the scan data pins to scan_out[i] in the DEF's nets."""
    pin_net = {}
    for net in design.nets.values():
        for instance, pin in net.connections:
            pin_net[(instance, pin)] = net
    chains = {}
    scan_inputs = sorted((clean(name) for name in design.pins if clean(name).startswith("scan_in")),
                         key=lambda name: int(re.sub(r"\D", "", name) or 0))
    for scan_input in scan_inputs:
        index = int(re.sub(r"\D", "", scan_input) or 0)
        elements = []
        problem = None
        net = pin_net.get(("PIN", scan_input)) or pin_net.get(("PIN", scan_input.replace("[", "\\[").replace("]", "\\]")))
        visited = set()
        while net is not None:
            if net.name in visited:
                problem = f"loop at net {net.name}"
                break
            visited.add(net.name)
            if any(instance == "PIN" and clean(pin) == f"scan_out[{index}]" for instance, pin in net.connections):
                net = None
                break
            step = None
            passes = []
            for instance, pin in net.connections:
                if instance == "PIN":
                    continue
                component = design.components.get(instance)
                if component is None:
                    continue
                cell = component.cell
                if (FLOP_CELL.match(cell) and pin in SCAN_DATA_PINS) or (LATCH_CELL.match(cell) and pin == "D"):
                    if step is not None:
                        problem = f"net {clean(net.name)} feeds two scan inputs"
                        break
                    step = (instance, cell, "latch" if LATCH_CELL.match(cell) else "flop")
                elif PASS_CELL.match(cell):
                    macro = lef.macros.get(cell)
                    if macro and macro.pins.get(pin) and macro.pins[pin].direction == "INPUT":
                        passes.append((instance, cell, "pass"))

            # Go through the one buffer that leads on to a scan input
            if step is None and not problem:
                leading = [candidate for candidate in passes
                           if leads_to_scan(design, lef, pin_net, candidate[0], index)]
                if len(leading) == 1:
                    step = leading[0]
                elif len(leading) > 1:
                    problem = f"net {clean(net.name)} leads to scan inputs through {len(leading)} buffers"
            if problem:
                break
            if step is None:
                problem = f"chain stops at net {clean(net.name)}"
                break
            instance, cell, kind = step
            if kind != "pass":
                elements.append((clean(instance), kind))
            outputs = [name for name, pin in lef.macros[cell].pins.items()
                       if pin.direction == "OUTPUT" and (instance, name) in pin_net]
            outputs.sort(key=lambda name: (name != "Q", name))
            net = pin_net[(instance, outputs[0])] if outputs else None
            if net is None:
                problem = f"{clean(instance)} drives no net"
        chains[index] = (elements, problem)
    return chains


def chains_from_section(design):
    chains = {}
    for position, chain in enumerate(design.scan_chains):
        index = position
        if chain.start and chain.start[0] == "PIN" and len(chain.start) > 1:
            digits = re.sub(r"\D", "", clean(chain.start[1]))
            index = int(digits) if digits else position
        elements = []
        for instance in chain.elements:
            component = design.components.get(instance)
            if component is None:
                elements.append((clean(instance), "unknown"))
            elif LATCH_CELL.match(component.cell):
                elements.append((clean(instance), "latch"))
            else:
                elements.append((clean(instance), "flop"))
        chains[index] = (elements, None)
    return chains


def check_scan(design, lef, report):
    if design.scan_chains:
        source = "SCANCHAINS section"
        chains = chains_from_section(design)
    else:
        source = "nets from scan_in[i] to scan_out[i]"
        chains = trace_chains(design, lef)
    if not chains:
        report.add("scan_chains", False, "no SCANCHAINS section and no scan_in pins")
        return
    problems = [f"chain {index}: {problem}" for index, (_, problem) in sorted(chains.items()) if problem]
    lengths = {index: sum(1 for _, kind in elements if kind == "flop") for index, (elements, _) in chains.items()}
    if sorted(chains) != list(range(CHAIN_COUNT)):
        problems.append(f"chains {sorted(chains)}, want 0 to {CHAIN_COUNT - 1}")
    longest = max(lengths.values())
    shortest = min(lengths.values())
    spread = (longest - shortest) / longest if longest else 1.0
    if spread > CHAIN_BALANCE:
        problems.append(f"lengths {shortest} to {longest} differ by {100 * spread:.1f}%")
    listing = " ".join(str(lengths[index]) for index in sorted(lengths))
    report.add("scan_chains", not problems,
               ("; ".join(problems) + f" (from {source})") if problems else
               f"{len(chains)} chains of {listing} flops, spread {100 * spread:.1f}% (from {source})")

    # Put every flop on a chain, as a scan flop
    on_chain = {}
    for index, (elements, _) in chains.items():
        for instance, kind in elements:
            on_chain[instance] = index
    flops = [component for component in design.components.values() if FLOP_CELL.match(component.cell)]
    missing = [clean(component.name) for component in flops if clean(component.name) not in on_chain]
    plain = [clean(component.name) for component in flops if not SCAN_FLOP_CELL.match(component.cell)]
    problems = []
    if missing:
        problems.append(f"{len(missing)} flops on no chain, first {missing[0]}")
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    report.add("scan_coverage", not problems,
               "; ".join(problems) if problems else f"all {len(flops)} flops are scan flops on a chain")

    # End the last chain with the ring flops behind a lockup latch
    ring = re.compile(r"^" + re.escape(RING_PREFIX) + r"[./]")
    problems = []
    for index, (elements, _) in chains.items():
        if index != CHAIN_COUNT - 1 and any(ring.match(instance) for instance, _ in elements):
            problems.append(f"chain {index} holds ring flops")
    last = chains.get(CHAIN_COUNT - 1, ([], None))[0]
    positions = [position for position, (instance, kind) in enumerate(last) if ring.match(instance) and kind == "flop"]
    ring_flops = [component for component in flops if ring.match(clean(component.name))]
    if not ring_flops:
        problems.append(f"no flops named {RING_PREFIX}/...")
    elif not positions:
        problems.append(f"chain {CHAIN_COUNT - 1} holds no ring flops")
    else:
        first = positions[0]
        tail = last[first:]
        if any(not ring.match(instance) and kind == "flop" for instance, kind in tail):
            problems.append(f"other flops follow the ring flops in chain {CHAIN_COUNT - 1}")
        if first == 0 or last[first - 1][1] != "latch":
            problems.append("no lockup latch ahead of the ring flops")
    report.add("scan_ring_tail", not problems,
               "; ".join(problems) if problems else
               f"{len(positions)} ring flops end chain {CHAIN_COUNT - 1} behind a lockup latch")


# Routing layers

def check_layers(design, settings, flow_dir, report):
    problems = []
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    source = "settings"
    if top is None:
        for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
            with open(path) as handle:
                match = re.search(r"set_routing_layers\b[^\n]*-signal\s+\{?\s*(\S+?)-(\S+?)\s*\}?(\s|$)", handle.read())
            if match:
                bottom, top = match.group(1), match.group(2)
                source = os.path.basename(path)
                break
    if top is None:
        problems.append("no MAX_ROUTING_LAYER in the settings and no set_routing_layers -signal in the flow")
    else:
        for name, layer in (("top", top), ("bottom", bottom)):
            if layer is not None and layer not in SIGNAL_LAYERS:
                problems.append(f"{name} signal layer {layer} is outside Metal1 to Metal5")
    routed = 0
    for net in design.nets.values():
        if net.use in ("POWER", "GROUND"):
            continue
        if net.layers:
            routed += 1
        bad = net.layers - set(SIGNAL_LAYERS)
        if bad:
            problems.append(f"net {clean(net.name)} routed on {', '.join(sorted(bad))}")
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND") or pin.special:
            continue
        bad = {shape[0] for shape in pin.shapes if shape[0]} - set(SIGNAL_LAYERS)
        if bad:
            problems.append(f"pin {clean(pin.name)} on {', '.join(sorted(bad))}")
    detail = f"signals {bottom or '?'} to {top or '?'} ({source})"
    if not routed:
        detail += "; the DEF holds no signal routing yet, so only the settings and pins were checked"
    else:
        detail += f"; {routed} routed nets on Metal1 to Metal5"
    report.add("routing_layers", not problems, "; ".join(problems[:10]) if problems else detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("placed", nargs="?", help="placed DEF (or give --def)")
    parser.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.mk", help="the flow's settings (make syntax)")
    parser.add_argument("--flow-dir", default="flow", help="folder of the flow's Tcl scripts")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files (the kit's are read anyway)")
    args = parser.parse_args()
    args.def_file = args.def_file or args.placed
    if not args.def_file:
        parser.error("give the placed DEF")

    report = Report()
    try:
        lef_files = layout_db.kit_lef_files() + args.lef
        print(f"reading {len(lef_files)} LEF files", flush=True)
        lef = layout_db.read_lefs(lef_files)
        print(f"reading {args.settings}", flush=True)
        settings = layout_db.read_settings(args.settings)
        print(f"reading {args.def_file}", flush=True)
        design = layout_db.read_def(args.def_file)
        design.site_sizes = layout_db.read_sites(lef_files)
        design.core = layout_db.core_box(design)
        unknown = sorted({component.cell for component in design.components.values()
                          if component.cell not in lef.macros})
        if unknown:
            raise layout_db.ParseError(f"cells missing from the LEFs: {', '.join(unknown[:5])}")
        if design.die is None:
            raise layout_db.ParseError("the DEF has no DIEAREA")
        print(f"{design.design}: {len(design.components)} components, {len(design.pins)} pins, "
              f"{len(design.nets)} nets", flush=True)

        check_outline(design, lef, settings, report)
        check_macros(design, lef, settings, report)
        check_pins(design, report)
        check_scan(design, lef, report)
        check_layers(design, settings, args.flow_dir, report)
    except (layout_db.ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FLOORPLAN CHECK CANNOT RUN: {type(error).__name__}: {error}", flush=True)
        return 2

    failures = report.failures
    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} of {len(report.results)} checks failed: "
              + ", ".join(name for name, _, _ in failures))
        return 1
    print(f"FLOORPLAN CHECK PASS: {len(report.results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
