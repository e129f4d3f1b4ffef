# Routed layout picture with the SRAMs named

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds = os.environ["GDS"]
def_file = os.environ["DEF"]
image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "1000"))
srams = int(os.environ["SRAM_COUNT"])

# Find each SRAM's instance name and origin in the DEF
units = None
placed = []
with open(def_file) as text:
    for line in text:
        if units is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        found = re.match(r"\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found:
            placed.append((found.group(1), int(found.group(3)), int(found.group(4))))
if units is None or len(placed) != srams:
    sys.exit(f"expected {srams} SRAMs in {def_file}, found {len(placed)}")

# Show the layout without the top grid, which would hide the wires
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in (126, 134):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

# Name each SRAM by its wrapper, next to its origin
cell = view.active_cellview().cell
for name, x, y in placed:
    wrapper = name.split(".")[0].replace("\\", "")
    annotation = lay.Annotation()
    origin = db.DPoint(x / units + 20.0, y / units + 20.0)
    annotation.p1 = origin
    annotation.p2 = origin
    annotation.fmt = wrapper
    annotation.style = lay.Annotation.StyleLine
    annotation.outline = lay.Annotation.OutlineDiag
    view.insert_annotation(annotation)

# Outline each spare group from the spare stage's list of groups, where one is given
groups = os.environ.get("SPARE_GROUPS")
if groups:
    count = 0
    for line in open(groups):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        x0, y0, x1, y1 = (float(value) for value in words[4:8])
        annotation = lay.Annotation()
        annotation.p1 = db.DPoint(x0 - 8.0, y0 - 8.0)
        annotation.p2 = db.DPoint(x1 + 8.0, y1 + 8.0)
        annotation.fmt = ""
        annotation.fmt_x = ""
        annotation.fmt_y = ""
        annotation.style = lay.Annotation.StyleLine
        annotation.outline = lay.Annotation.OutlineBox
        view.insert_annotation(annotation)
        count += 1
    if count == 0:
        sys.exit(f"no spare group in {groups}")
    print(f"Outlined {count} spare groups")

view.zoom_fit()
box = cell.dbbox()
view.save_image(image, width, int(width * box.height() / box.width()))
print(f"Wrote {image} with {len(placed)} SRAMs named")
