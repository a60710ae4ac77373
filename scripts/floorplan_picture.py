#!/usr/bin/env python3
# Floorplan picture

# The PNG that this script writes (doc/images/rtu_floorplan.png) is a generated file. Draw it again with
# `make floorplan-picture` after a new layout, and commit it with the run that made the layout. With --eco-cells
# and --spares (`make eco-picture`, doc/images/rtu_eco.png), the base cells are drawn pale and the ECO's own cells
# and spare cells in colours of their own, each drawn at least MARK_SIZE wide so that a single cell shows.

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

REGIONS = [
    ("west", "west strip", "#3a6fb0"),
    ("channel", "channels", "#d0342c"),
    ("east", "east strip", "#e08a1e"),
    ("north", "north strip (ring)", "#2f9e44"),
    ("south", "south strip", "#8e5cb5"),
]
TILE_COLOR = "#d9d9d9"
MEMORY_COLOR = "#f3e1b0"
OUTLINE_COLOR = "#202020"
PIN_COLOR = "#505050"
BASE_COLOR = "#c8d4e0"
ECO_COLOR = "#d0342c"
SPARE_COLOR = "#1f5fbf"
MARK_SIZE = 2.4


def progress(text):
    print(f"floorplan_picture: {text}", flush=True)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_names(path):
    # The first word of each line is a cell's name as the DEF writes it, unescaped as read_def does
    names = set()
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words and not words[0].startswith("#"):
                names.add(words[0].replace("\\", ""))
    if not names:
        sys.exit(f"floorplan_picture: no cell names in {path}")
    return names


def read_def(path):
    units = 1000.0
    die = None
    rows = []
    components = []
    pins = []
    section = None
    pin_text = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = [value / units for value in numbers[:4]]
                elif words[0] == "ROW":
                    x, y, count = int(words[3]), int(words[4]), int(words[7])
                    step = int(words[11])
                    rows.append((x / units, y / units, (x + count * step) / units))
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "PINS":
                    section = "pins"
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
            elif words[0] == "END":
                section = None
            elif section == "components" and words[0] == "-":
                for mark in ("PLACED", "FIXED"):
                    if mark in words:
                        at = words.index(mark)
                        x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
                        components.append((words[1].replace("\\", ""), words[2], x, y, words[at + 5]))
            elif section == "pins":
                pin_text.append(line)
                if line.rstrip().endswith(";") and ("PLACED" in line or "FIXED" in line):
                    entry = " ".join(pin_text)
                    pin_text = []
                    if "SPECIAL" in entry:
                        continue
                    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
                    layer = re.search(r"LAYER (\w+)", entry)
                    pins.append((int(place.group(1)) / units, int(place.group(2)) / units, layer.group(1)))
    row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)
    return die, core, components, pins


def region_of(x, y, array):
    left, bottom, right, top = array
    if x < left:
        return "west"
    if x > right:
        return "east"
    if y > top:
        return "north"
    if y < bottom:
        return "south"
    return "channel"


def box(x1, y1, x2, y2):
    return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def add_text(cell, layer, text, x, y, size, halign=db.HAlign.HAlignLeft):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    cell.shapes(layer).insert(label)


def mark_generated(path, text):
    data = path.read_bytes()
    body = b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    path.write_bytes(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--tile", default="rtu_tile")
    parser.add_argument("--memory", default="fakeram_256x64")
    parser.add_argument("--eco-cells", help="list of the ECO's own cells, drawn apart from the base")
    parser.add_argument("--spares", help="list of spare cells, drawn apart from the base")
    options = parser.parse_args()
    if bool(options.eco_cells) != bool(options.spares):
        sys.exit("floorplan_picture: give both --eco-cells and --spares, or neither")
    eco_names = read_names(options.eco_cells) if options.eco_cells else set()
    spare_names = read_names(options.spares) if options.spares else set()

    # Read sizes and placement
    sizes = read_sizes(options.lef)
    progress(f"reading {options.def_path}")
    die, core, components, pins = read_def(options.def_path)
    tiles = sorted((c for c in components if c[1] == options.tile),
                   key=lambda c: int(re.search(r"\[(\d+)\]", c[0]).group(1)))
    memories = [c for c in components if c[1] == options.memory]
    if not tiles or not memories:
        sys.exit(f"floorplan_picture: found {len(tiles)} {options.tile} and {len(memories)} {options.memory}")
    missing = {c[1] for c in components if c[1] not in sizes}
    if missing:
        sys.exit(f"floorplan_picture: no LEF size for {sorted(missing)[:5]}")
    tile_width, tile_height = sizes[options.tile]
    array = (min(t[2] for t in tiles), min(t[3] for t in tiles),
             max(t[2] for t in tiles) + tile_width, max(t[3] for t in tiles) + tile_height)
    progress(f"die {die[2]:.2f} x {die[3]:.2f} um, {len(tiles)} tiles, {len(memories)} memories, "
             f"tile array {array[0]:.2f} to {array[2]:.2f} um wide and {array[1]:.2f} to {array[3]:.2f} um high")

    # Build a drawing of the block
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(REGIONS)}
    for index, name in enumerate(("tile", "memory", "outline", "bounds", "pin", "text", "base", "eco", "spare")):
        layers[name] = layout.layer(20 + index, 0)

    # Colour the standard cells by region
    # In a picture of an ECO, the base cells are pale and the ECO's cells and spares are drawn on top of them
    counts = dict.fromkeys(layers, 0)
    marked = []
    for name, master, x, y, orient in components:
        if master in (options.tile, options.memory) or PHYSICAL.match(master):
            continue
        width, height = sizes[master]
        if name in eco_names or name in spare_names:
            kind = "eco" if name in eco_names else "spare"
            cx, cy = x + width / 2, y + height / 2
            size = max(MARK_SIZE, width, height) / 2
            marked.append((kind, db.DBox(cx - size, cy - size, cx + size, cy + size)))
            counts[kind] += 1
            continue
        region = "base" if options.eco_cells else region_of(x + width / 2, y + height / 2, array)
        top.shapes(layers[region]).insert(db.DBox(x, y, x + width, y + height))
        counts[region] += 1
    for kind, shape in marked:
        top.shapes(layers[kind]).insert(shape)
    if options.eco_cells:
        for kind, names in (("eco", eco_names), ("spare", spare_names)):
            if counts[kind] != len(names):
                sys.exit(f"floorplan_picture: {len(names)} {kind} names listed, {counts[kind]} placed in the DEF")
        progress(f"cells: base {counts['base']}, ECO {counts['eco']}, spare {counts['spare']}")
    else:
        progress("cells by region: " + ", ".join(f"{name} {counts[name]}" for name, _, _ in REGIONS))

    # Outline the macros
    for name, _, x, y, _ in tiles:
        number = re.search(r"\[(\d+)\]", name).group(1)
        top.shapes(layers["tile"]).insert(box(x, y, x + tile_width, y + tile_height))
        add_text(top, layers["text"], f"tile {number}", x + tile_width / 2, y + tile_height / 2, 11,
                 db.HAlign.HAlignCenter)
    memory_width, memory_height = sizes[options.memory]
    for _, _, x, y, _ in memories:
        top.shapes(layers["memory"]).insert(box(x, y, x + memory_width, y + memory_height))

    # Draw the die, the region bounds and the pins
    top.shapes(layers["outline"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                                   db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                                   db.DPoint(die[0], die[1])], 0.8))
    left, bottom, right, top_edge = array
    for x in (left, right):
        top.shapes(layers["bounds"]).insert(db.DPath([db.DPoint(x, core[1]), db.DPoint(x, core[3])], 0.6))
    for y in (bottom, top_edge):
        top.shapes(layers["bounds"]).insert(db.DPath([db.DPoint(left, y), db.DPoint(right, y)], 0.6))
    reach = 5.0
    for x, y, _ in pins:
        if x <= die[0] + 0.5:
            shape = box(die[0] - reach, y - 0.3, die[0], y + 0.3)
        elif x >= die[2] - 0.5:
            shape = box(die[2], y - 0.3, die[2] + reach, y + 0.3)
        elif y <= die[1] + 0.5:
            shape = box(x - 0.3, die[1] - reach, x + 0.3, die[1])
        else:
            shape = box(x - 0.3, die[3], x + 0.3, die[3] + reach)
        top.shapes(layers["pin"]).insert(shape)

    # Add the legend
    legend_x = die[2] + 24
    if options.eco_cells:
        entries = [("base", "release 1.1 cells"), ("eco", f"ECO cells ({counts['eco']})"),
                   ("spare", f"spare cells ({counts['spare']})")]
    else:
        entries = [(name, label) for name, label, _ in REGIONS]
    entries += [("tile", "tile (rtu_tile)"), ("memory", "stack SRAM"), ("pin", "signal pins")]
    step = 22
    y = die[3] - 20
    for name, label in entries:
        top.shapes(layers[name]).insert(db.DBox(legend_x, y - 6, legend_x + 12, y + 6))
        add_text(top, layers["text"], label, legend_x + 18, y, 10)
        y -= step
    add_text(top, layers["text"], f"{die[2]:.1f} x {die[3]:.1f} um", legend_x, y - 8, 10)
    add_text(top, layers["text"], "north up", legend_x, y - 8 - step, 10)

    # Set colours and render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "10")
    view.set_config("text-color", OUTLINE_COLOR)
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    colors = {name: color for name, _, color in REGIONS}
    colors.update(tile=TILE_COLOR, memory=MEMORY_COLOR, outline=OUTLINE_COLOR, bounds="#909090",
                  pin=PIN_COLOR, text=OUTLINE_COLOR, base=BASE_COLOR, eco=ECO_COLOR, spare=SPARE_COLOR)
    for name, layer in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        color = int(colors[name][1:], 16)
        properties.fill_color = color
        properties.frame_color = color
        if name in ("tile", "memory"):
            properties.frame_color = int(OUTLINE_COLOR[1:], 16)
            properties.width = 1
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    bounds = db.DBox(die[0] - 8, die[1] - 8, legend_x + 170, die[3] + 8)
    height = round(options.width * bounds.height() / bounds.width())
    output = Path(options.out)
    view.save_image_with_options(str(output), options.width, height, 0, 2, 0, bounds, False)
    mark_generated(output, f"Generated by scripts/floorplan_picture.py from {options.def_path}")
    progress(f"wrote {output} ({options.width} x {height} px, {output.stat().st_size // 1024} kB)")


if __name__ == "__main__":
    main()
