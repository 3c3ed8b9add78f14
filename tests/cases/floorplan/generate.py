#!/usr/bin/env python3
"""Small floorplan cases for the layout checks

Writes good.def, a placed floorplan with one facing pair of
RM_IHPSG13_1P_256x48 macros that meets every floorplan and scan target,
and one DEF for each defect next to it. good_spares.def has the block's
own core, macros, channel mouths and ring fence with a spare group at
each grid point of settings_spares.mk that has room, and its defects stand
next to it. good_strip.def adds the read-bank strips of settings_strip.mk
along the four data macros, read with settings_spares.mk first.
good_column.def has the dual-core derivative's macro column, mouths, pins
and ring fence for settings_column.mk, with its defects next to it.
good_rows.def has the 32 KB derivative's tag row against the north edge
with the data pairs below, its mouths, pins and ring fence for
settings_rows.mk, good_rows_data_north.def the other order for
settings_rows_data_north.mk, and their defects stand next to them. Run it
from this folder.
"""

import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import layout_db  # noqa: E402

DBU = 1000
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN = 20.0
HALO = 10.0
CHANNEL = 110.0
MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
MACRO_WIDTH = 596.48
MACRO_HEIGHT = 118.78
FLOP = "sg13g2_sdfrbpq_1"
FLOP_WIDTH = 16.8
LATCH = "sg13g2_dllrq_1"
CHAINS = 8
FLOPS = 245
RING_FLOPS = 10

SOUTH_PINS = (
    [f"ld0_req_vaddr[{bit}]" for bit in range(4)] + ["ld0_req_valid", "ld0_req_ready"]
    + [f"ld1_req_vaddr[{bit}]" for bit in range(4)] + ["ld1_req_valid", "ld1_req_ready"]
    + [f"st_req_data[{bit}]" for bit in range(4)] + ["st_req_valid", "st_idle"]
    + ["mmu_req_valid", "mmu_req_ready", "mmu_rsp_valid"]
    + ["clk", "rst_n"]
    + ["axi_arvalid", "axi_arready", "axi_rvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_bvalid"]
    + ["ace_acvalid", "ace_acready", "ace_crvalid", "ace_cdvalid"]
)
WEST_PINS = (
    ["ring_clk", "ring_rst_n", "ring_shift", "ring_update", "ring_capture", "ring_in", "ring_out",
     "scan_en", "scan_mode"]
    + [f"scan_in[{index}]" for index in range(CHAINS)] + [f"scan_out[{index}]" for index in range(CHAINS)]
)


def dbu(value):
    return int(round(value * DBU))


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


def build(rows=115, sites=1449, lower_orient="FS", south_pins=SOUTH_PINS, west_pins=WEST_PINS,
          chain_lengths=None, lockup=True, intruder=False, routed_layer=None, extra_cells=0,
          unknown_cell=False, scan_section=False, buffered=False, cut_rows=True):
    core_width = sites * SITE_WIDTH
    core_height = rows * ROW_HEIGHT
    die = (0.0, 0.0, core_width + 2 * MARGIN, core_height + 2 * MARGIN)
    core = (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN l1d ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", "",
             f"DIEAREA ( 0 0 ) ( {dbu(die[2])} {dbu(die[3])} ) ;"]
    # Place the macro pair in the north of the core
    macro_x = snap(core[0] + (core_width - MACRO_WIDTH) / 2, SITE_WIDTH)
    upper_y = snap(core[3] - HALO - MACRO_HEIGHT, 0.01)
    lower_y = upper_y - CHANNEL - MACRO_HEIGHT
    components = [("u_sram_lower", MACRO, macro_x, lower_y, lower_orient, "FIXED"),
                  ("u_sram_upper", MACRO, macro_x, upper_y, "N", "FIXED")]

    # Cut the rows around each macro and its halo
    keep_outs = [(macro_x - HALO, y - HALO, macro_x + MACRO_WIDTH + HALO, y + MACRO_HEIGHT + HALO)
                 for y in (lower_y, upper_y)]
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        bottom = core[1] + row * ROW_HEIGHT
        segments = [(0, sites)]
        for left, south, right, north in keep_outs:
            if cut_rows and bottom < north and bottom + ROW_HEIGHT > south:
                first = math.floor((left - core[0]) / SITE_WIDTH)
                last = math.ceil((right - core[0]) / SITE_WIDTH)
                segments = [(0, first), (last, sites)]
        for part, (start, end) in enumerate(segments):
            lines.append(f"ROW ROW_{row}_{part} CoreSite {dbu(core[0] + start * SITE_WIDTH)} {dbu(bottom)} "
                         f"{orient} DO {end - start} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;")

    # Chain the flops in the south band
    if chain_lengths is None:
        base = FLOPS // CHAINS
        chain_lengths = [base + (1 if index < FLOPS % CHAINS else 0) for index in range(CHAINS)]
    chains = []
    for index, length in enumerate(chain_lengths):
        if index == CHAINS - 1:
            names = [f"u_core/chain{index}_reg_{bit}" for bit in range(length - RING_FLOPS)]
            names += ["u_lockup_latch"] if lockup else []
            names += [f"u_ring/shift_reg_{bit}" for bit in range(RING_FLOPS)]
        else:
            names = [f"u_core/chain{index}_reg_{bit}" for bit in range(length)]
        chains.append(names)
    cells = [name for chain in chains for name in chain]
    cells += [f"u_hold_{number}" for number in range(extra_cells)]
    if buffered:
        cells += ["u_scan_buffer", "u_core/decoy_buffer", "u_core/shared_inverter", "u_scan_inverter",
                  "u_core/logic_nand"]
    x = core[0] + 20 * SITE_WIDTH
    row = 0
    for name in cells:
        cell = LATCH if name == "u_lockup_latch" else FLOP
        if name.startswith("u_hold_"):
            cell = "sg13g2_dlygate4sd3_1"
        if name in ("u_scan_buffer", "u_core/decoy_buffer"):
            cell = "sg13g2_buf_1"
        if name in ("u_core/shared_inverter", "u_scan_inverter"):
            cell = "sg13g2_inv_1"
        if name == "u_core/logic_nand":
            cell = "sg13g2_nand2_1"
        if name == cells[-1] and unknown_cell:
            cell = "sg13g2_not_a_cell"
        width = {FLOP: FLOP_WIDTH, LATCH: 7.68, "sg13g2_dlygate4sd3_1": 4.32, "sg13g2_buf_1": 1.92,
                 "sg13g2_inv_1": 1.44, "sg13g2_nand2_1": 1.92}.get(cell, 4.0)
        if x + width > core[2] - 20 * SITE_WIDTH:
            row += 1
            x = core[0] + 20 * SITE_WIDTH
        orient = "N" if row % 2 == 0 else "FS"
        components.append((name, cell, x, core[1] + row * ROW_HEIGHT, orient, "PLACED"))
        x = snap(x + width + 2 * SITE_WIDTH, SITE_WIDTH) + (core[0] % SITE_WIDTH)
    if intruder:
        components.append(("u_core/stray_reg", FLOP, macro_x + 100.0,
                           snap(lower_y - HALO / 2, ROW_HEIGHT) + (core[1] % ROW_HEIGHT), "N", "PLACED"))
        chains[0].append("u_core/stray_reg")

    lines += ["", f"COMPONENTS {len(components)} ;"]
    for name, cell, cx, cy, orient, status in components:
        lines.append(f"    - {name} {cell} + {status} ( {dbu(cx)} {dbu(cy)} ) {orient} ;")
    lines.append("END COMPONENTS")

    # Spread the pins along the south and west edges
    pins = []
    pitch = (core_width - 80.0) / max(len(south_pins) - 1, 1)
    for number, name in enumerate(south_pins):
        layer = "Metal2" if number % 2 == 0 else "Metal4"
        pins.append((name, layer, MARGIN + 40.0 + number * pitch, 0.0, "south"))
    for number, name in enumerate(west_pins):
        pins.append((name, "Metal3", 0.0, MARGIN + 20.0 + number * 3.0, "west"))
    lines += ["", f"PINS {len(pins) + 2} ;"]
    for name, layer, px, py, side in pins:
        direction = "OUTPUT" if name.startswith("scan_out") or name in ("ring_out", "st_idle") else "INPUT"
        if side == "south":
            shape = "( -140 0 ) ( 140 840 )"
        else:
            shape = "( 0 -140 ) ( 840 140 )"
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} {shape} + PLACED ( {dbu(px)} {dbu(py)} ) N ;")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"      + PORT + LAYER TopMetal2 ( -2500 -2500 ) ( 2500 2500 ) + PLACED ( 100000 {dbu(die[3] / 2)} ) N ;")
    lines.append("END PINS")

    # Stitch scan_in[i] through each chain to scan_out[i]
    nets = []
    for index, names in enumerate(chains):
        previous = ("PIN", f"scan_in[{index}]")
        for position, name in enumerate(names):
            pin = "D" if name == "u_lockup_latch" else "SCD"
            if buffered and index == 3 and position == 5:
                nets.append((f"scan_net_{index}_buffer", [previous, ("u_core/decoy_buffer", "A"),
                                                           ("u_scan_buffer", "A")]))
                nets.append(("u_core/decoy_net", [("u_core/decoy_buffer", "X")]))
                previous = ("u_scan_buffer", "X")

            # Pass a functional inverter shared with logic, then a second one, as repair leaves them
            if buffered and index == 5 and position == 7:
                nets.append((f"scan_net_{index}_shared", [previous, ("u_core/shared_inverter", "A"),
                                                           ("u_core/logic_nand", "A")]))
                nets.append(("u_core/inverted", [("u_core/shared_inverter", "Y"), ("u_scan_inverter", "A"),
                                                 ("u_core/logic_nand", "B")]))
                previous = ("u_scan_inverter", "Y")
            nets.append((f"scan_net_{index}_{position}", [previous, (name, pin)]))
            previous = (name, "Q")
        nets.append((f"scan_out[{index}]", [previous, ("PIN", f"scan_out[{index}]")]))
    lines += ["", f"NETS {len(nets)} ;"]
    for number, (name, connections) in enumerate(nets):
        text = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        route = ""
        if routed_layer and number == 0:
            route = f" + ROUTED {routed_layer} ( 100000 100000 ) ( 200000 * )"
        lines.append(f"    - {name} {text}{route} + USE SIGNAL ;")
    lines += ["END NETS"]
    if scan_section:
        lines += ["", f"SCANCHAINS {len(chains)} ;"]
        for index, names in enumerate(chains):
            elements = " ".join(f"{name} ( IN {'D' if name == 'u_lockup_latch' else 'SCD'} ) ( OUT Q )"
                                for name in names)
            lines.append(f"    - chain{index} + START PIN scan_in[{index}] + ORDERED {elements}")
            lines.append(f"      + STOP PIN scan_out[{index}] ;")
        lines.append("END SCANCHAINS")
    lines += ["", "END DESIGN", ""]
    return "\n".join(lines)


def settings(rows=115, sites=1449, top_layer="Metal5"):
    core_width = sites * SITE_WIDTH
    core_height = rows * ROW_HEIGHT
    return "\n".join([
        "# Floorplan",
        f"export DIE_AREA = 0 0 {core_width + 2 * MARGIN:.2f} {core_height + 2 * MARGIN:.2f}",
        f"export CORE_AREA = {MARGIN:.2f} {MARGIN:.2f} {MARGIN + core_width:.2f} {MARGIN + core_height:.2f}",
        f"export MACRO_PLACE_HALO = {HALO:g} {HALO:g}",
        "",
        "# Routing",
        "export MIN_ROUTING_LAYER = Metal2",
        f"export MAX_ROUTING_LAYER = {top_layer}",
        "",
    ])


# Spare cells, channel mouths and the ring fence, on the block's own floorplan

CORE = (10.08, 11.34, 2169.12, 1360.80)
CORE_SITES = 4498
CORE_ROWS = 357
STACK_MARGIN = 64.80
DATA_MACRO = ("RM_IHPSG13_1P_512x64_c2_bm_bist", 784.48, 191.34)
TAG_MACRO = ("RM_IHPSG13_1P_256x64_c2_bm_bist", 784.48, 118.78)
PTAG_MACRO = ("RM_IHPSG13_1P_256x48_c2_bm_bist", 596.48, 118.78)
MOUTH_DEPTH = 200.0
RING_FENCE = (CORE[0], CORE[1], CORE[0] + 80.0, 130.0 + 40.0)
# Blockages 5 um wide every 17 um over the window of r03_c03 leave it no stretch that
# holds the spare flip-flop, so that point gets no group.
COMB = [(985.0 + 17.0 * tooth, 975.0, 990.0 + 17.0 * tooth, 1150.0) for tooth in range(10)]
SPARE_PITCH = 300.0
SPARE_REACH = 80.0
SPARE_GROUP = [("inv", "sg13g2_inv_1", 2, 1.44), ("buf", "sg13g2_buf_1", 1, 1.92),
               ("nand2", "sg13g2_nand2_1", 2, 1.92), ("nor2", "sg13g2_nor2_1", 2, 1.92),
               ("and2", "sg13g2_and2_1", 1, 2.40), ("or2", "sg13g2_or2_1", 1, 2.40),
               ("a21oi", "sg13g2_a21oi_1", 1, 2.40), ("o21ai", "sg13g2_o21ai_1", 1, 2.40),
               ("mux2", "sg13g2_mux2_1", 1, 4.80), ("xor2", "sg13g2_xor2_1", 1, 3.36),
               ("flop", "sg13g2_sdfrbp_1", 1, 18.24), ("tie", "sg13g2_tielo", 4, 1.92)]
RING_CELLS = [("u_ring.u_clock_buffer", "sg13g2_buf_8", 7.68), ("u_ring.u_clock_gate.u_cell", "sg13g2_lgcp_1", 7.2)] \
    + [(f"u_ring.shift_reg_{bit}", FLOP, FLOP_WIDTH) for bit in range(4)] \
    + [(f"u_ring.counter_reg_{bit}", FLOP, FLOP_WIDTH) for bit in range(2)]


STRIP_ROWS = 2
STRIP_REACH = 60.0
STRIP_PAIRS = [("u_data_way0_even.u_macro", "u_read_bank_even.way0_held"),
               ("u_data_way1_even.u_macro", "u_read_bank_even.way1_held"),
               ("u_data_way0_odd.u_macro", "u_read_bank_odd.way0_held"),
               ("u_data_way1_odd.u_macro", "u_read_bank_odd.way1_held")]
STRIP_FILLER = ("FILLER_strip_0", "sg13g2_fill_2", 0.96)


def site_span(left, right):
    """First and end site of the core that [left, right] blocks."""
    first = math.floor((left - CORE[0]) / SITE_WIDTH + 1e-9)
    end = math.ceil((right - CORE[0]) / SITE_WIDTH - 1e-9)
    return max(first, 0), min(end, CORE_SITES)


def spare_floorplan():
    """Macro boxes with their names and cells, and the two mouths, as the floorplan places them."""
    west_x = CORE[0] + STACK_MARGIN
    east_x = CORE[2] - STACK_MARGIN - DATA_MACRO[1]
    tag1_y = round(CORE[3] - TAG_MACRO[2], 2)
    tag0_y = round(tag1_y - CHANNEL - TAG_MACRO[2], 2)
    data1_y = round(tag0_y - HALO - DATA_MACRO[2], 2)
    data0_y = round(data1_y - CHANNEL - DATA_MACRO[2], 2)
    macros = [("u_data_way0_even.u_macro", DATA_MACRO, west_x, data0_y, "FS"),
              ("u_data_way1_even.u_macro", DATA_MACRO, west_x, data1_y, "N"),
              ("u_vtag0.u_macro", TAG_MACRO, west_x, tag0_y, "FS"),
              ("u_vtag1.u_macro", TAG_MACRO, west_x, tag1_y, "N"),
              ("u_data_way0_odd.u_macro", DATA_MACRO, east_x, data0_y, "FS"),
              ("u_data_way1_odd.u_macro", DATA_MACRO, east_x, data1_y, "N"),
              ("u_ptag.u_macro", PTAG_MACRO, east_x, round(CORE[3] - PTAG_MACRO[2], 2), "N")]
    south = data0_y + DATA_MACRO[2]
    mouths = [(west_x + DATA_MACRO[1] - MOUTH_DEPTH, south, west_x + DATA_MACRO[1] + HALO, data1_y),
              (east_x - HALO, south, east_x + MOUTH_DEPTH, data1_y)]
    return macros, mouths


def read_pins():
    """Centre x of each A_DOUT pin of the data macro, from the kit's LEF."""
    lef = layout_db.read_lefs(layout_db.kit_lef_files())
    pins = lef.macros[DATA_MACRO[0]].pins
    return [(pins[f"A_DOUT[{bit}]"].rects[0][1] + pins[f"A_DOUT[{bit}]"].rects[0][3]) / 2 for bit in range(64)]


def strip_layout(macros):
    """First row, first and end site of each data macro's strip, beyond its halo on the pin side."""
    strips = {}
    for name, size, x, y, orient in macros:
        if name not in dict(STRIP_PAIRS):
            continue
        if orient == "FS":
            row = math.ceil((y + size[2] + HALO - CORE[1]) / ROW_HEIGHT - 1e-6)
        else:
            row = math.floor((y - HALO - CORE[1]) / ROW_HEIGHT + 1e-6) - STRIP_ROWS
        first = math.ceil((x - CORE[0]) / SITE_WIDTH - 1e-9)
        end = math.floor((x + size[1] - CORE[0]) / SITE_WIDTH + 1e-9)
        strips[name] = (row, first, end, x)
    return strips


def strip_box(strip):
    row, first, end, _ = strip
    return (CORE[0] + first * SITE_WIDTH, CORE[1] + row * ROW_HEIGHT,
            CORE[0] + end * SITE_WIDTH, CORE[1] + (row + STRIP_ROWS) * ROW_HEIGHT)


def cut_out(box, cutters):
    """Pieces of a box left once the cutters are taken out, as flow/read_strip.tcl cuts blockages."""
    pieces = [box]
    for cutter in cutters:
        remaining = []
        for piece in pieces:
            if cutter[0] >= piece[2] or cutter[2] <= piece[0] or cutter[1] >= piece[3] or cutter[3] <= piece[1]:
                remaining.append(piece)
                continue
            x0, y0 = max(piece[0], cutter[0]), max(piece[1], cutter[1])
            x1, y1 = min(piece[2], cutter[2]), min(piece[3], cutter[3])
            remaining += [part for part in ((piece[0], piece[1], piece[2], y0), (piece[0], y1, piece[2], piece[3]),
                                            (piece[0], y0, x0, y1), (x1, y0, piece[2], y1))
                          if part[2] > part[0] and part[3] > part[1]]
        pieces = remaining
    return pieces


def build_spares(drop_point=None, drop_cell=None, move_spare=None, unfixed_spare=None, spares=True,
                 mouth_rows=False, mouth_cell=False, ring_move=None, ring_ungrouped=None,
                 strips=False, strip_rows=True, strip_drop=None, strip_move=None, strip_swap=None,
                 strip_stranger=None):
    macros, mouths = spare_floorplan()
    halos = [(x - HALO, y - HALO, x + size[1] + HALO, y + size[2] + HALO) for _, size, x, y, _ in macros]
    layout = strip_layout(macros) if strips else {}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN l1d ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", "", "DIEAREA ( 0 0 ) ( 2179200 1372140 ) ;"]

    # Cut the rows at the halos and, over whole rows, at the mouths
    free = []
    for row in range(CORE_ROWS):
        bottom = CORE[1] + row * ROW_HEIGHT
        top = bottom + ROW_HEIGHT
        cuts = [site_span(box[0], box[2]) for box in halos if bottom < box[3] and top > box[1]]
        cut_mouths = mouths[1:] if mouth_rows else mouths
        cuts += [site_span(box[0], box[2]) for box in cut_mouths
                 if bottom >= box[1] - 1e-6 and top <= box[3] + 1e-6]
        sites = [True] * CORE_SITES
        for first, end in cuts:
            sites[first:end] = [False] * (end - first)

        # Put the strips' rows back through the mouths
        owned = [(first, end) for strip_row, first, end, _ in layout.values()
                 if strip_row <= row < strip_row + STRIP_ROWS]
        if strip_rows:
            for first, end in owned:
                sites[first:end] = [True] * (end - first)
        orient = "N" if row % 2 == 0 else "FS"
        start = None
        part = 0
        for index in range(CORE_SITES + 1):
            if index < CORE_SITES and sites[index]:
                start = index if start is None else start
                continue
            if start is not None:
                lines.append(f"ROW ROW_{row}_{part} CoreSite {dbu(CORE[0] + start * SITE_WIDTH)} {dbu(bottom)} "
                             f"{orient} DO {index - start} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;")
                part += 1
                start = None

        # Sites that spares may take: not under a halo, a mouth, the comb or the fence
        for box in mouths + COMB + [RING_FENCE]:
            if bottom < box[3] and top > box[1]:
                first, end = site_span(box[0], box[2])
                sites[first:end] = [False] * (end - first)
        for first, end in owned:
            sites[first:end] = [False] * (end - first)
        free.append(sites)

    # Put the ring registers in the fence
    components = [(name, size[0], x, y, orient, "FIXED") for name, size, x, y, orient in macros]
    fence_sites = site_span(RING_FENCE[0], RING_FENCE[2])[1]
    site = 0
    row = 0
    for name, cell, width in RING_CELLS:
        need = round(width / SITE_WIDTH)
        if site + need > fence_sites:
            row += 1
            site = 0
        place_x = 300.0 if name == ring_move else CORE[0] + site * SITE_WIDTH
        orient = "N" if row % 2 == 0 else "FS"
        components.append((name, cell, place_x, CORE[1] + row * ROW_HEIGHT, orient, "PLACED"))
        site += need + 1
    components.append(("u_ring.sync_ack_reg", FLOP, 400.0, CORE[1], "N", "PLACED"))

    # Fill each window that has room for a group, nearest rows first
    group = [(kind, cell, index, width) for kind, cell, count, width in SPARE_GROUP for index in range(count)]
    group_sites = sum(round(width / SITE_WIDTH) for _, _, _, width in group)
    widest = max(round(width / SITE_WIDTH) for _, _, _, width in group)

    # Count the free sites of a window in runs that hold the widest cell
    def room(row, first, end):
        total = 0
        run = 0
        for free_site in free[row][first:end] + [False]:
            if free_site:
                run += 1
                continue
            total += run if run >= widest else 0
            run = 0
        return total

    placed = []
    row_index = 0
    while spares and CORE[1] + SPARE_PITCH / 2 + row_index * SPARE_PITCH < CORE[3]:
        column = 0
        while CORE[0] + SPARE_PITCH / 2 + column * SPARE_PITCH < CORE[2]:
            px = CORE[0] + SPARE_PITCH / 2 + column * SPARE_PITCH
            py = CORE[1] + SPARE_PITCH / 2 + row_index * SPARE_PITCH
            window = (max(CORE[0], px - SPARE_REACH), max(CORE[1], py - SPARE_REACH),
                      min(CORE[2], px + SPARE_REACH), min(CORE[3], py + SPARE_REACH))
            first, end = site_span(window[0], window[2])
            first += CORE[0] + first * SITE_WIDTH < window[0] - 1e-6
            end -= CORE[0] + end * SITE_WIDTH > window[2] + 1e-6
            rows = [row for row in range(CORE_ROWS) if CORE[1] + row * ROW_HEIGHT >= window[1] - 1e-6
                    and CORE[1] + (row + 1) * ROW_HEIGHT <= window[3] + 1e-6]
            if sum(room(row, first, end) for row in rows) >= group_sites:
                queue = list(group)
                for row in sorted(rows, key=lambda row: abs(CORE[1] + (row + 0.5) * ROW_HEIGHT - py)):
                    site = first
                    while queue and site < end:
                        kind, cell, index, width = queue[0]
                        need = round(width / SITE_WIDTH)
                        if site + need <= end and all(free[row][site:site + need]):
                            free[row][site:site + need] = [False] * need
                            placed.append((f"spare_r{row_index:02d}_c{column:02d}_{kind}_{index}", cell,
                                           CORE[0] + site * SITE_WIDTH, CORE[1] + row * ROW_HEIGHT,
                                           "N" if row % 2 == 0 else "FS"))
                            queue.pop(0)
                            site += need
                        else:
                            site += 1
                assert not queue, f"window r{row_index}_c{column} could not hold its group"
            column += 1
        row_index += 1

    # Apply the spare defect
    for name, cell, sx, sy, orient in placed:
        point = name[:len("spare_r00_c00")]
        if point == drop_point or name == drop_cell:
            continue
        status = "PLACED" if name == unfixed_spare else "FIXED"
        if move_spare and name == move_spare[0]:
            sx, sy = move_spare[1], move_spare[2]
            orient = "N" if round((sy - CORE[1]) / ROW_HEIGHT) % 2 == 0 else "FS"
        components.append((name, cell, sx, sy, orient, status))
    if mouth_cell:
        row = math.ceil((mouths[1][1] - CORE[1]) / ROW_HEIGHT) + 4
        components.append(("u_snoop.stray_buffer", "sg13g2_buf_1", mouths[1][0] + 50.0, CORE[1] + row * ROW_HEIGHT,
                           "N" if row % 2 == 0 else "FS", "PLACED"))

    # Put each read pin's register in its macro's strip, even bits in the first row
    registers = {}
    flop_sites = round(FLOP_WIDTH / SITE_WIDTH)
    if strips:
        pin_x = read_pins()
        for macro_name, bus in STRIP_PAIRS:
            row, first, end, macro_x = layout[macro_name]
            for bit in range(64):
                site = round((macro_x + pin_x[bit] - FLOP_WIDTH / 2 - CORE[0]) / SITE_WIDTH)
                site = min(max(site, first), end - flop_sites)
                registers[(bus, bit)] = [row + bit % 2, site]
    if strip_swap:
        first, second = strip_swap
        registers[first], registers[second] = registers[second], registers[first]

    # Move a register beyond its strip, away from the macro, onto sites that nothing holds
    if strip_move:
        macro_name = [name for name, bus in STRIP_PAIRS if bus == strip_move[0]][0]
        row, first, end, _ = layout[macro_name]
        orient = [orient for name, _, _, _, orient in macros if name == macro_name][0]
        place = registers[strip_move]
        place[0] = row + STRIP_ROWS if orient == "FS" else row - 1
        while not all(free[place[0]][place[1]:place[1] + flop_sites]):
            place[1] += 1
    for (bus, bit), (row, site) in sorted(registers.items()):
        if (bus, bit) == strip_drop:
            continue
        components.append((f"{bus}\\[{bit}\\]$_DFF_PN0_", FLOP, CORE[0] + site * SITE_WIDTH,
                           CORE[1] + row * ROW_HEIGHT, "N" if row % 2 == 0 else "FS", "PLACED"))

    # Fill a gap of the first strip inside the west mouth, and put a stranger in it if asked
    if strips:
        bus = STRIP_PAIRS[0][1]
        row, site = registers[(bus, 60)]
        name, cell, width = STRIP_FILLER
        components.append((name, cell, CORE[0] + (site + flop_sites + 1) * SITE_WIDTH, CORE[1] + row * ROW_HEIGHT,
                           "N" if row % 2 == 0 else "FS", "PLACED"))
    if strip_stranger:
        bus = STRIP_PAIRS[0][1]
        row, site = registers[(bus, strip_stranger)]
        components.append(("u_snoop.strip_buffer", "sg13g2_buf_1", CORE[0] + (site + flop_sites + 4) * SITE_WIDTH,
                           CORE[1] + row * ROW_HEIGHT, "N" if row % 2 == 0 else "FS", "PLACED"))
    lines += ["", f"COMPONENTS {len(components)} ;"]
    for name, cell, cx, cy, orient, status in components:
        lines.append(f"    - {name} {cell} + {status} ( {dbu(cx)} {dbu(cy)} ) {orient} ;")
    lines.append("END COMPONENTS")

    # Clock the ring registers from ring_clk, two of them through a clock gate
    lines += ["", "PINS 2 ;"]
    for name, layer, shape, location in (("ring_clk", "Metal3", "( 0 -140 ) ( 840 140 )", "0 40000"),
                                         ("clk", "Metal2", "( -140 0 ) ( 140 840 )", "600000 0")):
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} {shape} + PLACED ( {location} ) N ;")
    lines.append("END PINS")
    flops = [name for name, _, _ in RING_CELLS if name.startswith("u_ring.shift")]
    gated = [name for name, _, _ in RING_CELLS if name.startswith("u_ring.counter")]
    spare_flops = [name for name, cell, _, _, _, _ in components
                   if name.startswith("spare_") and cell.startswith("sg13g2_sdf")]
    nets = [("ring_clk", [("PIN", "ring_clk"), ("u_ring.u_clock_buffer", "A")]),
            ("ring_clk_buffered", [("u_ring.u_clock_buffer", "X"), ("u_ring.u_clock_gate.u_cell", "CLK")]
             + [(name, "CLK") for name in flops]),
            ("ring_clk_gated", [("u_ring.u_clock_gate.u_cell", "GCLK")] + [(name, "CLK") for name in gated]),
            ("clk", [("PIN", "clk"), ("u_ring.sync_ack_reg", "CLK")] + [(name, "CLK") for name in spare_flops])]
    lines += ["", f"NETS {len(nets)} ;"]
    for name, connections in nets:
        text = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {name} {text} + USE {'CLOCK' if 'clk' in name else 'SIGNAL'} ;")
    lines.append("END NETS")

    # Block the mouths, cap the rest of the west channel, and fence the ring registers
    # The strips are cut out of the mouths' blockages.
    strip_boxes = {name: strip_box(strip) for name, strip in layout.items()}
    blocked = [piece for mouth in mouths for piece in cut_out(mouth, strip_boxes.values())]
    lines += ["", f"BLOCKAGES {len(blocked) + len(COMB) + 1} ;"]
    for box in blocked + COMB:
        lines.append(f"    - PLACEMENT RECT ( {dbu(box[0])} {dbu(box[1])} ) ( {dbu(box[2])} {dbu(box[3])} ) ;")
    lines.append(f"    - PLACEMENT + PARTIAL 30 RECT ( {dbu(macros[0][2] - HALO)} {dbu(mouths[0][1])} ) "
                 f"( {dbu(mouths[0][0])} {dbu(mouths[0][3])} ) ;")
    lines += ["END BLOCKAGES", "", f"REGIONS {1 + len(strip_boxes)} ;",
              f"    - ring_registers ( {dbu(RING_FENCE[0])} {dbu(RING_FENCE[1])} ) "
              f"( {dbu(RING_FENCE[2])} {dbu(RING_FENCE[3])} ) ;"]
    for name, box in strip_boxes.items():
        lines.append(f"    - read_strip_{name.replace('.', '_')} ( {dbu(box[0])} {dbu(box[1])} ) "
                     f"( {dbu(box[2])} {dbu(box[3])} ) + TYPE FENCE ;")
    lines.append("END REGIONS")
    members = [name for name in flops + gated if name != ring_ungrouped] + ["u_ring.u_clock_buffer"]
    lines += ["", f"GROUPS {1 + len(strip_boxes)} ;", f"    - ring_registers {' '.join(members)}",
              "      + REGION ring_registers ;"]
    for macro_name, bus in STRIP_PAIRS:
        if macro_name not in layout:
            continue
        region = f"read_strip_{macro_name.replace('.', '_')}"
        names = [f"{bus}\\[{bit}\\]$_DFF_PN0_" for bit in range(64) if (bus, bit) != strip_drop]
        lines += [f"    - {region} {' '.join(names)}", f"      + REGION {region} ;"]
    lines += ["END GROUPS", "", "END DESIGN", ""]
    return "\n".join(lines)


def spare_settings(spares=True, group=True):
    kinds = " ".join(f"{kind}:{cell}:{count}" for kind, cell, count, _ in SPARE_GROUP if kind != "tie")
    text = [
        "# Floorplan",
        "export DIE_AREA = 0 0 2179.20 1372.14",
        f"export CORE_AREA = {CORE[0]:.2f} {CORE[1]:.2f} {CORE[2]:.2f} {CORE[3]:.2f}",
        f"export MACRO_PLACE_HALO = {HALO:g} {HALO:g}",
        f"export MOUTH_DEPTH = {MOUTH_DEPTH:g}",
        "export PIN_ORDER = tests/cases/floorplan/pins_spares.txt",
        "export TIE_FANOUT = 8",
        "export RING_REGISTER_DEPTH = 80",
        "export RING_REGISTER_REACH = 40",
        "",
        "# Scan",
        "export TIE_LOW = sg13g2_tielo",
        "",
    ]
    if spares:
        text += ["# Spare cells", f"export SPARE_PITCH = {SPARE_PITCH:g}", f"export SPARE_REACH = {SPARE_REACH:g}"]
        text += [f"export SPARE_GROUP = {kinds}", ""] if group else [""]
    return "\n".join(text)


STRIP_SETTINGS = "\n".join([
    "# Read-bank strip",
    f"export READ_STRIP_ROWS = {STRIP_ROWS}",
    f"export READ_STRIP_MACROS = {' '.join(macro for macro, _ in STRIP_PAIRS)}",
    f"export READ_STRIP_REGISTERS = {' '.join(bus for _, bus in STRIP_PAIRS)}",
    f"export READ_STRIP_REACH = {STRIP_REACH:g}",
    "",
])

STRIP_OFF_SETTINGS = """# Read-bank strip
export READ_STRIP_ROWS =
"""

PINS_SPARES = """# Ring and scan pins, west edge
stretch west 40 130
ring_clk
ring_rst_n
ring_in
ring_out
scan_en
"""


# The dual-core derivative's macro column against the east edge

COLUMN_CORE = (10.08, 11.34, 1830.24, 1610.28)
COLUMN_SITES = 3792
COLUMN_ROWS = 423
COLUMN_GROUPS = [("ptag", [("u_ptag.u_macro", PTAG_MACRO)]),
                 ("odd", [("u_data_way0_odd.u_macro", DATA_MACRO), ("u_data_way1_odd.u_macro", DATA_MACRO)]),
                 ("tag", [("u_vtag0.u_macro", TAG_MACRO), ("u_vtag1.u_macro", TAG_MACRO)]),
                 ("even", [("u_data_way0_even.u_macro", DATA_MACRO), ("u_data_way1_even.u_macro", DATA_MACRO)])]
COLUMN_CHANNELS = ["odd", "even"]
COLUMN_RING_PINS = (1500.0, 1590.0)
COLUMN_WEST_PINS = ["clk", "rst_n", "ld0_req_valid", "ld1_req_valid", "st_req_valid", "mmu_req_valid"]
COLUMN_RING_PIN_NAMES = ["ring_clk", "ring_in", "ring_out", "scan_en", "scan_in[0]", "scan_out[0]"]
COLUMN_SOUTH_PINS = ["axi_arvalid", "axi_rvalid", "axi_awvalid", "ace_acvalid", "ace_crvalid", "ace_cdvalid"]


def column_core(rows):
    return (COLUMN_CORE[0], COLUMN_CORE[1], COLUMN_CORE[2], round(COLUMN_CORE[1] + rows * ROW_HEIGHT, 2))


def column_floorplan(core):
    """Macros and data-channel mouths as flow/floorplan_dual.tcl places and cuts them."""
    height = sum(size[2] for _, members in COLUMN_GROUPS for _, size in members) + CHANNEL * len(COLUMN_GROUPS)
    gaps = sum(1 for _, members in COLUMN_GROUPS[:-1] if len(members) == 2)
    gap = (core[3] - core[1] - height) / gaps
    macros = []
    mouths = []
    y = core[1]
    for group, members in COLUMN_GROUPS:
        (lower, size), upper = members[0], members[1:]
        macros.append((lower, size, round(core[2] - size[1], 2), round(y, 2), "FS"))
        south = y + size[2]
        west = core[2] - size[1]
        y = south + CHANNEL
        if upper:
            name, size = upper[0]
            macros.append((name, size, round(core[2] - size[1], 2), round(y, 2), "N"))
            west = max(west, core[2] - size[1])
            y += size[2] + gap
        if group in COLUMN_CHANNELS:
            mouths.append((round(west - HALO, 2), round(south, 2), round(west + MOUTH_DEPTH, 2),
                           round(south + CHANNEL, 2)))
    return macros, mouths


def build_column(rows=COLUMN_ROWS, swap=None, move=None, turn=None, mouth_cell=False, mouth_rows=True,
                 mouth_blockage=True, south_pin=None):
    core = column_core(rows)
    die = (0.0, 0.0, round(core[2] + COLUMN_CORE[0], 2), round(core[3] + COLUMN_CORE[1], 2))
    macros, mouths = column_floorplan(core)
    if swap:
        names = [macro[0] for macro in macros]
        first, second = names.index(swap[0]), names.index(swap[1])
        macros[first], macros[second] = (swap[1],) + macros[first][1:], (swap[0],) + macros[second][1:]
    if move:
        macros = [(name, size, x - move[1], y, orient) if name == move[0] else (name, size, x, y, orient)
                  for name, size, x, y, orient in macros]
    if turn:
        macros = [(name, size, x, y, turn[1] if name == turn[0] else orient) for name, size, x, y, orient in macros]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN l1d ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", "", f"DIEAREA ( 0 0 ) ( {dbu(die[2])} {dbu(die[3])} ) ;"]

    def span(left, right):
        first = math.floor((left - core[0]) / SITE_WIDTH + 1e-9)
        end = math.ceil((right - core[0]) / SITE_WIDTH - 1e-9)
        return max(first, 0), min(end, COLUMN_SITES)

    # Cut the rows at the halos and, over whole rows, at the mouths
    halos = [(x - HALO, y - HALO, x + size[1] + HALO, y + size[2] + HALO) for _, size, x, y, _ in macros]
    cut_mouths = mouths if mouth_rows else mouths[:-1]
    for row in range(rows):
        bottom = core[1] + row * ROW_HEIGHT
        top = bottom + ROW_HEIGHT
        cuts = [span(box[0], box[2]) for box in halos if bottom < box[3] and top > box[1]]
        cuts += [span(box[0], box[2]) for box in cut_mouths if bottom >= box[1] - 1e-6 and top <= box[3] + 1e-6]
        start = 0
        part = 0
        orient = "N" if row % 2 == 0 else "FS"
        for first, end in sorted(cuts) + [(COLUMN_SITES, COLUMN_SITES)]:
            if first > start:
                lines.append(f"ROW ROW_{row}_{part} CoreSite {dbu(core[0] + start * SITE_WIDTH)} {dbu(bottom)} "
                             f"{orient} DO {first - start} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;")
                part += 1
            start = max(start, end)

    # Put the ring registers in their fence, at the north end of the west edge
    components = [(name, size[0], x, y, orient, "FIXED") for name, size, x, y, orient in macros]
    fence_row = math.ceil((COLUMN_RING_PINS[0] - 40.0 - core[1]) / ROW_HEIGHT)
    x = core[0]
    row = fence_row
    for name, cell, width in RING_CELLS:
        if x + width > core[0] + 80.0:
            row += 1
            x = core[0]
        components.append((name, cell, x, core[1] + row * ROW_HEIGHT, "N" if row % 2 == 0 else "FS", "PLACED"))
        x += width + SITE_WIDTH

    # Stand a few registers in the logic region
    for index in range(12):
        row = 100 + 2 * (index // 4)
        components.append((f"u_fill.entry_reg_{index}", FLOP, core[0] + 200.0 + (index % 4) * 20.16,
                           core[1] + row * ROW_HEIGHT, "N", "PLACED"))
    if mouth_cell:
        mouth = mouths[0]
        row = math.ceil((mouth[1] - core[1]) / ROW_HEIGHT) + 10
        components.append(("u_read_bank_odd.stray_buffer", "sg13g2_buf_1", mouth[0] + 60.0,
                           core[1] + row * ROW_HEIGHT, "N" if row % 2 == 0 else "FS", "PLACED"))
    lines += ["", f"COMPONENTS {len(components)} ;"]
    for name, cell, cx, cy, orient, status in components:
        lines.append(f"    - {name} {cell} + {status} ( {dbu(cx)} {dbu(cy)} ) {orient} ;")
    lines.append("END COMPONENTS")

    # Put the core side and the ring and scan pins on the west edge, AXI4 and ACE on the south
    pins = []
    for number, name in enumerate(COLUMN_WEST_PINS):
        edge = "south" if name == south_pin else "west"
        pins.append((name, "Metal3" if number % 2 == 0 else "Metal5", edge, 591.0 + 100.0 * number))
    step = (COLUMN_RING_PINS[1] - COLUMN_RING_PINS[0]) / (len(COLUMN_RING_PIN_NAMES) - 1)
    for number, name in enumerate(COLUMN_RING_PIN_NAMES):
        pins.append((name, "Metal3" if number % 2 == 0 else "Metal5", "west", COLUMN_RING_PINS[0] + number * step))
    for number, name in enumerate(COLUMN_SOUTH_PINS):
        pins.append((name, "Metal2" if number % 2 == 0 else "Metal4", "south", 420.0 + 100.0 * number))
    lines += ["", f"PINS {len(pins)} ;"]
    for name, layer, edge, along in pins:
        direction = "OUTPUT" if name in ("ring_out", "scan_out[0]") else "INPUT"
        shape, location = (("( -140 0 ) ( 140 840 )", f"{dbu(along)} 0") if edge == "south"
                           else ("( 0 -140 ) ( 840 140 )", f"0 {dbu(along)}"))
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} {shape} + PLACED ( {location} ) N ;")
    lines.append("END PINS")

    # Clock the ring registers from ring_clk, two of them through a clock gate
    flops = [name for name, _, _ in RING_CELLS if name.startswith("u_ring.shift")]
    gated = [name for name, _, _ in RING_CELLS if name.startswith("u_ring.counter")]
    nets = [("ring_clk", [("PIN", "ring_clk"), ("u_ring.u_clock_buffer", "A")]),
            ("ring_clk_buffered", [("u_ring.u_clock_buffer", "X"), ("u_ring.u_clock_gate.u_cell", "CLK")]
             + [(name, "CLK") for name in flops]),
            ("ring_clk_gated", [("u_ring.u_clock_gate.u_cell", "GCLK")] + [(name, "CLK") for name in gated]),
            ("clk", [("PIN", "clk")] + [(f"u_fill.entry_reg_{index}", "CLK") for index in range(12)])]
    lines += ["", f"NETS {len(nets)} ;"]
    for name, connections in nets:
        text = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {name} {text} + USE CLOCK ;")
    lines.append("END NETS")

    # Block the mouths and fence the ring registers
    blocked = mouths if mouth_blockage else mouths[:-1]
    lines += ["", f"BLOCKAGES {len(blocked)} ;"]
    for box in blocked:
        lines.append(f"    - PLACEMENT RECT ( {dbu(box[0])} {dbu(box[1])} ) ( {dbu(box[2])} {dbu(box[3])} ) ;")
    fence = (core[0], COLUMN_RING_PINS[0] - 40.0, core[0] + 80.0, min(core[3], COLUMN_RING_PINS[1] + 40.0))
    members = [name for name, _, _ in RING_CELLS]
    lines += ["END BLOCKAGES", "", "REGIONS 1 ;",
              f"    - ring_registers ( {dbu(fence[0])} {dbu(fence[1])} ) ( {dbu(fence[2])} {dbu(fence[3])} ) ;",
              "END REGIONS", "", "GROUPS 1 ;", f"    - ring_registers {' '.join(members)}",
              "      + REGION ring_registers ;", "END GROUPS", "", "END DESIGN", ""]
    return "\n".join(lines)


def column_settings(rows=COLUMN_ROWS, outline_only=False):
    core = column_core(rows)
    text = ["# Floorplan",
            f"export DIE_AREA = 0 0 {core[2] + COLUMN_CORE[0]:.2f} {core[3] + COLUMN_CORE[1]:.2f}",
            f"export CORE_AREA = {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}", ""]
    if outline_only:
        return "\n".join(text)
    groups = " ".join(f"{group}={','.join(name for name, _ in members)}" for group, members in COLUMN_GROUPS)
    text[-1:] = [f"export MACRO_PLACE_HALO = {HALO:g} {HALO:g}",
                 f"export MACRO_CHANNEL = {CHANNEL:g}",
                 f"export MOUTH_DEPTH = {MOUTH_DEPTH:g}",
                 "export PIN_ORDER = tests/cases/floorplan/pins_column.txt",
                 "export RING_REGISTER_DEPTH = 80",
                 "export RING_REGISTER_REACH = 40",
                 "",
                 "# Macro column",
                 f"export MACRO_COLUMN = {groups}",
                 f"export DATA_CHANNELS = {' '.join(COLUMN_CHANNELS)}",
                 ""]
    return "\n".join(text)


PINS_COLUMN = f"""# Ring and scan pins, at the north end of the west edge
stretch west {COLUMN_RING_PINS[0]:g} {COLUMN_RING_PINS[1]:g}
{chr(10).join(COLUMN_RING_PIN_NAMES)}
"""

COLUMN_UNKNOWN_CHANNEL = """# Macro column
export DATA_CHANNELS = odd spine
"""

# Read over settings.mk, this holds good.def's wide outline to the column's aspect ratio
COLUMN_ONLY = f"""# Macro column
export MACRO_CHANNEL = {CHANNEL:g}
export MACRO_COLUMN = pair=u_sram_lower,u_sram_upper
"""


# The 32 KB derivative's tag row and data pairs

ROWS_CORE = (10.08, 11.34, 2681.76, 1682.10)
ROWS_SITES = 5566
ROWS_ROWS = 442
ROWS_DATA_MACRO = ("RM_IHPSG13_1P_1024x64_c2_bm_bist", 784.48, 336.46)
ROWS_TAG_PAIRS = [("vtag0", ["u_vtag0_bank0.u_macro", "u_vtag0_bank1.u_macro"], TAG_MACRO),
                  ("ptag", ["u_ptag_bank0.u_macro", "u_ptag_bank1.u_macro"], PTAG_MACRO),
                  ("vtag1", ["u_vtag1_bank0.u_macro", "u_vtag1_bank1.u_macro"], TAG_MACRO)]
ROWS_DATA_PAIRS = [("even", ["u_data_way0_even.u_macro", "u_data_way1_even.u_macro"], ROWS_DATA_MACRO),
                   ("odd", ["u_data_way0_odd.u_macro", "u_data_way1_odd.u_macro"], ROWS_DATA_MACRO)]
ROWS_RING_PINS = (40.0, 130.0)
ROWS_RING_PIN_NAMES = ["ring_clk", "ring_in", "ring_out", "scan_en", "scan_in[0]", "scan_out[0]"]
ROWS_SOUTH_PINS = ["ld0_req_valid", "ld1_req_valid", "st_req_valid", "mmu_req_valid", "clk", "rst_n",
                   "axi_arvalid", "axi_rvalid", "ace_acvalid", "ace_crvalid"]


def rows_core(rows):
    return (ROWS_CORE[0], ROWS_CORE[1], ROWS_CORE[2], round(ROWS_CORE[1] + rows * ROW_HEIGHT, 2))


def rows_floorplan(core, order):
    """Macros and data-channel mouths as flow/floorplan_32k.tcl places and cuts them."""
    tag_row = 2 * TAG_MACRO[2] + CHANNEL
    data_row = 2 * ROWS_DATA_MACRO[2] + CHANNEL
    tag_top, data_top = ((core[3], core[3] - tag_row - HALO) if order == "tags_north"
                         else (core[3] - data_row - HALO, core[3]))
    west_x = core[0] + STACK_MARGIN
    spine_west = west_x + ROWS_DATA_MACRO[1]
    spine_east = core[2] - STACK_MARGIN - ROWS_DATA_MACRO[1]
    middle_x = round((spine_west + spine_east - PTAG_MACRO[1]) / 2 / SITE_WIDTH) * SITE_WIDTH
    macros = []
    mouths = []
    for pairs, top in ((ROWS_TAG_PAIRS, tag_top), (ROWS_DATA_PAIRS, data_top)):
        for index, (pair, (lower, upper), size) in enumerate(pairs):
            if index == 0:
                x = west_x
            elif index == len(pairs) - 1:
                x = core[2] - STACK_MARGIN - size[1]
            else:
                x = middle_x
            upper_y = top - size[2]
            lower_y = upper_y - CHANNEL - size[2]
            macros.append((lower, size, round(x, 2), round(lower_y, 2), "FS"))
            macros.append((upper, size, round(x, 2), round(upper_y, 2), "N"))
            south = lower_y + size[2]
            if pair == "even":
                mouths.append((round(x + size[1] - MOUTH_DEPTH, 2), round(south, 2), round(x + size[1] + HALO, 2),
                               round(upper_y, 2)))
            elif pair == "odd":
                mouths.append((round(x - HALO, 2), round(south, 2), round(x + MOUTH_DEPTH, 2), round(upper_y, 2)))
    return macros, mouths


def build_rows(rows=ROWS_ROWS, order="tags_north", swap=None, move=None, mouth_cell=False):
    core = rows_core(rows)
    die = (0.0, 0.0, round(core[2] + ROWS_CORE[0], 2), round(core[3] + ROWS_CORE[1], 2))
    macros, mouths = rows_floorplan(core, order)
    if swap:
        names = [macro[0] for macro in macros]
        first, second = names.index(swap[0]), names.index(swap[1])
        macros[first], macros[second] = (swap[1],) + macros[first][1:], (swap[0],) + macros[second][1:]
    if move:
        macros = [(name, size, x + move[1], y + move[2], orient) if name in move[0] else (name, size, x, y, orient)
                  for name, size, x, y, orient in macros]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN l1d ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", "", f"DIEAREA ( 0 0 ) ( {dbu(die[2])} {dbu(die[3])} ) ;"]

    def span(left, right):
        first = math.floor((left - core[0]) / SITE_WIDTH + 1e-9)
        end = math.ceil((right - core[0]) / SITE_WIDTH - 1e-9)
        return max(first, 0), min(end, ROWS_SITES)

    # Cut the rows at the halos and, over whole rows, at the mouths
    halos = [(x - HALO, y - HALO, x + size[1] + HALO, y + size[2] + HALO) for _, size, x, y, _ in macros]
    for row in range(rows):
        bottom = core[1] + row * ROW_HEIGHT
        top = bottom + ROW_HEIGHT
        cuts = [span(box[0], box[2]) for box in halos if bottom < box[3] and top > box[1]]
        cuts += [span(box[0], box[2]) for box in mouths if bottom >= box[1] - 1e-6 and top <= box[3] + 1e-6]
        start = 0
        part = 0
        orient = "N" if row % 2 == 0 else "FS"
        for first, end in sorted(cuts) + [(ROWS_SITES, ROWS_SITES)]:
            if first > start:
                lines.append(f"ROW ROW_{row}_{part} CoreSite {dbu(core[0] + start * SITE_WIDTH)} {dbu(bottom)} "
                             f"{orient} DO {first - start} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;")
                part += 1
            start = max(start, end)

    # Put the ring registers in their fence, at the south end of the west edge
    components = [(name, size[0], x, y, orient, "FIXED") for name, size, x, y, orient in macros]
    x = core[0]
    row = 0
    for name, cell, width in RING_CELLS:
        if x + width > core[0] + 80.0:
            row += 1
            x = core[0]
        components.append((name, cell, x, core[1] + row * ROW_HEIGHT, "N" if row % 2 == 0 else "FS", "PLACED"))
        x += width + SITE_WIDTH

    # Stand a few registers in the south band
    for index in range(12):
        row = 40 + 2 * (index // 4)
        components.append((f"u_fill.entry_reg_{index}", FLOP, core[0] + 1200.0 + (index % 4) * 20.16,
                           core[1] + row * ROW_HEIGHT, "N", "PLACED"))
    if mouth_cell:
        mouth = mouths[0]
        row = math.ceil((mouth[1] - core[1]) / ROW_HEIGHT) + 10
        components.append(("u_read_bank_even.stray_buffer", "sg13g2_buf_1", mouth[0] + 60.0,
                           core[1] + row * ROW_HEIGHT, "N" if row % 2 == 0 else "FS", "PLACED"))
    lines += ["", f"COMPONENTS {len(components)} ;"]
    for name, cell, cx, cy, orient, status in components:
        lines.append(f"    - {name} {cell} + {status} ( {dbu(cx)} {dbu(cy)} ) {orient} ;")
    lines.append("END COMPONENTS")

    # Put the wide pins on the south edge and the ring and scan pins on the west
    pins = []
    for number, name in enumerate(ROWS_SOUTH_PINS):
        pins.append((name, "Metal2" if number % 2 == 0 else "Metal4", "south", 522.5 + 130.0 * number))
    step = (ROWS_RING_PINS[1] - ROWS_RING_PINS[0]) / (len(ROWS_RING_PIN_NAMES) - 1)
    for number, name in enumerate(ROWS_RING_PIN_NAMES):
        pins.append((name, "Metal3", "west", ROWS_RING_PINS[0] + number * step))
    lines += ["", f"PINS {len(pins)} ;"]
    for name, layer, edge, along in pins:
        direction = "OUTPUT" if name in ("ring_out", "scan_out[0]") else "INPUT"
        shape, location = (("( -140 0 ) ( 140 840 )", f"{dbu(along)} 0") if edge == "south"
                           else ("( 0 -140 ) ( 840 140 )", f"0 {dbu(along)}"))
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} {shape} + PLACED ( {location} ) N ;")
    lines.append("END PINS")

    # Clock the ring registers from ring_clk, two of them through a clock gate
    flops = [name for name, _, _ in RING_CELLS if name.startswith("u_ring.shift")]
    gated = [name for name, _, _ in RING_CELLS if name.startswith("u_ring.counter")]
    nets = [("ring_clk", [("PIN", "ring_clk"), ("u_ring.u_clock_buffer", "A")]),
            ("ring_clk_buffered", [("u_ring.u_clock_buffer", "X"), ("u_ring.u_clock_gate.u_cell", "CLK")]
             + [(name, "CLK") for name in flops]),
            ("ring_clk_gated", [("u_ring.u_clock_gate.u_cell", "GCLK")] + [(name, "CLK") for name in gated]),
            ("clk", [("PIN", "clk")] + [(f"u_fill.entry_reg_{index}", "CLK") for index in range(12)])]
    lines += ["", f"NETS {len(nets)} ;"]
    for name, connections in nets:
        text = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {name} {text} + USE CLOCK ;")
    lines.append("END NETS")

    # Block the mouths and fence the ring registers
    lines += ["", f"BLOCKAGES {len(mouths)} ;"]
    for box in mouths:
        lines.append(f"    - PLACEMENT RECT ( {dbu(box[0])} {dbu(box[1])} ) ( {dbu(box[2])} {dbu(box[3])} ) ;")
    fence = (core[0], core[1], core[0] + 80.0, ROWS_RING_PINS[1] + 40.0)
    members = [name for name, _, _ in RING_CELLS]
    lines += ["END BLOCKAGES", "", "REGIONS 1 ;",
              f"    - ring_registers ( {dbu(fence[0])} {dbu(fence[1])} ) ( {dbu(fence[2])} {dbu(fence[3])} ) ;",
              "END REGIONS", "", "GROUPS 1 ;", f"    - ring_registers {' '.join(members)}",
              "      + REGION ring_registers ;", "END GROUPS", "", "END DESIGN", ""]
    return "\n".join(lines)


def rows_settings(rows=ROWS_ROWS, order="tags_north", outline_only=False):
    core = rows_core(rows)
    text = ["# Floorplan",
            f"export DIE_AREA = 0 0 {core[2] + ROWS_CORE[0]:.2f} {core[3] + ROWS_CORE[1]:.2f}",
            f"export CORE_AREA = {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}", ""]
    if outline_only:
        return "\n".join(text)

    def pairs(listed):
        return " ".join(f"{pair}={','.join(names)}" for pair, names, _ in listed)
    text[-1:] = [f"export MACRO_PLACE_HALO = {HALO:g} {HALO:g}",
                 f"export MACRO_STACK_MARGIN = {STACK_MARGIN:.2f}",
                 f"export MACRO_CHANNEL = {CHANNEL:g}",
                 f"export MOUTH_DEPTH = {MOUTH_DEPTH:g}",
                 f"export TRACK_PITCH_X = {SITE_WIDTH:g}",
                 "export PIN_ORDER = tests/cases/floorplan/pins_rows.txt",
                 "export RING_REGISTER_DEPTH = 80",
                 "export RING_REGISTER_REACH = 40",
                 "",
                 "# Macro rows",
                 f"export MACRO_ORDER = {order}",
                 f"export MACRO_TAG_PAIRS = {pairs(ROWS_TAG_PAIRS)}",
                 f"export MACRO_DATA_PAIRS = {pairs(ROWS_DATA_PAIRS)}",
                 ""]
    return "\n".join(text)


PINS_ROWS = f"""# Ring and scan pins, at the south end of the west edge
stretch west {ROWS_RING_PINS[0]:g} {ROWS_RING_PINS[1]:g}
{chr(10).join(ROWS_RING_PIN_NAMES)}
"""

ROWS_UNKNOWN_ORDER = """# Macro rows
export MACRO_ORDER = tags_west
"""


def main():
    cases = {
        "good.def": build(),
        "bad_utilization.def": build(extra_cells=500),
        "bad_aspect.def": build(rows=110, sites=1515),
        "bad_halo.def": build(intruder=True, chain_lengths=[30, 31, 31, 31, 31, 30, 30, 30]),
        "bad_halo_rows.def": build(cut_rows=False),
        "bad_pin_side.def": build(south_pins=SOUTH_PINS + ["ring_in"],
                                  west_pins=[name for name in WEST_PINS if name != "ring_in"]),
        "bad_pin_order.def": build(south_pins=[name for name in SOUTH_PINS if not name.startswith("axi_")]
                                   + [name for name in SOUTH_PINS if name.startswith("axi_")]),
        "bad_orientation.def": build(lower_orient="N"),
        "bad_chain_balance.def": build(chain_lengths=[27, 35, 31, 31, 31, 30, 30, 30]),
        "bad_ring_tail.def": build(lockup=False),
        "good_scanchains.def": build(scan_section=True),
        "good_buffered.def": build(buffered=True),
        "bad_scanchains_count.def": build(scan_section=True, chain_lengths=[35, 35, 35, 35, 35, 35, 35]),
        "bad_routing_layer.def": build(routed_layer="TopMetal1"),
        "bad_unknown_cell.def": build(unknown_cell=True),
    }
    cases.update({
        "good_spares.def": build_spares(),
        "no_spares.def": build_spares(spares=False),
        "bad_spare_missing_group.def": build_spares(drop_point="spare_r01_c03"),
        "bad_spare_incomplete_group.def": build_spares(drop_cell="spare_r01_c03_xor2_0"),
        "bad_spare_outside_window.def": build_spares(move_spare=("spare_r01_c03_nand2_0", 1200.0,
                                                                  CORE[1] + 120 * ROW_HEIGHT)),
        "bad_spare_not_fixed.def": build_spares(unfixed_spare="spare_r02_c04_mux2_0"),
        "bad_spare_in_fence.def": build_spares(move_spare=("spare_r00_c00_inv_0", CORE[0] + 146 * SITE_WIDTH,
                                                            CORE[1] + 24 * ROW_HEIGHT)),
        "bad_mouth_rows.def": build_spares(mouth_rows=True),
        "bad_mouth_cell.def": build_spares(mouth_cell=True),
        "bad_ring_outside_fence.def": build_spares(ring_move="u_ring.shift_reg_2"),
        "bad_ring_ungrouped.def": build_spares(ring_ungrouped="u_ring.counter_reg_1"),
    })
    cases.update({
        "good_strip.def": build_spares(strips=True),
        "bad_strip_missing.def": build_spares(strips=True, strip_drop=("u_read_bank_odd.way1_held", 17)),
        "bad_strip_outside.def": build_spares(strips=True, strip_move=("u_read_bank_even.way1_held", 10)),
        "bad_strip_reach.def": build_spares(strips=True, strip_swap=(("u_read_bank_odd.way0_held", 2),
                                                                     ("u_read_bank_odd.way0_held", 62))),
        "bad_strip_stranger.def": build_spares(strips=True, strip_stranger=4),
        "bad_strip_mouth_cell.def": build_spares(strips=True, strip_stranger=56),
        "bad_strip_rows.def": build_spares(strips=True, strip_rows=False),
    })
    cases.update({
        "good_column.def": build_column(),
        "bad_column_swap.def": build_column(swap=("u_data_way0_odd.u_macro", "u_data_way0_even.u_macro")),
        "bad_column_off_edge.def": build_column(move=("u_vtag1.u_macro", 20.0)),
        "bad_column_orientation.def": build_column(turn=("u_ptag.u_macro", "N")),
        "bad_column_mouth_cell.def": build_column(mouth_cell=True),
        "bad_column_mouth_rows.def": build_column(mouth_rows=False),
        "bad_column_mouth_blockage.def": build_column(mouth_blockage=False),
        "bad_column_pin_side.def": build_column(south_pin="st_req_valid"),
        "bad_column_die.def": build_column(rows=COLUMN_ROWS + 1),
        "settings_column.mk": column_settings(),
        "settings_column_tall.mk": column_settings(rows=COLUMN_ROWS + 1, outline_only=True),
        "settings_column_unknown_channel.mk": COLUMN_UNKNOWN_CHANNEL,
        "settings_column_only.mk": COLUMN_ONLY,
        "pins_column.txt": PINS_COLUMN,
    })
    east_tag = [name for pair, names, _ in ROWS_TAG_PAIRS if pair == "vtag1" for name in names]
    west_data = [name for pair, names, _ in ROWS_DATA_PAIRS if pair == "even" for name in names]
    cases.update({
        "good_rows.def": build_rows(),
        "good_rows_data_north.def": build_rows(order="data_north"),
        "bad_rows_swap.def": build_rows(swap=("u_vtag0_bank0.u_macro", "u_ptag_bank0.u_macro")),
        "bad_rows_margin.def": build_rows(move=(west_data, 20.16, 0.0)),
        "bad_rows_channel.def": build_rows(move=(east_tag[:1], 0.0, -10.0)),
        "bad_rows_mouth_cell.def": build_rows(mouth_cell=True),
        "bad_rows_die.def": build_rows(rows=ROWS_ROWS + 30),
        "settings_rows.mk": rows_settings(),
        "settings_rows_data_north.mk": rows_settings(order="data_north"),
        "settings_rows_tall.mk": rows_settings(rows=ROWS_ROWS + 30, outline_only=True),
        "settings_rows_unknown_order.mk": ROWS_UNKNOWN_ORDER,
        "pins_rows.txt": PINS_ROWS,
    })
    cases["settings_strip.mk"] = STRIP_SETTINGS
    cases["settings_strip_off.mk"] = STRIP_OFF_SETTINGS
    cases["settings_spares.mk"] = spare_settings()
    cases["settings_spares_off.mk"] = spare_settings(spares=False)
    cases["settings_spares_no_group.mk"] = spare_settings(group=False)
    cases["pins_spares.txt"] = PINS_SPARES
    cases["settings.mk"] = settings()
    cases["settings_aspect.mk"] = settings(rows=110, sites=1515)
    cases["settings_layers.mk"] = settings(top_layer="TopMetal1")
    for name, text in cases.items():
        with open(name, "w") as handle:
            handle.write(text)
        print(f"wrote {name}")


if __name__ == "__main__":
    main()
