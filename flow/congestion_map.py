#!/usr/bin/env python3
# Congestion map

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Overflow bands and their colours, from a track or two over to the worst
BANDS = [(1, 0xffd000), (4, 0xff8000), (8, 0xff0000), (16, 0x800080)]


def read_report(path):
    """Return (congestion, box) for each gcell edge of the report."""
    edges = []
    congestion = None
    with open(path) as report:
        for line in report:
            found = re.search(r"congestion:(-?\d+)", line)
            if found:
                congestion = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                if congestion is None:
                    sys.exit(f"congestion map: a box without a figure in {path}")
                edges.append((congestion, db.DBox(*map(float, found.groups()))))
                congestion = None
    return edges


def main():
    parser = argparse.ArgumentParser(description="Draw the global router's congestion report over the layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    for path in [args.def_file, args.report, *args.lef]:
        if not os.path.isfile(path):
            sys.exit(f"congestion map: missing {path}")
    edges = read_report(args.report)
    print(f"congestion map: {len(edges)} gcell edges over their adjusted capacity", flush=True)

    # Find the die and the macros in the DEF, and the macros' sizes in their LEFs
    sizes = {}
    for lef in args.lef:
        with open(lef) as text:
            name = None
            for line in text:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    with open(args.def_file) as text:
        design = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design).groups()]
    macros = []
    for master, x, y, orientation in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", design):
        if master not in sizes or sizes[master][0] * sizes[master][1] < 10000:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append(db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
    print(f"congestion map: {len(macros)} macros", flush=True)

    # Draw the die, the macros and each overflow band on a fresh layout
    # A macro is any cell of over 10,000 um2; standard cells are left out.
    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("congestion")
    die_layer = picture.layer(1000, 0)
    macro_layer = picture.layer(1001, 0)
    canvas.shapes(die_layer).insert(db.DBox(*die))
    for box in macros:
        canvas.shapes(macro_layer).insert(box)
    band_layers = [picture.layer(2000 + index, 0) for index in range(len(BANDS))]
    for congestion, box in edges:
        band = max([0] + [index for index, (least, _) in enumerate(BANDS) if congestion >= least])
        canvas.shapes(band_layers[band]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    styles = [(1000, 0x404040, 0xffffff, 1), (1001, 0x4060a0, 0xc8d4f0, 0)]
    styles += [(2000 + index, colour, colour, 0) for index, (least, colour) in enumerate(BANDS)]
    for layer, frame, fill, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = canvas.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"congestion map: wrote {args.out}", flush=True)
    for least, colour in BANDS:
        count = sum(1 for congestion, _ in edges if congestion >= least)
        print(f"congestion map: {count} edges {least} or more tracks over", flush=True)


if __name__ == "__main__":
    main()
