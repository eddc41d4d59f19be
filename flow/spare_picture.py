# ----------------------------------------------------------------------------
# spare_picture.py
# Picture of the spare cell groups on the layout
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["DEF"]
lef_files = os.environ["LEFS"].split()
picture = os.environ["PICTURE"]
width = int(os.environ.get("WIDTH", "700"))

spare_name = re.compile(r"spare_([a-z0-9]+)_(\d+)_([a-z0-9]+)_\d+$")

# ============================================================================
# Cells
# ============================================================================

options = db.LoadLayoutOptions()
reader = options.lefdef_config
reader.lef_files = lef_files
reader.read_lef_with_def = False
reader.macro_resolution_mode = 1
reader.produce_cell_outlines = True
reader.instance_property_name = 1
for setting in ("routing", "special_routing", "via_geometry", "obstructions", "lef_pins", "pins",
                "blockages", "fills", "labels", "placement_blockages"):
    setattr(reader, "produce_" + setting, False)

design = db.Layout()
design.read(def_file, options)
units = round(1.0 / design.dbu)

# The DEF gives the die in its own units, which may differ from the layout's.
def_units = None
die = None
with open(def_file) as text:
    for line in text:
        words = line.split()
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(words[3])
        elif line.startswith("DIEAREA"):
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            break
if def_units is None or die is None:
    sys.exit(f"{def_file}: no units or die area")
die = die.transformed(db.ICplxTrans(units / def_units))

macros = []
cells = []
groups = {}
for inst in design.top_cell().each_inst():
    name = inst.property(1)
    if name is None:
        continue
    name = name.replace("\\", "")
    master = inst.cell.name
    box = inst.bbox()
    spare = spare_name.match(name)
    if spare:
        region, group, kind = spare.groups()
        entry = groups.setdefault(group, {"region": region, "box": db.Box(), "cells": []})
        entry["box"] += box
        entry["cells"].append((kind, box))
    elif master.startswith(("fakeram", "fakeregfile")):
        macros.append(box)
    elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
        cells.append(box)

if not groups:
    sys.exit(f"{def_file}: no spare cell matches")

# ============================================================================
# Picture layers
# ============================================================================

picture_layout = db.Layout()
picture_layout.dbu = 1.0 / units
sheet = picture_layout.create_cell("spares")

# name: fill colour, frame colour
styles = {
    "cell":  (0xdcdcd6, None),
    "macro": (0xa0a0a0, 0x505050),
    "die":   (None, 0x303030),
    "gate":  (0xd02020, 0x801010),
    "flop":  (0x2050d0, 0x102880),
    "tie":   (0x20a040, 0x106020),
    "frame": (None, 0xd02020),
    "text":  (None, 0x101010),
}
layers = {name: picture_layout.layer(number, 0) for number, name in enumerate(styles, 1)}

for box in cells:
    sheet.shapes(layers["cell"]).insert(box)
for box in macros:
    sheet.shapes(layers["macro"]).insert(box)
sheet.shapes(layers["die"]).insert(die)

# Each group is framed 1 um out and numbered above its frame, because its
# cells are only a few pixels across at this scale.
margin = round(1.0 * units)
for group, entry in sorted(groups.items()):
    for kind, box in entry["cells"]:
        style = "flop" if kind == "sdfh" else "tie" if kind.startswith("tie") else "gate"
        sheet.shapes(layers[style]).insert(box)
    frame = entry["box"].enlarged(margin, margin)
    sheet.shapes(layers["frame"]).insert(frame)
    text = db.Text(group, db.Trans(frame.center().x, frame.top + round(1.4 * units)))
    text.size = round(2.2 * units)
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    sheet.shapes(layers["text"]).insert(text)

# ============================================================================
# Drawing
# ============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("text-lazy-rendering", "false")
cellview = view.show_layout(picture_layout, False)
view.clear_layers()
for number, (fill_colour, frame_colour) in enumerate(styles.values(), 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{cellview + 1}"
    node.dither_pattern = 0 if fill_colour is not None else 1
    node.fill_color = fill_colour if fill_colour is not None else 0xffffff
    node.frame_color = frame_colour if frame_colour is not None else fill_colour
    node.width = 2 if number == len(styles) - 1 else 1
    node.marked = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame = db.DBox(die.left / units - 1.0, die.bottom / units - 1.0, die.right / units + 1.0, die.top / units + 4.0)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, frame, False)
spares = sum(len(entry["cells"]) for entry in groups.values())
print(f"spare picture: {len(groups)} groups, {spares} spare cells, {width} x {height} px in {picture}")
