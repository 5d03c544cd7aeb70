#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan_picture.py    Generates the floorplan pictures in doc/, at one scale
# ---------------------------------------------------------------------------

import argparse
import math
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Interfaces by port prefix, with their colours
INTERFACES = [
    ("desc_", "Descriptor (west)", 0x1F77B4),
    ("trim_", "Trim report (west)", 0x17BECF),
    ("seg_", "Segments (east)", 0xD62728),
    ("ptw_", "Page walker (north)", 0x2CA02C),
    ("axi_clk", "Clocks, resets (south)", 0x000000),
    ("axi_rst_n", "Clocks, resets (south)", 0x000000),
    ("axi_", "AXI slave (south)", 0x9467BD),
    ("scan_", "Scan (south)", 0xFF7F0E),
    ("clk", "Clocks, resets (south)", 0x000000),
    ("rst_n", "Clocks, resets (south)", 0x000000),
]
CELL_AREA = 0xE8E8E8
MACRO_COLOURS = {"fakeram7_128x64": 0x8C8C8C, "fakeregfile_128x64": 0x8C8C8C, "fakeregfile_32x46": 0x5A5A5A}
READ_DATA = "Read-data pins"
READ_DATA_COLOUR = 0xE6B800

# Pins are a few tens of nm wide, far below a pixel, so each is drawn as a
# marker reaching this far into the die.
MARKER_DEPTH_UM = 4.0
MARKER_WIDTH_UM = 0.6

# Every picture is drawn at this many um a pixel, so that a smaller die
# gives a smaller picture and the pictures can be set side by side.
SCALE_UM = 0.36
SCALE_BAR_UM = 50


def read_sizes(lef_paths):
    """Size of each macro, and the box around its output (read-data) pins"""
    sizes = {}
    outputs = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise SystemExit(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(size[1]), float(size[2]))
            boxes = []
            for pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin[1]):
                    boxes += [tuple(float(v) for v in rect)
                              for rect in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin[1])]
            if not boxes:
                raise SystemExit(f"{path}: macro {name} has no output pin")
            outputs[name] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                             max(b[2] for b in boxes), max(b[3] for b in boxes))
    return sizes, outputs


def read_data_marker(box, width, height, orient, x, y):
    """The macro's read-data pin span, as a band reaching into the macro from
    its pin edge, in die coordinates after the DEF orientation"""
    x0, y0, x1, y1 = box
    x1 = max(x1, x0 + MARKER_DEPTH_UM / 2) if x0 < width / 2 else x1
    x0 = min(x0, x1 - MARKER_DEPTH_UM / 2) if x0 >= width / 2 else x0
    if orient in ("FN", "MY"):
        x0, x1 = width - x1, width - x0
    elif orient in ("FS", "MX"):
        y0, y1 = height - y1, height - y0
    elif orient in ("S", "R180"):
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient not in ("N", "R0"):
        raise SystemExit(f"orientation {orient} is not drawn")
    return db.DBox(x + x0, y + y0, x + x1, y + y1)


def read_def(path, sizes):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / unit for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(x) / unit, int(y) / unit, int(count) * int(step) / unit))
    levels = sorted({y for _, y, _ in rows})
    row_height = min(b - a for a, b in zip(levels, levels[1:]))

    macros = []
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((master, int(x) / unit, int(y) / unit, width, height, orient))

    pins = []
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for entry in section.split("\n    - ")[1:]:
        if "+ SPECIAL" in entry:
            continue
        name = entry.split()[0]
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if not shape or not place:
            raise SystemExit(f"{path}: pin {name} has no single rectangle in orientation N")
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        px, py = (int(value) for value in place.groups())
        pins.append((name, (px + x0) / unit, (py + y0) / unit, (px + x1) / unit, (py + y1) / unit))
    return die, rows, row_height, macros, pins


def interface(name):
    for prefix, label, colour in INTERFACES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return label, colour
    raise SystemExit(f"pin {name} belongs to no interface")


def marker(pin, die):
    _, x0, y0, x1, y1 = pin
    left, bottom, right, top = die
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    half = MARKER_WIDTH_UM / 2
    distances = {"west": cx - left, "east": right - cx, "south": cy - bottom, "north": top - cy}
    edge = min(distances, key=distances.get)
    if edge == "west":
        return db.DBox(left, cy - half, left + MARKER_DEPTH_UM, cy + half)
    if edge == "east":
        return db.DBox(right - MARKER_DEPTH_UM, cy - half, right, cy + half)
    if edge == "south":
        return db.DBox(cx - half, bottom, cx + half, bottom + MARKER_DEPTH_UM)
    return db.DBox(cx - half, top - MARKER_DEPTH_UM, cx + half, top)


def label_png(path, entries):
    data = open(path, "rb").read()
    chunks = b""
    for key, value in entries.items():
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body
        chunks += struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    open(path, "wb").write(data[:header_end] + chunks + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--scale", type=float, default=SCALE_UM, help="um a pixel")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes, outputs = read_sizes(options.lef)
    die, rows, row_height, macros, pins = read_def(options.def_file, sizes)
    if not macros or not pins or not rows:
        raise SystemExit(f"{options.def_file}: {len(macros)} macros, {len(pins)} pins, {len(rows)} rows")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    # Standard-cell rows, less the macros
    cells = db.Region()
    for x, y, length in rows:
        cells.insert(db.DBox(x, y, x + length, y + row_height).to_itype(layout.dbu))
    cells.merge()
    blocked = db.Region()
    for master, x, y, width, height, orient in macros:
        box = db.DBox(x, y, x + width, y + height)
        blocked.insert(box.to_itype(layout.dbu))
        shapes(master).insert(box)
    # Drawn over the macros, so after them
    for master, x, y, width, height, orient in macros:
        shapes(READ_DATA).insert(read_data_marker(outputs[master], width, height, orient, x, y))
    shapes("cells").insert(cells - blocked)

    left, bottom, right, top_edge = die
    outline = db.DBox(left, bottom, right, top_edge)
    shapes("die").insert(db.DPath([db.DPoint(left, bottom), db.DPoint(right, bottom),
                                   db.DPoint(right, top_edge), db.DPoint(left, top_edge),
                                   db.DPoint(left, bottom)], 0.4))
    for pin in pins:
        label, _ = interface(pin[0])
        shapes(label).insert(marker(pin, die))

    # Legend below the die
    legend = [("cells", "Standard cells")]
    legend += [(name, f"{name} ({sum(1 for m in macros if m[0] == name)})") for name in MACRO_COLOURS
               if any(m[0] == name for m in macros)]
    legend.append((READ_DATA, READ_DATA))
    for _, label, _ in INTERFACES:
        if label not in [key for key, _ in legend]:
            count = sum(1 for pin in pins if interface(pin[0])[0] == label)
            legend.append((label, f"{label}: {count}"))
    columns = 3
    column_width = (right - left) / columns
    for index, (key, text) in enumerate(legend):
        x = left + (index % columns) * column_width
        y = bottom - 9 - 7 * (index // columns)
        shapes(key).insert(db.DBox(x, y, x + 5, y + 4))
        shapes("text").insert(db.DText(text, db.DTrans(x + 7, y)))

    # Scale bar and die size, in the row below the legend
    y = bottom - 9 - 7 * ((len(legend) - 1) // columns + 1)
    shapes("scale").insert(db.DBox(left, y + 1.6, left + SCALE_BAR_UM, y + 2.4))
    shapes("scale").insert(db.DBox(left, y, left + 0.6, y + 4))
    shapes("scale").insert(db.DBox(left + SCALE_BAR_UM - 0.6, y, left + SCALE_BAR_UM, y + 4))
    shapes("text").insert(db.DText(f"{SCALE_BAR_UM} um", db.DTrans(left + SCALE_BAR_UM + 3, y)))
    die_size = f"Die {right - left:g} x {top_edge - bottom:g} um"
    shapes("text").insert(db.DText(die_size, db.DTrans(left + column_width, y)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "3.6")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, True)
    view.clear_layers()
    colours = {"die": 0x000000, "cells": CELL_AREA, "text": 0x000000, "scale": 0x000000, **MACRO_COLOURS}
    colours.update({label: colour for _, label, colour in INTERFACES})
    colours[READ_DATA] = READ_DATA_COLOUR
    for key, layer in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    # Frame in whole pixels at the scale
    frame = outline.enlarged(3, 3)
    frame.bottom = y - 3
    width = math.ceil(frame.width() / options.scale)
    height = math.ceil(frame.height() / options.scale)
    frame.right = frame.left + width * options.scale
    frame.bottom = frame.top - height * options.scale
    view.max_hier()
    view.zoom_box(frame)
    view.save_image(options.out, width, height)

    # Text chunks naming the generator
    label_png(options.out, {
        "Software": "flow/floorplan_picture.py",
        "Description": f"Generated by flow/floorplan_picture.py from {options.def_file}: "
                       f"{die_size.lower()}, {options.scale:g} um a pixel",
    })
    print(f"{options.out}: {width} x {height} pixels at {options.scale:g} um a pixel, {die_size}, "
          f"{len(macros)} macros, {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
