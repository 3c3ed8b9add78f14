#!/usr/bin/env python3
# GDS merge

import argparse
import os
import sys

import klayout.db as db


def note(text):
    print(f"gds: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells and macros")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    for path in [args.def_file, args.lyt, *args.lef, *args.cells]:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing {path}")

    # Take the DEF reader's layer map and options from the kit's technology
    # Its LEF and map paths would count from the DEF's folder, so they are given
    # here in full, or the signal vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    map_file = config.map_file
    if map_file and not os.path.isabs(map_file):
        map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), map_file)
    if not os.path.isfile(map_file):
        sys.exit(f"gds: the technology's layer map {map_file} is missing")
    config.map_file = map_file
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(gds) for gds in args.cells]
    options.lefdef_config = config

    # Read the DEF with the cells' layouts in place of their LEF views
    note(f"reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Stop on a cell that has no layout
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.is_ghost_cell():
            continue
        if cell.is_ghost_cell():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # Drop the cells that the top does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    note(f"{len(used) - 1} cells under {args.top}, layers {' '.join(f'{l}/{d}' for l, d in layers)}")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    note(f"wrote {args.out}")


if __name__ == "__main__":
    main()
