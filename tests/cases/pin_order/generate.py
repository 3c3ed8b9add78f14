#!/usr/bin/env python3
"""Small pin placements for the pin order check

Reads pins.txt, places its ports as the flow would (evenly over each
stretch, bus bits from bit 0 upward, the edge's layers in turn) and
writes good.def, good_shifted.def with the ACE pins 600 um east, as
pins_eco.txt has them, and one DEF for each defect. Run it from this
folder.
"""

DBU = 1000
DIE = (0.0, 0.0, 1100.0, 700.0)
WIDTHS = {"ld0_req_vaddr": 4, "axi_araddr": 4, "ace_acaddr": 4, "scan_in": 3}
LAYERS = {"south": ["Metal2", "Metal4"], "west": ["Metal3"]}


def read_stretches():
    stretches = []
    with open("pins.txt") as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "stretch":
                stretches.append([words[1], float(words[2]), float(words[3]), []])
            else:
                stretches[-1][3].append(words[0])
    return stretches


def place(stretches, ace_shift=0.0):
    pins = []
    for edge, start, end, ports in stretches:
        names = []
        for port in ports:
            width = WIDTHS.get(port)
            names += [f"{port}[{bit}]" for bit in range(width)] if width else [port]
        if ports[0].startswith("ace_"):
            start += ace_shift
            end += ace_shift
        pitch = (end - start) / max(len(names) - 1, 1)
        for number, name in enumerate(names):
            layer = LAYERS[edge][number % len(LAYERS[edge])]
            pins.append([name, edge, start + number * pitch, layer])
    return pins


def write(path, pins):
    lines = ["VERSION 5.8 ;", "DESIGN l1d ;", f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {int(DIE[2] * DBU)} {int(DIE[3] * DBU)} ) ;", "", f"PINS {len(pins)} ;"]
    for name, edge, position, layer in pins:
        if edge == "south":
            shape, origin = "( -140 0 ) ( 140 840 )", (position, 0.0)
        elif edge == "north":
            shape, origin = "( -140 -840 ) ( 140 0 )", (position, DIE[3])
        else:
            shape, origin = "( 0 -140 ) ( 840 140 )", (0.0, position)
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} {shape} + PLACED ( {round(origin[0] * DBU)} "
                     f"{round(origin[1] * DBU)} ) N ;")
    lines += ["END PINS", "", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {path}")


def find(pins, name):
    return next(pin for pin in pins if pin[0] == name)


def main():
    stretches = read_stretches()
    write("good.def", place(stretches))
    write("good_shifted.def", place(stretches, ace_shift=600.0))

    # Swap two bits of a bus
    pins = place(stretches)
    first, second = find(pins, "axi_araddr[0]"), find(pins, "axi_araddr[1]")
    first[2], second[2] = second[2], first[2]
    first[3], second[3] = second[3], first[3]
    write("bad_bit_order.def", pins)

    # Put a core pin on the north edge
    pins = place(stretches)
    find(pins, "st_req_valid")[1] = "north"
    write("bad_edge.def", pins)

    # Let the last ACE pin run past its stretch
    pins = place(stretches)
    find(pins, "ace_acaddr[3]")[2] = 420.0
    write("bad_stretch.def", pins)

    # Add a port that the order file does not list
    pins = place(stretches)
    pins.append(["mmu_req_valid", "south", 210.0, "Metal2"])
    write("bad_unlisted.def", pins)

    # Put two neighbours on one layer
    pins = place(stretches)
    find(pins, "ld0_req_vaddr[1]")[3] = find(pins, "ld0_req_vaddr[0]")[3]
    write("bad_layers.def", pins)


if __name__ == "__main__":
    main()
