# ----------------------------------------------------------------------------
# floorplan_picture.py
# Labelled floorplan picture of a routed DEF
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

# ============================================================================
# Outline and rows
# ============================================================================

# Rows give the core, since a DEF carries no core box. The rows beside the
# macros are cut, so the core is the bounding box of all of them.
units = None
die = None
row_ys = set()
row_box = db.Box()
with open(def_file) as text:
    for line in text:
        if line.startswith("COMPONENTS"):
            break
        words = line.split()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(words[3])
        elif line.startswith("DIEAREA"):
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif line.startswith("ROW "):
            x, y = int(words[3]), int(words[4])
            count, step = int(words[7]), int(words[11])
            row_ys.add(y)
            row_box += db.Box(x, y, x + count * step, y)

if units is None or die is None or len(row_ys) < 2:
    sys.exit(f"{def_file}: no units, die area or rows before COMPONENTS")

ys = sorted(row_ys)
row_height = min(b - a for a, b in zip(ys, ys[1:]))
core = db.Box(row_box.left, row_box.bottom, row_box.right, row_box.top + row_height)

# ============================================================================
# Components and pins
# ============================================================================

options = db.LoadLayoutOptions()
reader = options.lefdef_config
reader.lef_files = lef_files
reader.read_lef_with_def = False
reader.macro_resolution_mode = 1
reader.produce_cell_outlines = True
reader.instance_property_name = 1
reader.produce_pins = True
reader.pin_property_name = 2
for setting in ("routing", "special_routing", "via_geometry", "obstructions", "lef_pins",
                "blockages", "fills", "labels", "placement_blockages"):
    setattr(reader, "produce_" + setting, False)

design = db.Layout()
design.read(def_file, options)
top = design.top_cell()
scale = units * design.dbu

macros = []
cells = []
for inst in top.each_inst():
    name = inst.property(1)
    if name is None:
        continue
    master = inst.cell.name
    box = inst.bbox().transformed(db.ICplxTrans(scale))
    if re.match(r"fakeram|fakeregfile", master):
        macros.append((name, master, box))
    elif not re.match(r"TAPCELL|FILLER|DECAP", master):
        cells.append((name, box))

if not macros:
    sys.exit(f"{def_file}: no fakeram or fakeregfile instance")

pins = []
for index in design.layer_indexes():
    if not design.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        name = shape.property(2)
        if name and name not in ("VDD", "VSS"):
            metal = design.get_info(index).name[:-len(".PIN")]
            pins.append((name, metal, shape.bbox().transformed(db.ICplxTrans(scale))))

# ============================================================================
# Picture layers
# ============================================================================

picture_layout = db.Layout()
picture_layout.dbu = 1.0 / units
sheet = picture_layout.create_cell("floorplan")

# name: fill colour, frame colour
styles = {
    "density_1":    (0xf0f0ec, None),
    "density_2":    (0xe4e4de, None),
    "density_3":    (0xd6d6ce, None),
    "core":         (None, 0x9a9a9a),
    "die":          (None, 0x303030),
    "capture_ring": (0x7b9fd0, 0x2f4f7f),
    "spill_fifo":   (0xe0a862, 0x7f5020),
    "index_table":  (0x8cbc86, 0x3a6a35),
    "other_macro":  (0xa0a0a0, 0x505050),
    "macro_text":   (None, 0x101010),
    "trace":        (None, 0x1d5fb8),
    "axi":          (None, 0x17806a),
    "ring":         (None, 0xc06000),
    "test":         (None, 0x7a3aa8),
    "clock_reset":  (None, 0xb81c1c),
}
layers = {name: picture_layout.layer(number, 0) for number, name in enumerate(styles, 1)}

# A letter of the viewer's sans font, with its spacing, is about 0.8 of the
# text size wide.
letter = 0.8


def add_text(words, layer, size, x, y, rotate=False):
    """Places words centred on x, y (um), size in um."""
    turn = db.Trans.R90 if rotate else db.Trans.R0
    text = db.Text(words, db.Trans(turn, round(x * units), round(y * units)))
    text.size = round(size * units)
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    sheet.shapes(layers[layer]).insert(text)


# ============================================================================
# Standard cell density
# ============================================================================

# Cell area over tiles of 16 rows square, in three pale steps. Fill, tap and
# decap cells are left out.
tile = 16 * row_height
columns = (core.width() + tile - 1) // tile
rows = (core.height() + tile - 1) // tile
area = [[0] * columns for _ in range(rows)]
for _, box in cells:
    column = min(max((box.center().x - core.left) // tile, 0), columns - 1)
    row = min(max((box.center().y - core.bottom) // tile, 0), rows - 1)
    area[row][column] += box.area()

steps = [(0.70, "density_3"), (0.45, "density_2"), (0.10, "density_1")]
for row in range(rows):
    for column in range(columns):
        share = area[row][column] / float(tile * tile)
        name = next((name for limit, name in steps if share >= limit), None)
        if name:
            x = core.left + column * tile
            y = core.bottom + row * tile
            sheet.shapes(layers[name]).insert(db.Box(x, y, x + tile, y + tile) & core)

sheet.shapes(layers["core"]).insert(core)
sheet.shapes(layers["die"]).insert(die)

# ============================================================================
# Macros
# ============================================================================

# Each macro is named by its unit and index, with the unit's instance beside
# it. The path stops at the unit, because the wrapper and the macro below it
# (u_ram.u_regfile, u_ram.u_ram) are the same in every unit. The deep-history
# part holds the units below u_core, and each capture ring has a second bank
# in g_bank_1.
banked = any("g_bank_" in name for name, _, _ in macros)
for name, master, box in sorted(macros):
    unit_name = re.sub(r"^u_core\.", "", name)
    capture = re.match(r"u_capture_ring_(\d+)\.(g_bank_(\d+)\.)?", unit_name)
    fifo = re.match(r"u_spill_fifo\.g_macro\[(\d+)\]\.", unit_name)
    if capture and banked:
        kind, label = "capture_ring", f"ring {capture.group(1)} bank {capture.group(3) or 0}"
    elif capture:
        kind, label = "capture_ring", f"capture ring {capture.group(1)}"
    elif fifo:
        kind, label = "spill_fifo", f"spill FIFO {fifo.group(1)}"
    elif unit_name.startswith("u_index_table."):
        kind, label = "index_table", "index table"
    else:
        kind, label = "other_macro", master
    path = ".".join(name.split(".")[:-2]) or name

    sheet.shapes(layers[kind]).insert(box)
    x = box.center().x / units
    y = box.center().y / units
    length = box.height() / units
    add_text(label, "macro_text", 2.6, x - 1.5, y, rotate=True)
    add_text(path, "macro_text", min(1.9, 0.9 * length / (len(path) * letter)), x + 1.9, y,
             rotate=True)

# ============================================================================
# Pins
# ============================================================================

# Each pin is drawn as a short mark outside its edge, coloured by interface.
groups = [
    (r"trc_", "trace"),
    (r"axi_", "axi"),
    (r"ring_|clk_ring|rst_ring_n", "ring"),
    (r"scan_", "test"),
    (r"clk_|rst_", "clock_reset"),
]
mark = round(1.6 * units)
half = round(0.16 * units)
edges = {}
for name, layer, box in pins:
    group = next((group for pattern, group in groups if re.match(pattern, name)), None)
    if group is None:
        sys.exit(f"{def_file}: pin {name} belongs to no interface")
    centre = box.center()
    if box.left <= die.left:
        edge, shape = "west", db.Box(die.left - mark, centre.y - half, die.left, centre.y + half)
    elif box.right >= die.right:
        edge, shape = "east", db.Box(die.right, centre.y - half, die.right + mark, centre.y + half)
    elif box.bottom <= die.bottom:
        edge, shape = "south", db.Box(centre.x - half, die.bottom - mark, centre.x + half, die.bottom)
    else:
        edge, shape = "north", db.Box(centre.x - half, die.top, centre.x + half, die.top + mark)
    sheet.shapes(layers[group]).insert(shape)
    edges.setdefault((edge, group), []).append((name, layer, centre))

captions = {
    "trace": "trace in, trc_*",
    "axi": "AXI4 write master, axi_*",
    "ring": "register ring",
    "test": "scan and test",
}

# West and east groups are named along their edge.
for (edge, group), members in sorted(edges.items()):
    if edge not in ("west", "east"):
        continue
    metals = ", ".join(sorted({layer for _, layer, _ in members}))
    y = sum(centre.y for _, _, centre in members) / len(members) / units
    offset = mark / units + 2.4
    x = die.left / units - offset if edge == "west" else die.right / units + offset
    add_text(f"{captions[group]} ({len(members)} pins, {metals})", group, 2.6, x, y, rotate=True)

# South groups are named under their pins, clocks and resets one by one, in a
# lower row where a name would run into its neighbour.
south = []
for (edge, group), members in edges.items():
    if edge != "south":
        continue
    if group == "clock_reset":
        south += [(centre.x / units, name, group) for name, _, centre in members]
    else:
        xs = sorted(centre.x / units for _, _, centre in members)
        south.append((xs[len(xs) // 2], f"{captions[group]} ({len(members)})", group))

size = 2.2
row_ends = []
for x, words, group in sorted(south):
    span = len(words) * letter * size
    row = next((row for row, end in enumerate(row_ends) if end + 1.0 < x - span / 2), len(row_ends))
    if row == len(row_ends):
        row_ends.append(0)
    add_text(words, group, size, x, die.bottom / units - mark / units - 1.8 - row * (size + 0.8))
    row_ends[row] = x + span / 2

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
    node.width = 1
    node.marked = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Texts carry no area, so the frame is set from the die and the label rows.
side = mark / units + 2.4 + 2.6 + 1.0
below = mark / units + 1.8 + len(row_ends) * (size + 0.8) + 1.0
frame = db.DBox(die.left / units - side, die.bottom / units - below,
                die.right / units + side, die.top / units + 1.0)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, frame, False)
print(f"floorplan picture: {len(macros)} macros, {len(cells)} cells, {len(pins)} pins, "
      f"{width} x {height} px in {picture}")
