#!/usr/bin/env python3
"""Floorplan and scan check

Holds a placed DEF and the flow's settings to the floorplan and scan
targets: utilization, aspect ratio, macro halos, pin sides and order,
macro orientation, scan chains and routing layers, the spare cell grid,
the cut rows of the data channels' mouths, the read-bank strips and the
ring register fence.

    scripts/check_floorplan.py --def build/l1d/3_2_scan_stitch.def --settings flow/settings.mk

The spare grid check places a grid point every SPARE_PITCH um over the
core, and a window SPARE_REACH um around it on each side. A point whose
window holds enough free row for one group (rows wholly inside the window,
less macros and their halos, hard placement blockages, the ring fence
and the read-bank strips, rounded to whole sites, in stretches that each hold the group's widest
cell) must hold exactly one complete group of SPARE_GROUP and its ties,
named spare_rRR_cCC_KIND_N, fixed and inside the window. No other point
may hold spares, and no spare may touch a channel mouth or the ring
fence. The mouth check rebuilds each data channel's mouth from the
placed data macros, MOUTH_DEPTH and MACRO_PLACE_HALO, and the fence check
rebuilds the ring fence from the ring pins' stretch in PIN_ORDER,
RING_REGISTER_DEPTH and RING_REGISTER_REACH, within the core. Settings
without SPARE_PITCH, MOUTH_DEPTH, READ_STRIP_ROWS or RING_REGISTER_DEPTH
(older layouts) report that check as not applicable, and it neither passes
nor fails. Cells that global placement left off the rows are judged
against the mouths, and as strangers in a strip, only when fixed.

The strip check rebuilds each strip of READ_STRIP_MACROS from the macro's
pin edge, MACRO_PLACE_HALO and READ_STRIP_ROWS, over the macro's width. It
must hold the macro's registers of READ_STRIP_REGISTERS, one for each
A_DOUT pin and each within READ_STRIP_REACH of it, rows over its whole
width (through the mouth too), and no other cell but fillers. The mouth
check then allows the strips' rows, registers and fillers inside a mouth.

--settings may be given more than once. The files are read in turn, as
make includes them, so a level's own settings go last:

    scripts/check_floorplan.py --def build/l1d_130/3_3_detail_place.def \\
        --settings flow/settings.mk --settings flow/settings_130.mk

Settings that name a MACRO_COLUMN (the dual-core derivative, with
flow/settings_dual.mk read last) select the macro column outline. Its
macros must then stand in their groups' order from the core's south edge
to its north edge, each flush with the core's east edge, the lower macro
of a group mirrored (FS) with its pins north and the upper one (N) with
its pins south. Each group's channel, between the pair or above a group
of one, must be MACRO_CHANNEL um high, and the gap above a pair at least
a halo. The mouths are those of DATA_CHANNELS, rebuilt from the placed
macros of each group, and the core-side pins belong on the west edge, on
Metal3 or Metal5. The aspect target becomes 1.14 +/- 0.03, the die may
not exceed 2,990,170 um2 (the base's), and the utilization band is the
base's, 50 to 54%. Pin order is left to check_pin_order.py.

Settings that name a MACRO_ORDER (the 32 KB derivative, with
flow/settings_32k.mk read last) select the macro rows. The three pairs of
MACRO_TAG_PAIRS stand in one row and the two of MACRO_DATA_PAIRS in
another, both listed west to east, lower macro first. MACRO_ORDER names
the row against the core's north edge (tags_north or data_north); the
other row's outer pairs stand one halo from it, back to back. The west
pairs start and the east pairs end MACRO_STACK_MARGIN inside the core,
the middle tag pair is centred on the spine between them within a track
(TRACK_PITCH_X), and every channel is MACRO_CHANNEL um high. The
mouths are the base's, at the spine ends of the data channels, the pins
and their order are the base's, and the die may not exceed the
specification's 4,650,000 um2.

Exit status: 0 when every check passes, 1 when one fails, 2 when the
check cannot run (missing or unreadable file, unknown cell, incomplete
spare, mouth, strip, fence, column or row settings).

Failing cases, one defect each, are kept in tests/cases/floorplan/. For
example, this one has the ACE pins west of the AXI4 pins and exits 1:

    scripts/check_floorplan.py --def tests/cases/floorplan/bad_pin_order.def \\
        --settings tests/cases/floorplan/settings.mk

and this one lacks the spare group of one grid point and exits 1:

    scripts/check_floorplan.py --def tests/cases/floorplan/bad_spare_missing_group.def \\
        --settings tests/cases/floorplan/settings_spares.mk --only spare_grid,channel_mouths,ring_fence

tests/cases/floorplan/run.sh runs every case with its expected result.
"""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402
import check_cell_count  # noqa: E402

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
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_")
DATA_MACRO_CELLS = ("RM_IHPSG13_1P_512x64*", "RM_IHPSG13_1P_1024x64*")
DATA_MACROS = {"even0": "*way0_even*", "even1": "*way1_even*", "odd0": "*way0_odd*"}
RING_CLOCK = "ring_clk"
RING_REGION = "ring_registers"
STRIP_REGION = "read_strip_"
READ_PIN = re.compile(r"^A_DOUT\[(\d+)\]$")
CHECK_GROUPS = ("outline", "macros", "pins", "scan", "layers", "spare_grid", "channel_mouths", "read_strip",
                "ring_fence")

# Macro column outline of the dual-core derivative
# The die may be no larger than the base's, since the cells and macros are the same.
COLUMN_ASPECT = 1.14
COLUMN_ASPECT_TOLERANCE = 0.03
COLUMN_DIE_AREA_MAX = 2990170.0
COLUMN_TOLERANCE = 0.01
COLUMN_SOUTH_GROUPS = [["axi_"], ["ace_"]]
COLUMN_WEST_GROUPS = [["ld0_"], ["ld1_"], ["st_"], ["mmu_"], ["=clk", "=rst_n"], ["ring_"], ["scan_"]]
COLUMN_WEST_LAYERS = {"Metal3", "Metal5"}

# Macro rows of the 32 KB derivative, with the specification's die limit
ROWS_DIE_AREA_MAX = 4650000.0
ROWS_ORDERS = ("tags_north", "data_north")
ROWS_TOLERANCE = 0.01


class Report:
    def __init__(self):
        self.results = []
        self.skipped = []

    def add(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}", flush=True)

    def skip(self, name, detail):
        self.skipped.append(name)
        print(f"N/A   {name:<18} {detail}", flush=True)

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


def contains(outer, inner, tolerance=0.0015):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def shrink(box, margin=0.0015):
    return (box[0] + margin, box[1] + margin, box[2] - margin, box[3] - margin)


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def listing(problems, limit=10):
    text = "; ".join(problems[:limit])
    if len(problems) > limit:
        text += f"; and {len(problems) - limit} more"
    return text


def needed(settings, names, reason):
    missing = [name for name in names if not settings.get(name, "").strip()]
    if missing:
        raise layout_db.ParseError(f"{reason} but {', '.join(missing)} {'is' if len(missing) == 1 else 'are'} not")


def halo_pair(settings):
    values = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
    return values[0], values[-1]


def read_settings_files(paths):
    """Settings of one or more make files, later files over earlier ones."""
    if len(paths) == 1:
        return layout_db.read_settings(paths[0])

    # Read the files as one text, since layout_db reads a single file and a later file's
    # ?=, += and references must see the earlier files' values, as make's includes do
    texts = []
    for path in paths:
        if not os.path.isfile(path):
            raise layout_db.ParseError(f"settings file {path} not found")
        with open(path) as handle:
            texts.append(handle.read())
    with tempfile.TemporaryDirectory() as folder:
        joined = os.path.join(folder, "settings.mk")
        with open(joined, "w") as handle:
            handle.write("\n\n".join(texts) + "\n")
        return layout_db.read_settings(joined)


def macro_column(settings):
    """Groups of MACRO_COLUMN from south to north as (name, [lower, upper]), or None without one."""
    if not settings.get("MACRO_COLUMN", "").strip():
        return None
    needed(settings, ("MACRO_CHANNEL", "MACRO_PLACE_HALO", "CORE_AREA"), "MACRO_COLUMN is set")
    groups = []
    for entry in settings["MACRO_COLUMN"].split():
        group, _, names = entry.partition("=")
        names = [name for name in names.split(",") if name]
        if not group or len(names) not in (1, 2):
            raise layout_db.ParseError(f"MACRO_COLUMN entry '{entry}' is neither GROUP=MACRO nor GROUP=LOWER,UPPER")
        groups.append((group, names))
    names = [name for _, members in groups for name in members]
    if len({group for group, _ in groups}) != len(groups) or len(set(names)) != len(names):
        raise layout_db.ParseError("MACRO_COLUMN names a group or a macro twice")
    unknown = [group for group in settings.get("DATA_CHANNELS", "").split() if group not in dict(groups)]
    if unknown:
        raise layout_db.ParseError(f"DATA_CHANNELS names {', '.join(unknown)}, which MACRO_COLUMN does not")
    return groups


def pair_list(settings, name, count):
    """Pairs of a setting, west to east, as (pair, [lower, upper])."""
    pairs = []
    for entry in settings[name].split():
        pair, _, names = entry.partition("=")
        names = [member for member in names.split(",") if member]
        if not pair or len(names) != 2:
            raise layout_db.ParseError(f"{name} entry '{entry}' is not PAIR=LOWER,UPPER")
        pairs.append((pair, names))
    if len(pairs) != count:
        raise layout_db.ParseError(f"{name} names {len(pairs)} pairs, not {count}")
    return pairs


def macro_rows(settings):
    """Order and pairs of the macro rows, or None without MACRO_ORDER."""
    order = settings.get("MACRO_ORDER", "").strip()
    if not order:
        return None
    if order not in ROWS_ORDERS:
        raise layout_db.ParseError(f"MACRO_ORDER = '{order}' is none of {', '.join(ROWS_ORDERS)}")
    needed(settings, ("MACRO_TAG_PAIRS", "MACRO_DATA_PAIRS", "MACRO_CHANNEL", "MACRO_PLACE_HALO",
                      "MACRO_STACK_MARGIN", "CORE_AREA"), "MACRO_ORDER is set")
    rows = {"order": order, "tags": pair_list(settings, "MACRO_TAG_PAIRS", 3),
            "data": pair_list(settings, "MACRO_DATA_PAIRS", 2)}
    names = [name for row in ("tags", "data") for _, members in rows[row] for name in members]
    pairs = [pair for row in ("tags", "data") for pair, _ in rows[row]]
    if len(set(names)) != len(names) or len(set(pairs)) != len(pairs):
        raise layout_db.ParseError("MACRO_TAG_PAIRS and MACRO_DATA_PAIRS name a pair or a macro twice")
    return rows


def core_setting(settings):
    values = settings["CORE_AREA"].split()
    if len(values) != 4:
        raise layout_db.ParseError(f"CORE_AREA = '{settings['CORE_AREA']}' is not four numbers")
    return tuple(float(value) for value in values)


def box_distance(first, second):
    """Manhattan distance between two boxes, 0 when they touch."""
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return dx + dy


def pieces_outside(box, cutters):
    """What is left of a box once every cutter is taken out of it."""
    pieces = [box]
    for cutter in cutters:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, cutter):
                remaining.append(piece)
                continue
            x0, y0 = max(piece[0], cutter[0]), max(piece[1], cutter[1])
            x1, y1 = min(piece[2], cutter[2]), min(piece[3], cutter[3])
            remaining += [part for part in ((piece[0], piece[1], piece[2], y0), (piece[0], y1, piece[2], piece[3]),
                                            (piece[0], y0, x0, y1), (x1, y0, piece[2], y1))
                          if part[2] - part[0] > 0.002 and part[3] - part[1] > 0.002]
        pieces = remaining
    return pieces


# Regions, groups and placement blockages

class Sections:
    def __init__(self):
        self.regions = {}
        self.groups = {}
        self.blockages = []


def box_pairs(design, tokens):
    points = [[design.um(value) for value in point] for point in layout_db.point_list(tokens)]
    return [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
            for a, b in zip(points[0::2], points[1::2])]


def shape_boxes(design, statement):
    """Bounding boxes of the RECT and POLYGON shapes of a statement."""
    boxes = []
    for position, token in enumerate(statement):
        if token not in ("RECT", "POLYGON"):
            continue
        end = position + 1
        while end < len(statement) and (statement[end] in ("(", ")") or re.fullmatch(r"-?\d+", statement[end])):
            end += 1
        points = [[design.um(value) for value in point] for point in layout_db.point_list(statement[position + 1:end])]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def read_sections(path, design):
    """REGIONS, GROUPS and placement BLOCKAGES of a DEF, which layout_db leaves out."""
    sections = Sections()
    wanted = ("REGIONS", "GROUPS", "BLOCKAGES")
    section = None
    text = {name: [] for name in wanted}
    with open(path) as handle:
        for line in handle:
            if section is None:
                word = line.split(None, 1)[0] if line.strip() else ""
                if word in wanted:
                    section = word
                continue
            if line.strip().startswith("END " + section):
                section = None
                continue
            text[section].append(line)
    for section in wanted:
        for statement in layout_db.statements(layout_db.tokenize("".join(text[section]))):
            if not statement or statement[0] != "-":
                continue
            head = statement[1:statement.index("+")] if "+" in statement else statement[1:]
            if section == "REGIONS":
                sections.regions[statement[1]] = box_pairs(design, head[1:])
            elif section == "GROUPS":
                region = None
                if "REGION" in statement:
                    region = statement[statement.index("REGION") + 1]
                sections.groups[statement[1]] = ({name.replace("\\", "") for name in head[1:]}, region)
            elif statement[1] == "PLACEMENT":
                hard = "SOFT" not in statement and "PARTIAL" not in statement
                for box in shape_boxes(design, statement):
                    sections.blockages.append((box, hard))
    return sections


def hard_blockages(sections):
    return [box for box, hard in sections.blockages if hard]


def placed_off_rows(design, lef):
    """Count the movable standard cells that stand off every row height."""
    heights = {round(row[1], 3) for row in layout_db.row_boxes(design)}
    return sum(1 for component in design.components.values()
               if component.status == "PLACED" and lef.macros[component.cell].cell_class.startswith("CORE")
               and round(component.y, 3) not in heights)


# Utilization and outline

def check_outline(design, lef, settings, column, rows, report):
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
    target, tolerance = (COLUMN_ASPECT, COLUMN_ASPECT_TOLERANCE) if column else (ASPECT, ASPECT_TOLERANCE)
    report.add("aspect", abs(aspect - target) <= tolerance,
               f"{aspect:.3f} ({width:.1f} x {height:.1f} um; target {target} +/- {tolerance})")

    # Keep the column outline's die within the base's area, and the rows' within the specification's
    if column or rows:
        limit = COLUMN_DIE_AREA_MAX if column else ROWS_DIE_AREA_MAX
        die_width = design.die[2] - design.die[0]
        die_height = design.die[3] - design.die[1]
        die_area = die_width * die_height
        report.add("die_size", die_area <= limit,
                   f"{die_area:.0f} um2 ({die_width:.2f} x {die_height:.2f} um; limit {limit:.0f} um2)")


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


def check_macros(design, lef, settings, column, rows, report):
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
    if column:
        check_column(design, lef, settings, column, boxes, report)
        return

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
    if rows:
        check_rows(design, lef, settings, rows, boxes, report)


# Macro column

def column_channels(column, boxes, core):
    """Each group's channel as (group, south, north, west end), from the placed macros, south to north.
    A group of one faces north up to the next group's back, or to the core's edge."""
    channels = []
    for index, (group, names) in enumerate(column):
        if any(name not in boxes for name in names):
            continue
        lower = boxes[names[0]]
        if len(names) == 2:
            north = boxes[names[1]][1]
        elif index + 1 < len(column) and column[index + 1][1][0] in boxes:
            north = boxes[column[index + 1][1][0]][1]
        else:
            north = core[3]
        channels.append((group, lower[3], north, max(boxes[name][0] for name in names)))
    return channels


def check_column(design, lef, settings, column, boxes, report):
    core = core_setting(settings)
    channel = float(settings["MACRO_CHANNEL"])
    halo_y = halo_pair(settings)[1]
    macros = {clean(component.name): component for component in design.components.values()
              if lef.macros[component.cell].cell_class.startswith("BLOCK")}
    boxes = {clean(name): box for name, box in boxes.items()}

    # Find every macro of the column, and no other
    listed = [name for _, names in column for name in names]
    missing = [name for name in listed if name not in macros]
    problems = [f"{name} of MACRO_COLUMN is not in the DEF" for name in missing]
    problems += [f"{name} stands outside MACRO_COLUMN" for name in sorted(set(macros) - set(listed))]

    # Stand each macro against the east edge, the lower one of a group mirrored to face north
    for group, names in column:
        for position, name in enumerate(names):
            if name not in macros:
                continue
            component = macros[name]
            box = boxes[name]
            orient, facing = ("FS", "north") if position == 0 else ("N", "south")
            if component.orient != orient:
                problems.append(f"{name} ({group}) is {component.orient}, not {orient}")
            side = macro_pin_side(component, lef.macros[component.cell], box)
            if side != facing:
                problems.append(f"{name} ({group}) has its pins on the {side or 'no'} edge, not the {facing}")
            if abs(box[2] - core[2]) > COLUMN_TOLERANCE:
                problems.append(f"{name} ({group}) ends at x = {box[2]:.2f} um, not on the core's east edge "
                                f"at {core[2]:.2f} um")

    # Stack the groups in order from the core's south edge to its north edge
    channels = column_channels(column, boxes, core)
    gaps = []
    if not missing:
        first = boxes[column[0][1][0]]
        last = boxes[column[-1][1][-1]]
        if abs(first[1] - core[1]) > COLUMN_TOLERANCE:
            problems.append(f"{column[0][1][0]} starts at y = {first[1]:.2f} um, not on the core's south edge "
                            f"at {core[1]:.2f} um")
        if len(column[-1][1]) == 2 and abs(last[3] - core[3]) > COLUMN_TOLERANCE:
            problems.append(f"{column[-1][1][-1]} ends at y = {last[3]:.2f} um, not on the core's north edge "
                            f"at {core[3]:.2f} um")
        for group, south, north, _ in channels:
            if abs(north - south - channel) > COLUMN_TOLERANCE:
                problems.append(f"the {group} channel is {north - south:.2f} um high "
                                f"(y = {south:.2f} to {north:.2f} um), not {channel:g} um")
        for (group, names), (_, following) in zip(column, column[1:]):
            if len(names) == 1:
                continue
            gap = boxes[following[0]][1] - boxes[names[1]][3]
            gaps.append(gap)
            if gap < 0:
                problems.append(f"{following[0]} starts {-gap:.2f} um below the top of the {group} group")
            elif gap < halo_y - COLUMN_TOLERANCE:
                problems.append(f"the {group} group stands {gap:.2f} um below the next, less than the "
                                f"{halo_y:g} um halo")
    if problems:
        report.add("macro_column", False, listing(problems))
        return
    order = ", ".join(f"{group} {south:.2f} to {north:.2f}" for group, south, north, _ in channels)
    gap_text = ", ".join(f"{gap:.2f}" for gap in gaps)
    report.add("macro_column", True,
               f"{len(listed)} macros in {len(column)} groups on the east edge at x = {core[2]:.2f} um, "
               f"from y = {core[1]:.2f} to {core[3]:.2f} um; channels {order} um; gaps {gap_text or 'none'} um")


# Macro rows

def check_rows(design, lef, settings, rows, boxes, report):
    core = core_setting(settings)
    channel = float(settings["MACRO_CHANNEL"])
    halo_y = halo_pair(settings)[1]
    margin = float(settings["MACRO_STACK_MARGIN"])
    pitch = float(settings.get("TRACK_PITCH_X", "0") or 0)
    macros = {clean(component.name): component for component in design.components.values()
              if lef.macros[component.cell].cell_class.startswith("BLOCK")}
    boxes = {clean(name): box for name, box in boxes.items()}

    # Find every macro of the pairs, and no other
    listed = [name for row in ("tags", "data") for _, names in rows[row] for name in names]
    missing = [name for name in listed if name not in macros]
    problems = [f"{name} of MACRO_TAG_PAIRS or MACRO_DATA_PAIRS is not in the DEF" for name in missing]
    problems += [f"{name} stands in no pair" for name in sorted(set(macros) - set(listed))]
    if missing:
        report.add("macro_rows", False, listing(problems))
        return

    # Face each pair's macros to their channel, the lower one mirrored
    pairs = {}
    for row in ("tags", "data"):
        for pair, (lower, upper) in rows[row]:
            for name, orient, facing in ((lower, "FS", "north"), (upper, "N", "south")):
                side = macro_pin_side(macros[name], lef.macros[macros[name].cell], boxes[name])
                if macros[name].orient != orient:
                    problems.append(f"{name} ({pair}) is {macros[name].orient}, not {orient}")
                if side != facing:
                    problems.append(f"{name} ({pair}) has its pins on the {side or 'no'} edge, not the {facing}")
            low, high = boxes[lower], boxes[upper]
            if abs(low[0] - high[0]) > ROWS_TOLERANCE:
                problems.append(f"the {pair} pair's macros start at x = {low[0]:.2f} and {high[0]:.2f} um")
            if abs(high[1] - low[3] - channel) > ROWS_TOLERANCE:
                problems.append(f"the {pair} channel is {high[1] - low[3]:.2f} um high "
                                f"(y = {low[3]:.2f} to {high[1]:.2f} um), not {channel:g} um")
            pairs[pair] = (min(low[0], high[0]), low[1], max(low[2], high[2]), high[3], low[3], high[1])

    # Stand the outer pairs MACRO_STACK_MARGIN inside the core's west and east edges
    (west_tag, _), (middle_tag, _), (east_tag, _) = rows["tags"]
    (west_data, _), (east_data, _) = rows["data"]
    for pair in (west_tag, west_data):
        if abs(pairs[pair][0] - core[0] - margin) > ROWS_TOLERANCE:
            problems.append(f"the {pair} pair starts at x = {pairs[pair][0]:.2f} um, not {core[0] + margin:.2f} um")
    for pair in (east_tag, east_data):
        if abs(core[2] - pairs[pair][2] - margin) > ROWS_TOLERANCE:
            problems.append(f"the {pair} pair ends at x = {pairs[pair][2]:.2f} um, not {core[2] - margin:.2f} um")

    # Put the north row against the core's edge and the other one a halo below its outer pairs
    north, south = ("tags", "data") if rows["order"] == "tags_north" else ("data", "tags")
    for pair, _ in rows[north]:
        if abs(pairs[pair][3] - core[3]) > ROWS_TOLERANCE:
            problems.append(f"the {pair} pair ends at y = {pairs[pair][3]:.2f} um, not on the core's north edge "
                            f"at {core[3]:.2f} um")
    for upper, lower in ((west_tag, west_data), (east_tag, east_data)):
        above, below = (upper, lower) if north == "tags" else (lower, upper)
        gap = pairs[above][1] - pairs[below][3]
        if abs(gap - halo_y) > ROWS_TOLERANCE:
            problems.append(f"the {below} pair stands {gap:.2f} um below the {above} pair, not one {halo_y:g} um halo")
    if north == "data" and abs(pairs[middle_tag][3] - pairs[west_tag][3]) > ROWS_TOLERANCE:
        problems.append(f"the {middle_tag} pair ends at y = {pairs[middle_tag][3]:.2f} um, out of the tag row "
                        f"at {pairs[west_tag][3]:.2f} um")

    # Centre the middle tag pair on the spine
    spine_west = max(pairs[west_tag][2], pairs[west_data][2])
    spine_east = min(pairs[east_tag][0], pairs[east_data][0])
    strips = (pairs[middle_tag][0] - spine_west, spine_east - pairs[middle_tag][2])
    if abs(strips[0] - strips[1]) > pitch + ROWS_TOLERANCE:
        problems.append(f"the {middle_tag} pair leaves {strips[0]:.2f} um west and {strips[1]:.2f} um east "
                        "of it in the spine, not the same within a track")
    if problems:
        report.add("macro_rows", False, listing(problems))
        return
    stack_south = min(pairs[pair][1] for pair in pairs)
    channels = ", ".join(f"{pair} {pairs[pair][4]:.2f} to {pairs[pair][5]:.2f}" for pair in pairs)
    report.add("macro_rows", True,
               f"{len(listed)} macros, {rows['order']}: stacks {core[3] - stack_south:.2f} um high, south band "
               f"{stack_south - core[1]:.2f} um, spine {spine_east - spine_west:.2f} um, strips beside "
               f"{middle_tag} {strips[0]:.2f} and {strips[1]:.2f} um; channels {channels} um")


# Pins

def pin_side(pin, die):
    layer, x1, y1, x2, y2 = pin.shapes[0]
    distances = {"south": y1 - die[1], "north": die[3] - y2, "west": x1 - die[0], "east": die[2] - x2}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 1.0 else None


def check_pins(design, column, report):
    south_groups, west_groups = (COLUMN_SOUTH_GROUPS, COLUMN_WEST_GROUPS) if column else (SOUTH_GROUPS, WEST_GROUPS)
    west_layers = COLUMN_WEST_LAYERS if column else WEST_LAYERS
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
        south_index = group_index(name, south_groups)
        if south_index is not None:
            wanted, allowed = "south", SOUTH_LAYERS
        elif group_index(name, west_groups) is not None:
            wanted, allowed = "west", west_layers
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
        f"south pins on Metal2 and Metal4, west pins on {' and '.join(sorted(west_layers))}"
    report.add("pin_layers", not layer_problems, detail)
    if column:
        report.skip("pin_order", "the column outline's pin order is held to PIN_ORDER by check_pin_order.py")
        return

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


# Spare cells

def check_spare_grid(design, lef, settings, sections, report):
    if not settings.get("SPARE_PITCH", "").strip():
        report.skip("spare_grid", "SPARE_PITCH is not set in the settings, so no spare grid is expected")
        return
    needed(settings, ("SPARE_REACH", "SPARE_GROUP", "TIE_LOW", "TIE_FANOUT", "MACRO_PLACE_HALO"),
           "SPARE_PITCH is set")
    kinds, tie = check_cell_count.spare_group(settings)
    for cell in [cell for cell, _ in kinds.values()] + [tie]:
        if cell not in lef.macros:
            raise layout_db.ParseError(f"spare cell {cell} is missing from the LEFs")

    # Work in database units, as the flow does
    def to_dbu(value):
        return int(round(value * design.dbu))

    # Size one group and its ties
    # Every logic input and the flip-flop's D pin take a tie-low output, TIE_FANOUT pins to a tie.
    wanted = {}
    inputs = 0
    width = 0
    for kind, (cell, count) in kinds.items():
        macro = lef.macros[cell]
        pins = [name for name, pin in macro.pins.items()
                if pin.direction == "INPUT" and pin.use == "SIGNAL" and (kind != "flop" or name == "D")]
        inputs += count * len(pins)
        width += count * to_dbu(macro.width)
        wanted[kind] = (cell, count)
    ties = -(-inputs // int(settings["TIE_FANOUT"]))
    wanted["tie"] = (tie, ties)
    width += ties * to_dbu(lef.macros[tie].width)
    widest = max(to_dbu(lef.macros[cell].width) for cell, count in wanted.values() if count)
    group_cells = sum(count for _, count in wanted.values())

    # Collect what rows may not hold
    halo_x, halo_y = (to_dbu(value) for value in halo_pair(settings))
    keep_outs = []
    for component in design.components.values():
        macro = lef.macros[component.cell]
        if macro.cell_class.startswith("BLOCK"):
            box = [to_dbu(value) for value in layout_db.component_box(component, macro)]
            keep_outs.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
    blocked = hard_blockages(sections) + sections.regions.get(RING_REGION, [])
    blocked += [box for name, boxes in sections.regions.items() if name.startswith(STRIP_REGION) for box in boxes]
    keep_outs += [tuple(to_dbu(value) for value in box) for box in blocked]
    rows = []
    for statement, box in zip(design.rows, layout_db.row_boxes(design)):
        site = design.site_sizes.get(statement[2], (0.0, 0.0))[0]
        rows.append(tuple(to_dbu(value) for value in box) + (to_dbu(site),))

    # Measure the free row in each window, in whole sites
    # A stretch counts only if it holds the group's widest cell, since the flow skips
    # shorter ones when it places a group.
    def free_length(window):
        free = 0
        for row_x0, row_y0, row_x1, row_y1, site in rows:
            if row_y0 < window[1] or row_y1 > window[3] or not site:
                continue
            pieces = [(max(window[0], row_x0), min(window[2], row_x1))]
            for x0, y0, x1, y1 in keep_outs:
                if y0 >= row_y1 or y1 <= row_y0:
                    continue
                remaining = []
                for start, end in pieces:
                    if x1 <= start or x0 >= end:
                        remaining.append((start, end))
                        continue
                    if x0 > start:
                        remaining.append((start, x0))
                    if x1 < end:
                        remaining.append((x1, end))
                pieces = remaining
            for start, end in pieces:
                start = row_x0 + -(-(start - row_x0) // site) * site
                end = row_x0 + ((end - row_x0) // site) * site
                if end - start >= widest:
                    free += end - start
        return free

    # Lay the grid over the core
    if settings.get("CORE_AREA") and len(settings["CORE_AREA"].split()) == 4:
        core = [to_dbu(float(value)) for value in settings["CORE_AREA"].split()]
    else:
        core = [to_dbu(value) for value in design.core]
    pitch = to_dbu(float(settings["SPARE_PITCH"]))
    reach = to_dbu(float(settings["SPARE_REACH"]))
    windows = {}
    row_index = 0
    while core[1] + pitch // 2 + row_index * pitch < core[3]:
        column = 0
        while core[0] + pitch // 2 + column * pitch < core[2]:
            x = core[0] + pitch // 2 + column * pitch
            y = core[1] + pitch // 2 + row_index * pitch
            window = (max(core[0], x - reach), max(core[1], y - reach),
                      min(core[2], x + reach), min(core[3], y + reach))
            windows[(row_index, column)] = (window, free_length(window))
            column += 1
        row_index += 1

    # Sort the spares by grid point
    problems = []
    members = {}
    spares = []
    for component in design.components.values():
        name = clean(component.name)
        if not name.startswith("spare_"):
            continue
        spare = check_cell_count.spare_of(name, component.cell, (kinds, tie))
        if spare is None:
            problems.append(f"{name} ({component.cell}) fits no spare of SPARE_GROUP")
            continue
        row_index, column, kind, index = spare
        if kind == "tie" and index >= ties:
            problems.append(f"{name} is tie {index}, but a group has {ties} ties")
            continue
        members.setdefault((row_index, column), set()).add((kind, index))
        spares.append((name, component, (row_index, column)))
    if not spares:
        problems.insert(0, "the DEF holds no spare cell")

    # Give every point with room one complete group, and no other point any
    free_points = 0
    groups = 0
    for point, (window, free) in sorted(windows.items()):
        label = f"r{point[0]:02d}_c{point[1]:02d}"
        present = members.get(point, set())
        if free < width:
            if present:
                problems.append(f"{label} holds {len(present)} spares, but its window has only "
                                f"{free / design.dbu:.2f} um of free row against {width / design.dbu:.2f} um")
            continue
        free_points += 1
        if not present:
            problems.append(f"{label} has no group ({free / design.dbu:.2f} um of free row)")
            continue
        missing = [f"{kind}_{index}" for kind, (_, count) in wanted.items() for index in range(count)
                   if (kind, index) not in present]
        if missing:
            problems.append(f"{label} lacks {', '.join(missing)}")
        else:
            groups += 1

    # Keep each spare fixed inside its own window and off the mouths and the fence
    fence = [tuple(to_dbu(value) for value in box) for box in sections.regions.get(RING_REGION, [])]
    blockages = [tuple(to_dbu(value) for value in box) for box in hard_blockages(sections)]
    for name, component, point in spares:
        box = tuple(to_dbu(value) for value in layout_db.component_box(component, lef.macros[component.cell]))
        if component.status != "FIXED":
            problems.append(f"{name} is {component.status}, not FIXED")
        if point not in windows:
            problems.append(f"{name} names no grid point")
        elif not contains(windows[point][0], box, 0):
            problems.append(f"{name} at {component.x:.2f} {component.y:.2f} um lies outside the window "
                            f"of r{point[0]:02d}_c{point[1]:02d}")
        if any(overlaps(box, other) for other in blockages):
            problems.append(f"{name} stands in a hard placement blockage")
        if any(overlaps(box, other) for other in fence):
            problems.append(f"{name} stands in the ring fence")
    counts = (f"{len(windows)} grid points at {pitch / design.dbu:g} um, {free_points} with free sites, "
              f"{groups} complete groups of {group_cells} cells, {len(spares)} spare cells")
    if problems:
        report.add("spare_grid", False, f"{counts}; {listing(problems)}")
    else:
        report.add("spare_grid", True, f"{counts}, all fixed inside their windows")


# Channel mouths

def mouth_boxes(design, lef, settings):
    """The data channels' mouths as flow/floorplan.tcl cuts them, or a reason why they cannot be found."""
    found = {}
    for key, pattern in DATA_MACROS.items():
        matches = [component for component in design.components.values()
                   if any(fnmatch.fnmatch(component.cell, cell) for cell in DATA_MACRO_CELLS)
                   and fnmatch.fnmatch(clean(component.name), pattern)]
        if len(matches) != 1:
            return None, f"{len(matches)} data macros ({', '.join(DATA_MACRO_CELLS)}) match {pattern}, not one"
        found[key] = matches[0]
    macro = lef.macros[found["even0"].cell]
    depth = float(settings["MOUTH_DEPTH"])
    halo_x = halo_pair(settings)[0]
    west_x = found["even0"].x
    east_x = found["odd0"].x
    south = found["even0"].y + macro.height
    north = found["even1"].y
    return [("west", (west_x + macro.width - depth, south, west_x + macro.width + halo_x, north)),
            ("east", (east_x - halo_x, south, east_x + depth, north))], None


def column_mouth_boxes(design, lef, settings, column):
    """The mouths of the column's DATA_CHANNELS as flow/floorplan_dual.tcl cuts them, from the placed macros."""
    boxes = {clean(component.name): layout_db.component_box(component, lef.macros[component.cell])
             for component in design.components.values()
             if lef.macros[component.cell].cell_class.startswith("BLOCK")}
    channels = {group: (south, north, west) for group, south, north, west in
                column_channels(column, boxes, core_setting(settings))}
    depth = float(settings["MOUTH_DEPTH"])
    halo_x = halo_pair(settings)[0]
    mouths = []
    for group in settings.get("DATA_CHANNELS", "").split():
        if group not in channels:
            return None, f"a macro of the {group} group is not in the DEF"
        south, north, west = channels[group]
        if north <= south:
            return None, (f"the {group} channel runs from y = {south:.2f} to {north:.2f} um, "
                          "so its macros are out of order")
        mouths.append((group, (west - halo_x, south, west + depth, north)))
    return mouths, None


def check_channel_mouths(design, lef, settings, sections, column, report):
    if not settings.get("MOUTH_DEPTH", "").strip():
        report.skip("channel_mouths", "MOUTH_DEPTH is not set in the settings, so no mouth is expected")
        return
    needed(settings, ("MACRO_PLACE_HALO",), "MOUTH_DEPTH is set")
    if column and not settings.get("DATA_CHANNELS", "").strip():
        report.skip("channel_mouths", "DATA_CHANNELS names no channel of the column, so no mouth is expected")
        return
    if column:
        mouths, reason = column_mouth_boxes(design, lef, settings, column)
    else:
        mouths, reason = mouth_boxes(design, lef, settings)
    if mouths is None:
        report.add("channel_mouths", False, reason)
        return

    # Let the read-bank strips through, with their registers and fillers
    strip_boxes = []
    strip_cells = set()
    if settings.get("READ_STRIP_ROWS", "").strip():
        strips = find_strips(design, lef, settings)[0]
        strip_boxes = [strip.box for strip in strips if strip.box]
        strip_cells = {id(component) for strip in strips for found in strip.registers.values()
                       for component in found}

    # Judge movable cells only once they stand on the rows
    off_rows = placed_off_rows(design, lef)
    rows = layout_db.row_boxes(design)
    blockages = hard_blockages(sections)
    problems = []
    strip_rows = 0
    for side, mouth in mouths:
        inner = shrink(mouth)
        entering = []
        for row in rows:
            if not overlaps(row, inner):
                continue
            part = (max(row[0], mouth[0]), row[1], min(row[2], mouth[2]), row[3])
            if any(contains(box, part) for box in strip_boxes):
                strip_rows += 1
            else:
                entering.append(row)
        if entering:
            problems.append(f"{plural(len(entering), 'row')} in the {side} mouth, first at y = {entering[0][1]:.2f} um")
        if not strip_boxes and not any(contains(blockage, mouth) for blockage in blockages):
            problems.append(f"no hard placement blockage covers the {side} mouth")

        # Off the strips the mouth must stay under hard blockages, which flow/read_strip.tcl cuts in pieces
        bare = pieces_outside(mouth, blockages + strip_boxes) if strip_boxes else []
        if bare:
            problems.append(f"no hard placement blockage covers {plural(len(bare), 'part')} of the {side} mouth "
                            f"off the strips, first x = {bare[0][0]:.2f} to {bare[0][2]:.2f} um, "
                            f"y = {bare[0][1]:.2f} to {bare[0][3]:.2f} um")

        # Fillers and antenna diodes count too, since the routed layout has none there
        intruders = []
        for component in design.components.values():
            macro = lef.macros[component.cell]
            if not macro.cell_class.startswith("CORE") or component.status == "UNPLACED":
                continue
            if component.status == "PLACED" and off_rows:
                continue
            box = layout_db.component_box(component, macro)
            if not overlaps(box, inner):
                continue
            if (id(component) in strip_cells or FILL_CELL.match(component.cell)) \
                    and any(contains(strip_box, box) for strip_box in strip_boxes):
                continue
            intruders.append(f"{clean(component.name)} ({component.cell})")
        if intruders:
            problems.append(f"{plural(len(intruders), 'cell')} in the {side} mouth: {', '.join(intruders[:5])}")
    if column:
        detail = "; ".join(f"{side} x = {box[0]:.2f} to {box[2]:.2f} um, y = {box[1]:.2f} to {box[3]:.2f} um"
                           for side, box in mouths)
    else:
        boxes = ", ".join(f"{side} {box[0]:.2f} to {box[2]:.2f}" for side, box in mouths)
        detail = f"{boxes} um by {mouths[0][1][1]:.2f} to {mouths[0][1][3]:.2f} um"
    if problems:
        report.add("channel_mouths", False, f"{detail}: {listing(problems)}")
        return
    if strip_boxes:
        rows_text = f"no rows but the strips' {strip_rows}" if strip_rows else "no rows"
        detail += (f": {rows_text}, under hard placement blockages off the strips, no cells but the strips' "
                   "registers and fillers")
    else:
        detail += ": no rows, each under a hard placement blockage, no cells"
    if off_rows:
        detail += f"; {off_rows} cells are off the rows (not legalized yet), so only fixed cells were judged"
    report.add("channel_mouths", True, detail)


# Read-bank strips

class Strip:
    def __init__(self, macro_name, bus):
        self.macro_name = macro_name
        self.bus = bus
        self.box = None
        self.sites = None
        self.pins = {}
        self.registers = {}
        self.strays = []
        self.problem = None


def find_strips(design, lef, settings):
    """Each macro's strip as flow/read_strip.tcl builds it, with its read pins and registers."""
    needed(settings, ("READ_STRIP_MACROS", "READ_STRIP_REGISTERS", "READ_STRIP_REACH", "MACRO_PLACE_HALO"),
           "READ_STRIP_ROWS is set")
    macro_names = settings["READ_STRIP_MACROS"].split()
    buses = settings["READ_STRIP_REGISTERS"].split()
    if len(macro_names) != len(buses):
        raise layout_db.ParseError(f"READ_STRIP_MACROS names {len(macro_names)} macros, "
                                   f"but READ_STRIP_REGISTERS {len(buses)} register buses")
    rows = int(settings["READ_STRIP_ROWS"])
    halo_y = halo_pair(settings)[1]
    site_width, row_height = design.site_sizes.get(design.rows[0][2], (0.0, 0.0))
    if not row_height:
        raise layout_db.ParseError(f"no size for site {design.rows[0][2]} in the LEFs")
    core = design.core
    by_name = {clean(component.name): component for component in design.components.values()}

    # Match registers by bus and bit, e.g. u_read_bank_even.way0_held[52]$_DFF_PN0_
    strips = [Strip(macro_name, bus) for macro_name, bus in zip(macro_names, buses)]
    patterns = [(re.compile(re.escape(strip.bus) + r"\[(\d+)\](\$\S*)?$"), strip) for strip in strips]
    for name, component in by_name.items():
        for pattern, strip in patterns:
            match = pattern.match(name)
            if match:
                strip.registers.setdefault(int(match.group(1)), []).append(component)

    for strip in strips:
        component = by_name.get(strip.macro_name)
        if component is None or not lef.macros[component.cell].cell_class.startswith("BLOCK"):
            strip.problem = f"no macro {strip.macro_name} in the DEF"
            continue
        macro = lef.macros[component.cell]
        box = layout_db.component_box(component, macro)

        # Start at the first whole row beyond the halo on the pin side
        side = macro_pin_side(component, macro, box)
        if side == "north":
            bottom = core[1] + math.ceil((box[3] + halo_y - core[1]) / row_height - 1e-6) * row_height
        elif side == "south":
            bottom = core[1] + (math.floor((box[1] - halo_y - core[1]) / row_height + 1e-6) - rows) * row_height
        else:
            strip.problem = f"{strip.macro_name} has its pins on the {side or 'no'} edge, not north or south"
            continue
        strip.box = (box[0], round(bottom, 3), box[2], round(bottom + rows * row_height, 3))
        first = math.ceil((box[0] - core[0]) / site_width - 1e-6)
        end = math.floor((box[2] - core[0]) / site_width + 1e-6)
        strip.sites = (round(core[0] + first * site_width, 3), round(core[0] + end * site_width, 3))

        # Place each read pin
        for pin_name, pin in macro.pins.items():
            match = READ_PIN.match(pin_name)
            if not match or not pin.rects:
                continue
            corners = [layout_db.place_point(component, macro, x, y)
                       for _, x1, y1, x2, y2 in pin.rects for x, y in ((x1, y1), (x2, y2))]
            strip.pins[int(match.group(1))] = (min(x for x, _ in corners), min(y for _, y in corners),
                                               max(x for x, _ in corners), max(y for _, y in corners))
        if not strip.pins:
            strip.problem = f"{strip.macro_name} ({component.cell}) has no A_DOUT pins"
    return strips, row_height


def row_gaps(rows, strip, row_height, count):
    """Stretches of the strip's rows, inside its whole sites, that no row covers."""
    gaps = []
    for index in range(count):
        y = strip.box[1] + index * row_height
        spans = sorted((row[0], row[2]) for row in rows if abs(row[1] - y) < 0.002)
        start = strip.sites[0]
        for left, right in spans + [(strip.sites[1], strip.sites[1])]:
            if left > start + 0.002:
                gaps.append(f"no row over x = {start:.2f} to {min(left, strip.sites[1]):.2f} um at y = {y:.2f} um")
            start = max(start, right)
            if start >= strip.sites[1] - 0.002:
                break
    return gaps


def check_read_strip(design, lef, settings, report):
    if not settings.get("READ_STRIP_ROWS", "").strip():
        report.skip("read_strip", "READ_STRIP_ROWS is not set in the settings, so no read-bank strip is expected")
        return
    strips, row_height = find_strips(design, lef, settings)
    count = int(settings["READ_STRIP_ROWS"])
    reach = float(settings["READ_STRIP_REACH"])
    rows = layout_db.row_boxes(design)
    off_rows = placed_off_rows(design, lef)
    owners = {id(component): strip for strip in strips for found in strip.registers.values() for component in found}

    for strip in strips:
        if strip.problem:
            report.add("read_strip", False, strip.problem)
            continue
        problems = []

        # Find one register for each read pin
        bits = sorted(strip.pins)
        missing = [bit for bit in bits if bit not in strip.registers]
        doubled = [bit for bit in bits if len(strip.registers.get(bit, [])) > 1]
        unmatched = [bit for bit in strip.registers if bit not in strip.pins]
        if missing:
            problems.append(f"{plural(len(missing), 'register')} missing: "
                            + ", ".join(f"{strip.bus}[{bit}]" for bit in missing[:5]))
        if doubled:
            problems.append(f"{plural(len(doubled), 'bit')} with more than one register, first {strip.bus}[{doubled[0]}]")
        if unmatched:
            problems.append(f"registers {strip.bus}[{min(unmatched)}] and up have no A_DOUT pin")

        # Hold every register inside the strip and near its own pin
        outside = []
        far = []
        worst = (-1.0, None)
        for bit, found in sorted(strip.registers.items()):
            for component in found:
                name = clean(component.name)
                box = layout_db.component_box(component, lef.macros[component.cell])
                if component.status == "UNPLACED" or not contains(strip.box, box):
                    outside.append(f"{name} at {component.x:.2f} {component.y:.2f} um")
                if component.status == "UNPLACED" or bit not in strip.pins:
                    continue
                distance = box_distance(box, strip.pins[bit])
                if distance > worst[0]:
                    worst = (distance, name)
                if distance > reach + 0.001:
                    far.append(f"{name} {distance:.1f} um from A_DOUT[{bit}]")
        if outside:
            problems.append(f"{plural(len(outside), 'register')} outside the strip: {', '.join(outside[:3])}")
        if far:
            problems.append(f"{plural(len(far), 'register')} beyond {reach:g} um: {', '.join(far[:3])}")

        # Keep every other cell but fillers out
        strangers = []
        inner = shrink(strip.box)
        for component in design.components.values():
            macro = lef.macros[component.cell]
            if not macro.cell_class.startswith("CORE") or component.status == "UNPLACED":
                continue
            if owners.get(id(component)) is strip or FILL_CELL.match(component.cell):
                continue
            if component.status == "PLACED" and off_rows:
                continue
            if overlaps(layout_db.component_box(component, macro), inner):
                strangers.append(f"{clean(component.name)} ({component.cell})")
        if strangers:
            problems.append(f"{plural(len(strangers), 'other cell')} in the strip: {', '.join(strangers[:3])}")

        # Lay rows over the strip's whole width, the mouth included
        gaps = row_gaps(rows, strip, row_height, count)
        if gaps:
            problems.append(listing(gaps, 2))

        where = (f"y = {strip.box[1]:.2f} to {strip.box[3]:.2f} um, x = {strip.sites[0]:.2f} to "
                 f"{strip.sites[1]:.2f} um")
        placed = sum(len(found) for bit, found in strip.registers.items() if bit in strip.pins)
        counts = f"{strip.macro_name}: {placed} of {len(bits)} registers of {strip.bus}"
        reach_text = f"worst reach {worst[0]:.1f} um ({worst[1]}; limit {reach:g} um)" if worst[1] else "no reach"
        if problems:
            report.add("read_strip", False, f"{counts}, {reach_text}; strip {where}: {listing(problems)}")
            continue
        detail = f"{counts} in {count} rows at {where}, {reach_text}, no other cells"
        if off_rows:
            detail += f" ({off_rows} cells off the rows, so only fixed ones were judged)"
        report.add("read_strip", True, detail)


# Ring fence

def ring_stretch(path):
    """(first, last) pin centre of the pin-order stretch that holds ring_clk."""
    if not os.path.isfile(path):
        raise layout_db.ParseError(f"pin order {path} not found")
    stretch = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "stretch" and len(words) >= 4:
                stretch = (float(words[2]), float(words[3]))
            elif words[0] == RING_CLOCK:
                if stretch is None:
                    raise layout_db.ParseError(f"{path} lists {RING_CLOCK} ahead of any stretch")
                return stretch
    raise layout_db.ParseError(f"{path} does not list {RING_CLOCK}")


def clock_registers(design, lef, port):
    """Flip-flops and latches whose clock pin the port reaches through buffers, inverters and clock gates."""
    pin_net = {}
    start = None
    for net in design.nets.values():
        for instance, pin in net.connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN" and clean(pin) == port:
                start = net
    registers = {}
    seen = set()
    frontier = [start] if start else []
    while frontier:
        net = frontier.pop()
        if net.name in seen:
            continue
        seen.add(net.name)
        for instance, pin in net.connections:
            component = design.components.get(instance)
            if component is None:
                continue
            cell = component.cell
            macro = lef.macros[cell]
            if FLOP_CELL.match(cell) or LATCH_CELL.match(cell):
                if pin in CLOCK_PINS:
                    registers[clean(instance)] = component
                continue
            passes = CLOCK_GATE_CELL.match(cell) and pin == "CLK"
            passes = passes or (PASS_CELL.match(cell) and macro.pins.get(pin) is not None
                                and macro.pins[pin].direction == "INPUT")
            if not passes:
                continue
            for name, output in macro.pins.items():
                if output.direction == "OUTPUT" and (instance, name) in pin_net:
                    frontier.append(pin_net[(instance, name)])
    return registers, start is not None


def check_ring_fence(design, lef, settings, sections, report):
    if not settings.get("RING_REGISTER_DEPTH", "").strip():
        report.skip("ring_fence", "RING_REGISTER_DEPTH is not set in the settings, so no ring fence is expected")
        return
    needed(settings, ("RING_REGISTER_REACH", "PIN_ORDER", "CORE_AREA"), "RING_REGISTER_DEPTH is set")

    # Rebuild the fence from the ring pins' stretch
    first, last = ring_stretch(settings["PIN_ORDER"])
    west, south = (float(value) for value in settings["CORE_AREA"].split()[:2])
    reach = float(settings["RING_REGISTER_REACH"])
    north = float(settings["CORE_AREA"].split()[3])
    expected = (west, max(south, first - reach), west + float(settings["RING_REGISTER_DEPTH"]),
                min(north, last + reach))
    text = f"x = {expected[0]:.2f} to {expected[2]:.2f} um, y = {expected[1]:.2f} to {expected[3]:.2f} um"
    boxes = sections.regions.get(RING_REGION)
    if not boxes:
        report.add("ring_fence", False, f"no REGION {RING_REGION}; expected {text}")
        return
    problems = []
    if len(boxes) != 1 or not (contains(boxes[0], expected) and contains(expected, boxes[0])):
        found = "; ".join(f"x = {box[0]:.2f} to {box[2]:.2f} um, y = {box[1]:.2f} to {box[3]:.2f} um" for box in boxes)
        problems.append(f"REGION {RING_REGION} is {found}, not {text}")

    # Hold every ring_clk register to the fence
    members = set()
    named = [name for name, (_, region) in sections.groups.items() if region == RING_REGION]
    if not named:
        problems.append(f"no GROUP on REGION {RING_REGION}")
    for name in named:
        members |= sections.groups[name][0]
    registers, found = clock_registers(design, lef, RING_CLOCK)
    if not found:
        problems.append(f"no net on the {RING_CLOCK} pin")
    elif not registers:
        problems.append(f"{RING_CLOCK} reaches no register")
    outside_group = sorted(set(registers) - members)
    if named and outside_group:
        problems.append(f"{plural(len(outside_group), RING_CLOCK + ' register')} not in the group, "
                        f"first {outside_group[0]}")
    outside = []
    for name, component in sorted(registers.items()):
        box = layout_db.component_box(component, lef.macros[component.cell])
        if component.status == "UNPLACED" or not any(contains(region, box) for region in boxes):
            outside.append(f"{name} at {component.x:.2f} {component.y:.2f} um")
    if outside:
        problems.append(f"{plural(len(outside), RING_CLOCK + ' register')} outside the fence: {', '.join(outside[:3])}")

    # Keep spares out of it
    spares = [clean(component.name) for component in design.components.values()
              if clean(component.name).startswith("spare_")
              and any(overlaps(layout_db.component_box(component, lef.macros[component.cell]), shrink(region))
                      for region in boxes)]
    if spares:
        problems.append(f"{plural(len(spares), 'spare cell')} in the fence: {', '.join(spares[:5])}")
    if problems:
        report.add("ring_fence", False, listing(problems))
    else:
        report.add("ring_fence", True, f"{len(registers)} {RING_CLOCK} registers in the group and inside "
                   f"{text}; no spare cells in it")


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
    parser.add_argument("--settings", action="append",
                        help="the flow's settings (make syntax), more than once for a level's own settings "
                             "over the base's (default flow/settings.mk)")
    parser.add_argument("--flow-dir", default="flow", help="folder of the flow's Tcl scripts")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files (the kit's are read anyway)")
    parser.add_argument("--only", help="comma-separated checks to run, of " + ", ".join(CHECK_GROUPS))
    args = parser.parse_args()
    args.def_file = args.def_file or args.placed
    args.settings = args.settings or ["flow/settings.mk"]
    if not args.def_file:
        parser.error("give the placed DEF")
    only = list(CHECK_GROUPS)
    if args.only:
        only = [name.strip() for name in args.only.split(",") if name.strip()]
        unknown = [name for name in only if name not in CHECK_GROUPS]
        if unknown or not only:
            parser.error(f"unknown checks {', '.join(unknown) or '(none given)'}; "
                         f"choose from {', '.join(CHECK_GROUPS)}")
        print(f"running only {', '.join(only)}", flush=True)

    report = Report()
    try:
        lef_files = layout_db.kit_lef_files() + args.lef
        print(f"reading {len(lef_files)} LEF files", flush=True)
        lef = layout_db.read_lefs(lef_files)
        print(f"reading {', '.join(args.settings)}", flush=True)
        settings = read_settings_files(args.settings)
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

        sections = read_sections(args.def_file, design)
        column = macro_column(settings)
        if column:
            print(f"macro column of {plural(len(column), 'group')}, south to north: "
                  + ", ".join(group for group, _ in column), flush=True)
        rows = None if column else macro_rows(settings)
        if rows:
            print(f"macro rows, {rows['order']}: tags " + ", ".join(pair for pair, _ in rows["tags"])
                  + ", data " + ", ".join(pair for pair, _ in rows["data"]), flush=True)
        checks = {
            "outline": lambda: check_outline(design, lef, settings, column, rows, report),
            "macros": lambda: check_macros(design, lef, settings, column, rows, report),
            "pins": lambda: check_pins(design, column, report),
            "scan": lambda: check_scan(design, lef, report),
            "layers": lambda: check_layers(design, settings, args.flow_dir, report),
            "spare_grid": lambda: check_spare_grid(design, lef, settings, sections, report),
            "channel_mouths": lambda: check_channel_mouths(design, lef, settings, sections, column, report),
            "read_strip": lambda: check_read_strip(design, lef, settings, report),
            "ring_fence": lambda: check_ring_fence(design, lef, settings, sections, report),
        }
        for name in only:
            checks[name]()
    except (layout_db.ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FLOORPLAN CHECK CANNOT RUN: {type(error).__name__}: {error}", flush=True)
        return 2

    failures = report.failures
    skipped = f", {len(report.skipped)} not applicable" if report.skipped else ""
    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} of {len(report.results)} checks failed{skipped}: "
              + ", ".join(dict.fromkeys(name for name, _, _ in failures)))
        return 1
    if not report.results:
        print(f"FLOORPLAN CHECK CANNOT RUN: no check applies{skipped}")
        return 2
    print(f"FLOORPLAN CHECK PASS: {len(report.results)} checks{skipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
