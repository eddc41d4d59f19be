#!/usr/bin/env python3
# =============================================================================
# eco_room.py    ECO cells that fit in a final layout's free rows
# =============================================================================

import argparse
import bisect
import re
import statistics
import sys

# Cell, padding in sites on each side
CELLS = (
    ("SDFHx1_ASAP7_75t_R", 2),
    ("NAND2x1_ASAP7_75t_R", 2),
    ("BUFx2_ASAP7_75t_R", 0),
)

SITE_UM = 0.054

# Tap cells, TAPCELL_WITH_FILLER among them, count as occupied.
FREE_CELL = re.compile(r"(FILLER|DECAP)\w*_ASAP7_75t_\w+$")

PLACEMENT = re.compile(
    r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")


def fail(message):
    print(f"eco_room: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        name = words[1]
                    elif name and len(words) >= 4 and words[0] == "SIZE":
                        sizes[name] = (float(words[1]), float(words[3]))
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
    return sizes


def read_def(path, sizes):
    units, die, declared = None, None, None
    free = {}
    components = 0
    area = 0.0
    section = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")

    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = True
                continue

            if words[:2] == ["END", "COMPONENTS"]:
                break
            match = PLACEMENT.search(line)
            if words[0] != "-" or len(words) < 3 or not match or not line.rstrip().endswith(";"):
                fail(f"{path}:{number}: cannot parse component line: {line.strip()[:100]}")
            components += 1

            master = words[2]
            if master not in sizes:
                fail(f"{path}:{number}: cell {master} of {words[1]} is in no LEF given")
            if not FREE_CELL.match(master):
                continue
            x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width = height
            free.setdefault(y, []).append((x, x + round(width * units)))
            area += width * height
        else:
            if not section:
                fail(f"{path} has no COMPONENTS section")
            fail(f"{path} ends inside the COMPONENTS section after {components} components")

    # The file is read only up to its components, so a cut further on shows
    # only in the last line.
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - 256))
        tail = handle.read().split()
    if tail[-2:] != [b"END", b"DESIGN"]:
        fail(f"{path} does not end with END DESIGN, so it is cut short")

    if units is None or die is None:
        fail(f"{path} gives no UNITS or DIEAREA ahead of its components")
    if components != declared:
        fail(f"{path} lists {components} components against the {declared} it declares")
    if not free:
        fail(f"{path} holds no fill or decap cell, so it is not a filled layout")
    return units, die, free, area


def free_runs(free):
    runs = []
    for y, cells in free.items():
        cells.sort()
        start, end = cells[0]
        for left, right in cells[1:]:
            if left <= end:
                end = max(end, right)
            else:
                runs.append((y, start, end))
                start, end = left, right
        runs.append((y, start, end))
    return runs


def main():
    parser = argparse.ArgumentParser(description="ECO cells that fit in place in a final layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF (6_final.def)")
    parser.add_argument("--bands", default="",
                        help="inner band edges in um from the die's west edge, separated by spaces")
    parser.add_argument("lefs", nargs="*", help="technology, cell and macro LEFs")
    options = parser.parse_args()

    if not options.lefs:
        fail("no LEF given")
    sizes = read_sizes(options.lefs)
    for name, _ in CELLS:
        if name not in sizes:
            fail(f"cell {name} is in no LEF given")

    units, die, free, area = read_def(options.def_file, sizes)
    runs = free_runs(free)

    # Band edges
    try:
        edges_um = [float(word) for word in options.bands.replace(",", " ").split()]
    except ValueError:
        fail(f"band edges '{options.bands}' are not numbers")
    inner = [round(edge * units) for edge in edges_um]
    edges = [die[0]] + inner + [die[2]]
    if any(low >= high for low, high in zip(edges, edges[1:])):
        fail(f"band edges {edges_um} do not rise inside the die, x {die[0] / units} to {die[2] / units} um")

    # A run counts in the band of its centre, and a centre on an edge goes to
    # the band east of it.
    site = round(SITE_UM * units)
    columns = len(edges) - 1
    doubled = [2 * edge for edge in inner]
    table = []
    for name, padding in CELLS:
        width = round(sizes[name][0] * units)
        pitch = width + 2 * padding * site
        counts = [0] * columns
        for _, start, end in runs:
            counts[bisect.bisect_right(doubled, start + end)] += (end - start) // pitch
        table.append((name, width, padding, counts))

    # Report
    lengths = [end - start for _, start, end in runs]
    print(f"eco_room: {options.def_file}")
    print(f"die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um, "
          f"free rows {area:,.1f} um2 in {len(runs):,} runs, "
          f"median run {statistics.median(lengths) / units:.3f} um")
    print()
    heads = [f"Band {index + 1}" for index in range(columns)] if columns > 1 else []
    print(f"{'Cell':<22} {'Width':>6} {'Padding':>8}" + "".join(f" {head:>7}" for head in heads) + f" {'Total':>7}")
    for name, width, padding, counts in table:
        bands = "".join(f" {count:>7,}" for count in counts) if columns > 1 else ""
        print(f"{name:<22} {width / units:>6.3f} {padding * 2 * site / units:>8.3f}{bands} {sum(counts):>7,}")
    if columns > 1:
        ranges = ", ".join(f"{index + 1} {low / units:g} to {high / units:g}"
                           for index, (low, high) in enumerate(zip(edges, edges[1:])))
        print(f"band x (um): {ranges}, each run in the band of its centre")


if __name__ == "__main__":
    main()
