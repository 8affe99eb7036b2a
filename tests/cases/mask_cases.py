#!/usr/bin/env python3
"""Writes a small top GDS and ECO variants of it for the mask comparison."""

import os
import sys

import klayout.db as db

TOP = "snoop_filter"
CELL_WIDTH = 0.216
CELL_HEIGHT = 0.27

# GDS layers of the kit's map
WELL = (1, 0)
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
PSELECT = (13, 0)
LIG = (16, 0)
LISD = (17, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
V1 = (21, 0)
M3 = (30, 0)
M3_PIN = (30, 251)
M3_LABEL = (30, 2)
BOUNDARY = (100, 0)
DIE_AREA = (235, 0)
UNNAMED = (150, 0)


def add(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def inverter(layout):
    cell = layout.create_cell("inverter")
    add(layout, cell, BOUNDARY, 0, 0, CELL_WIDTH, CELL_HEIGHT)
    add(layout, cell, WELL, 0, 0.135, CELL_WIDTH, CELL_HEIGHT)
    for index in range(7):
        y = 0.027 + 0.036 * index
        add(layout, cell, FIN, 0, y, CELL_WIDTH, y + 0.008)
    add(layout, cell, ACTIVE, 0.027, 0.027, 0.189, 0.108)
    add(layout, cell, ACTIVE, 0.027, 0.162, 0.189, 0.243)
    add(layout, cell, NSELECT, 0, 0, CELL_WIDTH, 0.135)
    add(layout, cell, PSELECT, 0, 0.135, CELL_WIDTH, CELL_HEIGHT)
    for x in (0.045, 0.099, 0.153):
        add(layout, cell, GATE, x, 0.018, x + 0.018, 0.252)
    add(layout, cell, LIG, 0.090, 0.126, 0.126, 0.144)
    add(layout, cell, LISD, 0.063, 0.036, 0.081, 0.234)
    add(layout, cell, LISD, 0.135, 0.036, 0.153, 0.234)
    add(layout, cell, V0, 0.099, 0.126, 0.117, 0.144)
    add(layout, cell, V0, 0.135, 0.126, 0.153, 0.144)
    add(layout, cell, M1, 0.090, 0.054, 0.108, 0.216)
    add(layout, cell, M1, 0.144, 0.054, 0.162, 0.216)
    add(layout, cell, M1_PIN, 0.090, 0.054, 0.108, 0.216)
    add(layout, cell, M1_PIN, 0.144, 0.054, 0.162, 0.216)
    return cell


def base_layout(top_name=TOP):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(top_name)
    cell = inverter(layout)
    for x in (0, 0.432, 0.864):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0)))
    add(layout, top, DIE_AREA, 0, 0, 1.296, 0.81)

    # Top wiring: an M2 net between two inverters, an M3 wire to a pin
    for x in (0.099, 1.017):
        add(layout, top, V1, x - 0.009, 0.171, x + 0.009, 0.189)
    add(layout, top, M2, 0.090, 0.171, 1.026, 0.189)
    add(layout, top, M3, 0.540, 0.090, 0.558, 0.810)
    add(layout, top, M3_PIN, 0.540, 0.780, 0.558, 0.810)
    top.shapes(layout.layer(*M3_LABEL)).insert(db.DText("hint_valid", db.DTrans(0.549, 0.795)))
    return layout, top


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: mask_cases.py OUTPUT_FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    def write(name, layout):
        path = os.path.join(folder, name + ".gds")
        layout.write(path)
        print(f"{path}: {layout.cells()} cells")
        return path

    base_path = write("base", base_layout()[0])

    # Metal-only change on M3
    layout, top = base_layout()
    add(layout, top, M3, 0.756, 0.090, 0.774, 0.594)
    write("eco_m3", layout)

    # Extra M1 in the top cell
    layout, top = base_layout()
    add(layout, top, M1, 0.306, 0.054, 0.324, 0.216)
    write("eco_m1", layout)

    # Second inverter moved one cell width east
    layout, top = base_layout()
    instance = [instance for instance in top.each_inst() if abs(instance.dcplx_trans.disp.x - 0.432) < 1e-6][0]
    instance.transform(db.DTrans(CELL_WIDTH, 0))
    write("eco_moved", layout)

    # Shape on a layer that the kit's map does not name
    layout, top = base_layout()
    add(layout, top, UNNAMED, 0.2, 0.3, 0.4, 0.5)
    write("eco_unnamed_layer", layout)

    # Top cell renamed, and a top cell without shapes
    write("eco_no_top", base_layout("core_filter")[0])
    layout = db.Layout()
    layout.dbu = 0.00025
    layout.create_cell(TOP)
    write("eco_empty", layout)

    # First half of the base file
    with open(base_path, "rb") as file:
        data = file.read()
    path = os.path.join(folder, "eco_truncated.gds")
    with open(path, "wb") as file:
        file.write(data[:len(data) // 2])
    print(f"{path}: {len(data) // 2} bytes")


if __name__ == "__main__":
    main()
