#!/usr/bin/env python3
# =============================================================================
# route_demand.py    Global route demand against capacity, by region
# =============================================================================

import argparse
import re
import sys

import numpy as np

# Direction and track pitch (um). M2 holds seven tracks in each 0.27 um row.
LAYERS = {
    "M2": ("H", 0.27 / 7),
    "M3": ("V", 0.036),
    "M4": ("H", 0.048),
    "M5": ("V", 0.048),
    "M6": ("H", 0.064),
    "M7": ("V", 0.064),
}

# Share of each layer that the global route stage keeps back
# (flow/pre_global_route.tcl).
RESERVE = {"M2": 0.25, "M3": 0.25, "M4": 0.25, "M5": 0.25, "M6": 0.15, "M7": 0.25}

# The macros obstruct M1 to M4 over their whole area.
MACRO_LAYERS = ("M2", "M3", "M4")

CHANNEL_UM = 5.04
WINDOW_CELLS = 4


def fail(message):
    print(f"route_demand: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units, die, macros, straps = None, None, [], []
    section = None
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    wire = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s[^(]*" + point + r"\s*" + point)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                match = re.search(point, line)
                x, y = int(match.group(1)), int(match.group(2))
                width, height = sizes[words[2]]
                macros.append((words[1], x, y, x + round(width * units), y + round(height * units)))
            elif section == "SPECIALNETS":
                match = wire.search(line)
                if match and match.group(1) in LAYERS and int(match.group(2)) > 0:
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    straps.append((match.group(1), int(match.group(2)),
                                   min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if units is None or die is None or len(macros) not in (9, 13):
        fail(f"{path}: expected units, a die area and nine or 13 macros, found {len(macros)} macros")
    return units, die, macros, straps


# Cell area of each gcell, of all cells and of one unit's, from the placed
# components. Fill, decap and tap cells are left out. A cell's area is split
# over the gcells that it overlaps, because a flop is wider than a gcell.
def read_cell_area(path, sizes, owner, units, cell, shape):
    total = np.zeros(shape)
    owned = np.zeros(shape)
    section = None
    point = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = words[0]
            elif words[0] == "END" and len(words) > 1:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                if words[2].startswith(("FILLER", "DECAP", "TAPCELL")):
                    continue
                match = point.search(line)
                if not match:
                    continue
                width, height = sizes[words[2]]
                x1, y1 = int(match.group(1)), int(match.group(2))
                x2, y2 = x1 + round(width * units), y1 + round(height * units)
                name = words[1].replace("\\", "")
                mine = name.startswith(owner + ".") or name.startswith("u_core." + owner + ".")
                for row in range(y1 // cell, min((y2 - 1) // cell, shape[0] - 1) + 1):
                    dy = min(y2, (row + 1) * cell) - max(y1, row * cell)
                    for column in range(x1 // cell, min((x2 - 1) // cell, shape[1] - 1) + 1):
                        dx = min(x2, (column + 1) * cell) - max(x1, column * cell)
                        area = dx * dy / units ** 2
                        total[row, column] += area
                        if mine:
                            owned[row, column] += area
    if not owned.any():
        fail(f"{path}: no placed cell of {owner}")
    return total, owned


def read_guides(path):
    guides = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in LAYERS:
                guides.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    if not guides:
        fail(f"{path}: no route guides")
    return guides


# ============================================================================
# Demand and capacity per gcell edge
# ============================================================================

# Both maps are indexed [row, column] of gcells. A horizontal layer's edge
# (j, i) lies between columns i and i + 1, a vertical layer's between rows
# j and j + 1.
def edge_maps(layer, units, die, macros, straps, guides, cell):
    direction, pitch_um = LAYERS[layer]
    pitch = pitch_um * units
    columns = -(-die[2] // cell)
    rows = -(-die[3] // cell)
    across_size = die[3] if direction == "H" else die[2]
    tracks = np.arange(pitch / 2, across_size, pitch)
    along_count = columns if direction == "H" else rows
    edges = (np.arange(along_count) + 1) * cell

    blocked = np.zeros((len(tracks), len(edges)), bool)

    def block(across_low, across_high, along_low, along_high):
        first, last = np.searchsorted(tracks, [across_low, across_high])
        start, stop = np.searchsorted(edges, [along_low, along_high])
        blocked[first:last, start:stop] = True

    # A strap takes the tracks under it and one spacing on each side.
    for strap_layer, width, x1, y1, x2, y2 in straps:
        if strap_layer != layer:
            continue
        reach = width / 2 + 0.75 * pitch
        if direction == "H":
            block((y1 + y2) / 2 - reach, (y1 + y2) / 2 + reach, x1, x2)
        else:
            block((x1 + x2) / 2 - reach, (x1 + x2) / 2 + reach, y1, y2)
    if layer in MACRO_LAYERS:
        for _, x1, y1, x2, y2 in macros:
            if direction == "H":
                block(y1, y2, x1, x2)
            else:
                block(x1, x2, y1, y2)

    across_count = rows if direction == "H" else columns
    band = np.minimum((tracks // cell).astype(int), across_count - 1)
    free = np.zeros((across_count, along_count))
    np.add.at(free, band, ~blocked)
    free[:, -1] = 0
    capacity = free * (1 - RESERVE[layer])

    # A guide that spans n gcells along its layer crosses n - 1 edges.
    demand = np.zeros_like(capacity)
    for x1, y1, x2, y2, guide_layer in guides:
        if guide_layer != layer:
            continue
        if direction == "H":
            demand[y1 // cell:y2 // cell, x1 // cell:x2 // cell - 1] += 1
        else:
            demand[x1 // cell:x2 // cell, y1 // cell:y2 // cell - 1] += 1

    if direction == "V":
        capacity, demand = capacity.T, demand.T
    return demand, capacity


# ============================================================================
# Regions from the macro places
# ============================================================================

# The bands run from die edge to die edge, so that the wires to the pins
# count with the band that they serve. The capture banks stand in one row
# along the north edge, or in a north and a south row (deep-history part,
# arrangement B). Each row reaches the die edge beside it, and the encoders
# are the rest of the rows' width. A row that runs east past the FIFO's
# channel leaves the packer band empty.
def regions(units, die, macros):
    channel = round(CHANNEL_UM * units)
    rings = [m for m in macros if "capture_ring" in m[0]]
    fifo = [m for m in macros if "spill_fifo" in m[0]]
    if len(rings) not in (4, 8) or len(fifo) != 4:
        fail("expected four or eight capture ring and four spill FIFO macros")
    middle = (die[1] + die[3]) / 2
    north = [m for m in rings if m[2] > middle]
    south = [m for m in rings if m not in north]
    ring_west = min(m[1] for m in rings) - channel
    ring_east = max(m[3] for m in rings)
    fifo_west = min(m[1] for m in fifo) - channel
    fifo_east = max(m[3] for m in fifo)
    rows = []
    if north:
        rows.append((ring_west, min(m[2] for m in north), max(m[3] for m in north), die[3]))
    if south:
        rows.append((ring_west, die[1], max(m[3] for m in south), max(m[4] for m in south)))
    low = max([r[3] for r in rows if r[1] == die[1]], default=die[1])
    high = min([r[1] for r in rows if r[3] == die[3]], default=die[3])
    areas = [
        ("Trace input band", [(0, 0, ring_west, die[3])]),
        ("Capture ring row", rows),
        ("Encoders", [(ring_west, low, ring_east, high)]),
        ("Packer band", [(ring_east, 0, fifo_west, die[3])] if fifo_west > ring_east else []),
        ("Spill FIFO band", [(fifo_west, 0, fifo_east, die[3])]),
        ("AXI writer band", [(fifo_east, 0, die[2], die[3])]),
        ("Pin channels", [(m[1] - channel, m[2], m[1], m[4]) for m in macros]),
    ]
    return areas


def inside(boxes, x, y):
    mask = np.zeros(np.broadcast(x, y).shape, bool)
    for x1, y1, x2, y2 in boxes:
        mask |= (x >= x1) & (x < x2) & (y >= y1) & (y < y2)
    return mask


# ============================================================================
# Picture
# ============================================================================

# Each window is a square of PIXELS, coloured by the usage of its fullest
# layer: blue under half, through green and yellow to red at 100% and over.
# Windows that a macro half covers are left grey, as in the report.
PIXELS = 8


def colour(usage):
    stops = [(0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    usage = min(max(usage, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_map(path, maps, tiles, window, macros):
    worst = None
    covered = None
    for demand, capacity in maps.values():
        tile_demand, tile_capacity = tiles(demand), tiles(capacity)
        nominal = np.median(tile_capacity[tile_capacity > 0])
        usage = np.where(tile_capacity >= 0.5 * nominal, tile_demand / np.maximum(tile_capacity, 1e-9), 0)
        worst = usage if worst is None else np.maximum(worst, usage)
        low = tile_capacity < 0.5 * nominal
        covered = low if covered is None else covered & low
    rows, columns = worst.shape
    image = np.zeros((rows * PIXELS, columns * PIXELS, 3), np.uint8)
    for row in range(rows):
        for column in range(columns):
            shade = (110, 110, 110) if covered[row, column] else colour(worst[row, column])
            image[row * PIXELS:(row + 1) * PIXELS, column * PIXELS:(column + 1) * PIXELS] = shade
    for _, x1, y1, x2, y2 in macros:
        left, right = int(x1 / window * PIXELS), int(x2 / window * PIXELS)
        bottom, top = int(y1 / window * PIXELS), int(y2 / window * PIXELS)
        image[bottom:top, [left, min(right, image.shape[1] - 1)]] = 255
        image[[bottom, min(top, image.shape[0] - 1)], left:right] = 255
    with open(path, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
        handle.write(image[::-1].tobytes())


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Route demand against capacity, by region")
    parser.add_argument("def_file", help="placed DEF with the supply grid")
    parser.add_argument("guide_file", help="route guides of the global route stage")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--capacity", default="",
                        help="derated capacity of each layer from the global route report, "
                             "as M2=N,M3=N,...; each layer's map is scaled to it")
    parser.add_argument("--cell-lef", nargs="+", default=[],
                        help="LEF files of the standard cells, for the region of --owner")
    parser.add_argument("--owner", default="u_packer",
                        help="instance whose cells make up a region of their own: the gcells "
                             "in which its cells hold more than half of the cell area")
    parser.add_argument("--map", default="",
                        help="PPM picture of the fullest layer of each window, with the macros in grey")
    options = parser.parse_args()

    units, die, macros, straps = read_def(options.def_file, read_sizes(options.lef))
    guides = read_guides(options.guide_file)
    cell = min(min(g[2] - g[0], g[3] - g[1]) for g in guides)
    totals = {}
    for item in filter(None, options.capacity.split(",")):
        layer, _, value = item.partition("=")
        if layer not in LAYERS or not value.replace(".", "", 1).isdigit():
            fail(f"--capacity: '{item}' is not LAYER=NUMBER for a layer of M2 to M7")
        totals[layer] = float(value)

    # The router takes more tracks than this model under the straps and
    # their vias, up to a fifth more on M2, so each layer can be scaled to
    # the router's own total and keep only the spread of this model.
    maps = {}
    for layer in LAYERS:
        demand, capacity = edge_maps(layer, units, die, macros, straps, guides, cell)
        if layer in totals:
            capacity *= totals[layer] / capacity.sum()
        maps[layer] = (demand, capacity)

    rows, columns = maps["M2"][0].shape
    x = (np.arange(columns) + 0.5) * cell
    y = (np.arange(rows) + 0.5) * cell
    grid_x, grid_y = np.meshgrid(x, y)

    size = WINDOW_CELLS
    tile_rows, tile_columns = rows // size, columns // size
    tile_x = (np.arange(tile_columns) + 0.5) * size * cell
    tile_y = (np.arange(tile_rows) + 0.5) * size * cell
    tile_grid_x, tile_grid_y = np.meshgrid(tile_x, tile_y)

    def tiles(values):
        cut = values[:tile_rows * size, :tile_columns * size]
        return cut.reshape(tile_rows, size, tile_columns, size).sum(axis=(1, 3))

    areas = [(name, inside(boxes, grid_x, grid_y), inside(boxes, tile_grid_x, tile_grid_y))
             for name, boxes in regions(units, die, macros)]

    # The unit's own region follows its cells wherever the placer spread
    # them, so it is not bound to a band. A gcell or a window belongs to it
    # when the unit's cells take more than half of the cell area there.
    if options.cell_lef:
        total, owned = read_cell_area(options.def_file, read_sizes(options.cell_lef), options.owner,
                                      units, cell, (rows, columns))
        mask = (total > 0) & (owned > 0.5 * total)
        tile_mask = tiles(owned) > 0.5 * tiles(total)
        areas.append((f"{options.owner} cells", mask, tile_mask))

    if options.map:
        write_map(options.map, maps, tiles, size * cell, macros)

    print("Layer  Demand   Capacity Usage")
    for layer, (demand, capacity) in maps.items():
        print(f"{layer:6} {demand.sum():8.0f} {capacity.sum():8.0f} {100 * demand.sum() / capacity.sum():5.1f}%")
    print()

    header = "Region           " + " ".join(f"{layer:>6}" for layer in LAYERS) + "  Hottest window"
    print(header)
    for name, mask, tile_mask in areas:
        shares = []
        hottest = (0.0, "", 0, 0)
        for layer, (demand, capacity) in maps.items():
            shares.append(100 * demand[mask].sum() / max(capacity[mask].sum(), 1))
            # A window that a macro half covers keeps a few tracks for pin
            # access alone, and its ratio would say nothing about congestion.
            tile_demand, tile_capacity = tiles(demand), tiles(capacity)
            nominal = np.median(tile_capacity[tile_capacity > 0])
            usable = tile_mask & (tile_capacity >= 0.5 * nominal)
            if usable.any():
                usage = np.where(usable, tile_demand / np.maximum(tile_capacity, 1e-9), 0)
                row, column = np.unravel_index(np.argmax(usage), usage.shape)
                if usage[row, column] > hottest[0]:
                    hottest = (usage[row, column], layer, column * size * cell / units, row * size * cell / units)
        columns_text = " ".join(f"{share:5.1f}%" for share in shares)
        print(f"{name:16} {columns_text}  {100 * hottest[0]:5.0f}% {hottest[1]} "
              f"at x {hottest[2]:.1f}, y {hottest[3]:.1f}")


if __name__ == "__main__":
    main()
