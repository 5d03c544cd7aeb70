#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layer_pair.py    Small A0 and A1 layouts for the layer comparison
# ---------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from compare_layers import PLATFORM, read_layer_map  # noqa: E402

# Two cells of FEOL, V0 and M1 shapes, in a 20 x 10 array under the top,
# with M2 wires and V1 vias drawn at the top. Sizes in database units.
DBU = 0.00025
CELL_WIDTH = 864
ROW_HEIGHT = 1080
COLUMNS = 20
ROWS = 10


def draw_cell(layout, name, layers, fingers):
    cell = layout.create_cell(name)
    cell.shapes(layers["BOUNDARY"]).insert(db.Box(0, 0, CELL_WIDTH, ROW_HEIGHT))
    for finger in range(fingers):
        x = 216 + finger * 216
        cell.shapes(layers["GATE"]).insert(db.Box(x - 32, 0, x + 32, ROW_HEIGHT))
        cell.shapes(layers["V0"]).insert(db.Box(x - 36, 504, x + 36, 576))
        cell.shapes(layers["M1"]).insert(db.Box(x - 36, 216, x + 36, 864))
    return cell


def draw(variant, layers_by_name):
    layout = db.Layout()
    layout.dbu = DBU
    layers = {name: layout.layer(*key) for name, key in layers_by_name.items()}
    cells = [draw_cell(layout, "INV_SAMPLE", layers, 1), draw_cell(layout, "NAND_SAMPLE", layers, 2)]
    if variant == "a1_cell":
        # One gate of one cell wider, which moves every placement of it
        cells[1].shapes(layers["GATE"]).insert(db.Box(184, 0, 264, ROW_HEIGHT))

    top = layout.create_cell("vtu")
    for row in range(ROWS):
        for column in range(COLUMNS):
            mirror = row % 2 == 1
            y = row * ROW_HEIGHT + (ROW_HEIGHT if mirror else 0)
            transform = db.Trans(db.Trans.M0 if mirror else db.Trans.R0, column * CELL_WIDTH, y)
            top.insert(db.CellInstArray(cells[(row + column) % 2].cell_index(), transform))

    wires = [(row * ROW_HEIGHT + 504, 0, COLUMNS * CELL_WIDTH) for row in range(ROWS)]
    if variant != "a0":
        # The metal change of A1: one wire cut short, one via and wire added
        wires[3] = (wires[3][0], 0, 8 * CELL_WIDTH)
        wires.append((5 * ROW_HEIGHT + 720, 2 * CELL_WIDTH, 6 * CELL_WIDTH))
        top.shapes(layers["V1"]).insert(db.Box(2 * CELL_WIDTH + 180, 5 * ROW_HEIGHT + 720,
                                                2 * CELL_WIDTH + 252, 5 * ROW_HEIGHT + 792))
    for y, left, right in wires:
        top.shapes(layers["M2"]).insert(db.Box(left, y, right, y + 72))
        top.shapes(layers["V1"]).insert(db.Box(left + 180, y, left + 252, y + 72))
    if variant == "a1_m1":
        top.shapes(layers["M1"]).insert(db.Box(4 * CELL_WIDTH + 36, 216, 4 * CELL_WIDTH + 108, 864))
    return layout


def main():
    parser = argparse.ArgumentParser(description="Write a small A0 layout and A1 variants of it.")
    parser.add_argument("out", help="folder for the GDS files")
    parser.add_argument("--layer-map", default=os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    args = parser.parse_args()

    mapping = read_layer_map(args.layer_map)
    names = ["BOUNDARY", "GATE", "V0", "M1", "V1", "M2"]
    missing = [name for name in names if name not in mapping]
    if missing:
        sys.exit(f"{args.layer_map}: no layer {', '.join(missing)}")
    layers = {name: mapping[name] for name in names}

    os.makedirs(args.out, exist_ok=True)
    for variant, text in (("a0", "base"), ("a1_metal", "V1 and M2 changed"),
                          ("a1_m1", "metal change and an extra M1 rectangle"),
                          ("a1_cell", "metal change and a wider gate in NAND_SAMPLE")):
        path = os.path.join(args.out, f"{variant}.gds")
        draw(variant, layers).write(path)
        print(f"{path}: {text}")


if __name__ == "__main__":
    main()
