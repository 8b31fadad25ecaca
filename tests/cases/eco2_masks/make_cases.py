"""Writes the mask list's test layouts into a build folder: python3 make_cases.py FOLDER"""

import os
import sys

import klayout.db as db

GATE = (7, 0)
ACTIVE = (11, 0)
FIN = (2, 0)
M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)
M2_LABEL = (20, 2)
BOUNDARY = (100, 0)


def layout(gate_shift=0, wire_shift=0, cell_shift=0, via_on_pin=False):
    """A core of two small cells under M2 wiring, with one shape or cell moved by the given nm."""
    top_layout = db.Layout()
    top_layout.dbu = 0.00025
    nm = int(round(0.001 / top_layout.dbu))

    def box(cell, layer, x0, y0, x1, y1):
        cell.shapes(top_layout.layer(*layer)).insert(db.Box(x0 * nm, y0 * nm, x1 * nm, y1 * nm))

    inverter = top_layout.create_cell("INVx1_ASAP7_75t_R")
    box(inverter, BOUNDARY, 0, 0, 216, 270)
    box(inverter, ACTIVE, 0, 27, 216, 243)
    for y in range(27, 243, 27):
        box(inverter, FIN, 0, y, 216, y + 7)
    box(inverter, GATE, 81, 0, 97, 270)
    box(inverter, GATE, 135 + gate_shift, 0, 151 + gate_shift, 270)
    box(inverter, M1, 18, 45, 36, 225)
    box(inverter, M1, 180, 45, 198, 225)

    via = top_layout.create_cell("VIA_VIA12")
    box(via, M1, -9, -9, 9, 9)
    box(via, V1, -9, -9, 9, 9)
    box(via, M2, -13, -9, 13, 9)

    core = top_layout.create_cell("ncc_core")
    box(core, BOUNDARY, 0, 0, 2160, 1080)
    core.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Vector(270 * nm, 270 * nm))))
    core.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Vector((918 + cell_shift) * nm, 270 * nm))))
    for x in (297, 1125) + ((945,) if via_on_pin else ()):
        core.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(x * nm, 405 * nm))))
    box(core, M2, 284, 396 + wire_shift, 1138, 414 + wire_shift)
    box(core, M2, 284, 612, 1800, 630)
    core.shapes(top_layout.layer(*M2_LABEL)).insert(db.Text("ev_out", db.Trans(db.Vector(1800 * nm, 621 * nm))))
    return top_layout


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    cases = {
        "released": layout(),
        "gate_moved": layout(gate_shift=27),
        "cell_moved": layout(cell_shift=54),
        "wire_moved": layout(wire_shift=36),
        "via_on_pin": layout(via_on_pin=True),
    }
    for name, case in cases.items():
        case.write(os.path.join(folder, name + ".gds"))
    print(f"{len(cases)} layouts in {folder}: {', '.join(cases)}")


if __name__ == "__main__":
    main()
