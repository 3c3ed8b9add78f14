#!/usr/bin/env python3
"""Small floorplan cases for the layout checks

Writes good.def, a placed floorplan with one facing pair of
RM_IHPSG13_1P_256x48 macros that meets every floorplan and scan target,
and one DEF for each defect next to it. Run it from this folder.
"""

import math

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
    cases["settings.mk"] = settings()
    cases["settings_aspect.mk"] = settings(rows=110, sites=1515)
    cases["settings_layers.mk"] = settings(top_layer="TopMetal1")
    for name, text in cases.items():
        with open(name, "w") as handle:
            handle.write(text)
        print(f"wrote {name}")


if __name__ == "__main__":
    main()
