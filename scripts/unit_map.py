# Placement picture with the cells coloured by unit

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units in data-flow order and their colours; other cells (repair, trees, spares) are grey
UNITS = [
    ("u_pixel_in", 0xe6194b), ("u_dct", 0xf58231), ("u_analyzer", 0xffe119), ("u_window", 0x3cb44b),
    ("u_rate_ctrl", 0x42d4f4), ("u_quant", 0x4363d8), ("u_rlc", 0x911eb4), ("u_vlc", 0xf032e6),
    ("u_packer", 0xa9a9a9), ("u_out_fifo", 0x9a6324), ("u_regs", 0x800000), ("u_ahb", 0x469990),
    ("u_bist", 0x000075),
]
OTHER = 0xb4b4b4
MACRO = 0xe8e8e8

defs = os.environ["DEFS"].split()
titles = os.environ.get("TITLES", "").split("|") if os.environ.get("TITLES") else [""] * len(defs)
image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "1100"))

# Read the cell sizes of every LEF
sizes = {}
for path in os.environ["LEFS"].split():
    name = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and name:
            sizes[name] = (float(found.group(1)), float(found.group(2)))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(UNITS)}
other_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
outline_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

# Stack the layouts from the top down, one panel a DEF
offset = 0.0
cells = 0
for path, title in zip(defs, titles):
    units = None
    die = None
    placed = []
    with open(path) as text:
        for line in text:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                die = [int(value) for value in found.groups()]
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if found:
                placed.append((found.group(1).replace("\\", ""), found.group(2), int(found.group(3)),
                               int(found.group(4)), found.group(5)))
    if units is None or die is None or not placed:
        sys.exit(f"no units, die or placement in {path}")
    die_height = (die[3] - die[1]) / units
    base = offset - die_height
    top.shapes(outline_layer).insert(db.DBox(die[0] / units, base, die[2] / units, offset).to_itype(layout.dbu))
    for name, master, x, y, orient in placed:
        if master not in sizes or re.match(r"sg13g2_(fill|decap)_", master):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(x / units, base + y / units, x / units + w, base + y / units + h)
        if master.startswith("RM_IHPSG13_"):
            top.shapes(macro_layer).insert(box.to_itype(layout.dbu))
            label = re.sub(r"^u_sram_(\w+)\..*$", r"\1", name)
            top.shapes(text_layer).insert(db.DText(label, db.DTrans(box.center())).to_itype(layout.dbu))
            continue
        unit = re.match(r"^(u_[a-z0-9_]+?)[./]", name)
        layer = layers.get(unit.group(1) if unit else "", other_layer)
        top.shapes(layer).insert(box.to_itype(layout.dbu))
        cells += 1
    if title:
        top.shapes(text_layer).insert(db.DText(title, db.DTrans(db.DPoint(die[2] / units / 2, offset + 20))).to_itype(layout.dbu))
    offset = base - 80.0
print(f"Drew {cells} cells of {len(defs)} layouts")

# Draw each unit's layer in its colour, macros light, the die outline as a frame
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "40")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("TOP").cell_index(), index)


def show(layer_index, colour, fill=True, pattern=0):
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


for unit, colour in UNITS:
    show(layers[unit], colour)
show(other_layer, OTHER)
show(macro_layer, MACRO)
show(outline_layer, 0x000000, fill=False)
show(text_layer, 0x000000)
view.max_hier()
view.zoom_fit()
height = int(width * (-(offset + 80.0) + 60) / 3288.96)
view.save_image(image, width, height)
print(f"Wrote {image}")
