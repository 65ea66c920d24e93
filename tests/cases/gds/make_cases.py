"""Small GDS pairs for flow/compare_gds.py, written into the folder given."""
import os
import sys

import klayout.db as db

SITE = 0.48
ROW = 3.78

# Layer and datatype in the kit's map
NWELL = (31, 0)
ACTIV = (1, 0)
GATPOLY = (5, 0)
PSD = (14, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
BOUNDARY = (189, 4)


def add_box(layout, cell, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def make_layout(wire=False, moved=False):
    layout = db.Layout()
    layout.dbu = 0.001

    # Three-site inverter
    inverter = layout.create_cell("inverter")
    add_box(layout, inverter, NWELL, -0.2, 1.8, 1.64, 4.0)
    add_box(layout, inverter, PSD, 0.0, 2.2, 1.44, 3.4)
    add_box(layout, inverter, ACTIV, 0.2, 0.4, 1.24, 1.2)
    add_box(layout, inverter, ACTIV, 0.2, 2.4, 1.24, 3.2)
    add_box(layout, inverter, GATPOLY, 0.62, 0.2, 0.82, 3.4)
    add_box(layout, inverter, CONT, 0.3, 0.7, 0.46, 0.86)
    add_box(layout, inverter, CONT, 0.3, 2.7, 0.46, 2.86)
    add_box(layout, inverter, METAL1, 0.0, -0.15, 1.44, 0.15)
    add_box(layout, inverter, METAL1, 0.0, 3.63, 1.44, 3.93)
    add_box(layout, inverter, METAL1, 0.25, 0.6, 0.51, 2.96)

    via = layout.create_cell("via1")
    add_box(layout, via, METAL1, -0.15, -0.1, 0.15, 0.1)
    add_box(layout, via, VIA1, -0.095, -0.095, 0.095, 0.095)
    add_box(layout, via, METAL2, -0.1, -0.15, 0.1, 0.15)

    top = layout.create_cell("mps")
    add_box(layout, top, BOUNDARY, 0.0, 0.0, 20 * SITE, 2 * ROW)

    # Two rows of cells, the second one flipped
    names = ["u_inverter_0", "u_inverter_1", "u_inverter_2", "spare_inverter_0"]
    for index, name in enumerate(names):
        sites = 3 * index + (1 if name.startswith("spare") and moved else 0)
        trans = db.DCplxTrans(1, 0, False, sites * SITE, 0)
        instance = top.insert(db.DCellInstArray(inverter.cell_index(), trans))
        instance.set_property(1, name)
    for index in range(3):
        trans = db.DCplxTrans(1, 0, True, 3 * index * SITE, 2 * ROW)
        instance = top.insert(db.DCellInstArray(inverter.cell_index(), trans))
        instance.set_property(1, f"u_flipped_{index}")

    # Signal wires
    wires = [(0.38, 1.5, 0.38 + 9 * SITE, 1.5)]
    if wire:
        wires.append((0.38 + 9 * SITE, 2.5, 0.38 + 12 * SITE, 2.5))
    for x0, y0, x1, y1 in wires:
        add_box(layout, top, METAL2, x0 - 0.1, y0 - 0.1, x1 + 0.1, y1 + 0.1)
        for x in (x0, x1):
            top.insert(db.DCellInstArray(via.cell_index(), db.DCplxTrans(x, y0)))
    return layout


def main():
    if len(sys.argv) != 2:
        sys.exit(f"usage: {sys.argv[0]} FOLDER")
    os.makedirs(sys.argv[1], exist_ok=True)
    cases = {
        "base.gds": make_layout(),
        "metal2_wire.gds": make_layout(wire=True),
        "moved_cell.gds": make_layout(moved=True),
    }
    for name, layout in cases.items():
        layout.write(os.path.join(sys.argv[1], name))


if __name__ == "__main__":
    main()
