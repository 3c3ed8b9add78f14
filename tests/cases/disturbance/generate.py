#!/usr/bin/env python3
"""Small base and ECO layouts for the disturbance check

Writes base.def with fifty standard cells, ten filler cells and one
fixed SRAM, 51 instances that count, and one ECO DEF for each case,
each against base.def. Run it from this folder.
"""

DBU = 1000
ROW = 3.78
SITE = 0.48


def base_cells():
    cells = []
    for index in range(50):
        cell = "sg13g2_nand2_1" if index % 3 else "sg13g2_buf_1"
        cells.append([f"u_logic_{index}", cell, 20.0 + (index % 10) * 4 * SITE, 20.0 + (index // 10) * ROW, "N"])
    for index in range(10):
        cells.append([f"FILLER_{index}", "sg13g2_fill_2", 40.0 + index * 2 * SITE, 20.0, "N"])
    cells.append(["u_ptag.u_macro", "RM_IHPSG13_1P_256x48_c2_bm_bist", 100.0, 100.0, "N"])
    return cells


def write(path, cells):
    lines = ["VERSION 5.8 ;", "DESIGN l1d ;", f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {400 * DBU} {300 * DBU} ) ;", "", f"COMPONENTS {len(cells)} ;"]
    for name, cell, x, y, orient in cells:
        status = "FIXED" if cell.startswith("RM_") else "PLACED"
        lines.append(f"    - {name} {cell} + {status} ( {round(x * DBU)} {round(y * DBU)} ) {orient} ;")
    lines += ["END COMPONENTS", "", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {path}")


def find(cells, name):
    return next(cell for cell in cells if cell[0] == name)


def refill(cells):
    # Take out every filler and fill again under new names and places
    kept = [cell for cell in cells if not cell[1].startswith("sg13g2_fill")]
    return kept + [[f"FILLER_ECO_{index}", "sg13g2_fill_1", 60.0 + index * SITE, 23.78, "N"] for index in range(14)]


def main():
    write("base.def", base_cells())

    # Resize one cell and add one buffer: 2 of 51, just under the limit
    cells = refill(base_cells())
    find(cells, "u_logic_4")[1] = "sg13g2_nand2_2"
    cells.append(["rebuffer_eco_0", "sg13g2_buf_2", 30.0, 40.0, "N"])
    write("good.def", cells)

    # Change the fill alone
    write("good_fill_only.def", refill(base_cells()))

    # Resize one, move one and add one: 3 of 51
    cells = refill(base_cells())
    find(cells, "u_logic_4")[1] = "sg13g2_nand2_2"
    find(cells, "u_logic_7")[2] += SITE
    cells.append(["rebuffer_eco_0", "sg13g2_buf_2", 30.0, 40.0, "N"])
    write("bad_over_limit.def", cells)

    # Remove three cells
    cells = [cell for cell in base_cells() if cell[0] not in ("u_logic_1", "u_logic_2", "u_logic_3")]
    write("bad_removed.def", cells)

    # Flip a cell in place and move the SRAM by one site
    cells = base_cells()
    find(cells, "u_logic_9")[4] = "FS"
    find(cells, "u_ptag.u_macro")[2] += SITE
    write("bad_macro_moved.def", cells)

    # Leave only filler cells
    write("bad_fill_only_base.def", [cell for cell in base_cells() if cell[1].startswith("sg13g2_fill")])


if __name__ == "__main__":
    main()
