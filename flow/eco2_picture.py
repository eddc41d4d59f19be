# ----------------------------------------------------------------------------
# eco2_picture.py
# Picture of the used spares and the nets routed again
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco2_def  # noqa: E402

def_file = os.environ["DEF"]
lef_files = os.environ["LEFS"].split()
nets_file = os.environ["NETS"]
patch_file = os.environ["PATCH"]
picture = os.environ["PICTURE"]
width = int(os.environ.get("WIDTH", "700"))
margin = 3.0

# ============================================================================
# Cells and nets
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
cells = {}
for inst in design.top_cell().each_inst():
    name = inst.property(1)
    if name is not None:
        cells[eco2_def.unescaped(name)] = (inst.cell.name, inst.bbox())

with open(patch_file) as handle:
    used = {eco2_def.unescaped(found[1]) for found in re.finditer(r"^\s+\{\{([^}]*)\} \{", handle.read(), re.M)}
with open(nets_file) as handle:
    touched = dict(line.split() for line in handle if line.strip())
if not used:
    sys.exit(f"{patch_file}: the patch uses no cell")

entries = dict(eco2_def.Design(def_file).entries("NETS"))
wires = {}
for name, kind in touched.items():
    segments, _ = eco2_def.net_shapes(entries[name])
    wires[name] = (kind, [(start, end) for layer, start, end in segments])

# The part of the die around the used cells and the new wiring
region = db.Box()
for name in used:
    region += cells[name][1]
for kind, segments in wires.values():
    for start, end in segments:
        region += db.Box(db.Point(*start), db.Point(*end))
region = region.enlarged(round(margin * units), round(margin * units))

# ============================================================================
# Picture layers
# ============================================================================

sheet_layout = db.Layout()
sheet_layout.dbu = 1.0 / units
sheet = sheet_layout.create_cell("eco2")

# name: fill colour, frame colour
styles = {
    "fill":    (0xf4f4f0, 0xdcdcd4),
    "cell":    (0xd0d0c8, 0x9a9a90),
    "macro":   (0xa0a0a0, 0x505050),
    "spare":   (0xf0c8c8, 0xc08080),
    "changed": (0xe08000, 0xe08000),
    "new":     (0x2050d0, 0x2050d0),
    "used":    (0xd02020, 0x600000),
}
layers = {name: sheet_layout.layer(number, 0) for number, name in enumerate(styles, 1)}

for name, (master, box) in cells.items():
    if not box.overlaps(region):
        continue
    if name in used:
        kind = "used"
    elif name.startswith("spare_"):
        kind = "spare"
    elif master.startswith(("fakeram", "fakeregfile")):
        kind = "macro"
    elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
        kind = "fill"
    else:
        kind = "cell"
    sheet.shapes(layers[kind]).insert(box & region)

# Wires are drawn wider than drawn metal, so that they show at this scale
line = round(region.width() / width * 1.5)
for kind, segments in wires.values():
    for start, end in segments:
        path = db.Path([db.Point(*start), db.Point(*end)], line, line // 2, line // 2)
        sheet.shapes(layers["new" if kind == "new" else "changed"]).insert(path)

# ============================================================================
# Drawing
# ============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
cellview = view.show_layout(sheet_layout, False)
view.clear_layers()
for number, (name, (fill_colour, frame_colour)) in enumerate(styles.items(), 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{cellview + 1}"
    node.dither_pattern = 0
    node.fill_color = fill_colour
    node.frame_color = frame_colour
    node.width = 2 if name == "used" else 1
    node.marked = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame = db.DBox(region.left / units, region.bottom / units, region.right / units, region.top / units)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, frame, False)
print(f"eco2 picture: {len(used)} used cells, {len(wires)} nets, {frame.width():.1f} x "
      f"{frame.height():.1f} um, {width} x {height} px in {picture}")
