# ----------------------------------------------------------------------------
# eco_picture.py
# Picture of the ECO's cells in their part of the die
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["DEF"]
start_def = os.environ["START_DEF"]
lef_files = os.environ["LEFS"].split()
picture = os.environ["PICTURE"]
new_gates = re.compile(os.environ.get("NEW_GATES", r"eco1_cell_\d+$"))
new_registers = set(os.environ["NEW_REGISTERS"].split())
width = int(os.environ.get("WIDTH", "700"))
margin = 4.0


def cell_boxes(path):
    """Every placed instance of a DEF as name: (master, box in DEF units)."""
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
    layout = db.Layout()
    layout.read(path, options)
    units = round(1.0 / layout.dbu)
    boxes = {}
    for inst in layout.top_cell().each_inst():
        name = inst.property(1)
        if name is not None:
            boxes[name.replace("\\", "")] = (inst.cell.name, inst.bbox())
    return boxes, units


# ============================================================================
# Cells
# ============================================================================

after, units = cell_boxes(def_file)
before, _ = cell_boxes(start_def)

added = {name: box for name, (master, box) in after.items()
         if new_gates.match(name) or name in new_registers}
swept = {name: box for name, (master, box) in before.items()
         if name not in after and not master.startswith(("FILLER", "DECAP"))}
if len(added) == 0:
    sys.exit(f"{def_file}: no new cell matches")

region = db.Box()
for box in added.values():
    region += box
region = region.enlarged(round(margin * units), round(margin * units))

# ============================================================================
# Picture layers
# ============================================================================

picture_layout = db.Layout()
picture_layout.dbu = 1.0 / units
sheet = picture_layout.create_cell("eco")

# name: fill colour, frame colour
styles = {
    "fill":     (0xf4f4f0, 0xdcdcd4),
    "cell":     (0xd0d0c8, 0x9a9a90),
    "macro":    (0xa0a0a0, 0x505050),
    "swept":    (None, 0xe07000),
    "gate":     (0xd02020, 0x801010),
    "register": (0x2050d0, 0x102880),
}
layers = {name: picture_layout.layer(number, 0) for number, name in enumerate(styles, 1)}

for name, (master, box) in after.items():
    if not box.overlaps(region):
        continue
    if name in added:
        kind = "register" if name in new_registers else "gate"
    elif master.startswith(("fakeram", "fakeregfile")):
        kind = "macro"
    elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
        kind = "fill"
    else:
        kind = "cell"
    sheet.shapes(layers[kind]).insert(box & region)
for box in swept.values():
    if box.overlaps(region):
        sheet.shapes(layers["swept"]).insert(box & region)

# ============================================================================
# Drawing
# ============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
cellview = view.show_layout(picture_layout, False)
view.clear_layers()
for number, (fill_colour, frame_colour) in enumerate(styles.values(), 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{cellview + 1}"
    node.dither_pattern = 0 if fill_colour is not None else 1
    node.fill_color = fill_colour if fill_colour is not None else 0xffffff
    node.frame_color = frame_colour
    node.width = 2 if fill_colour is None else 1
    node.marked = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame = db.DBox(region.left / units, region.bottom / units, region.right / units, region.top / units)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, frame, False)
print(f"eco picture: {len(added)} new cells, {len(swept)} swept, {frame.width():.1f} x "
      f"{frame.height():.1f} um, {width} x {height} px in {picture}")
