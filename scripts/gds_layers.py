#!/usr/bin/env python3
# =============================================================================
# gds_layers.py    Layer by layer comparison of two GDS files
# =============================================================================
"""Compares every layer and datatype that either GDS holds, on the flattened
geometry of its top cell, and lists each one that differs. It fails when a
base layer differs, or a metal or via layer that --allow does not name.
Base layers are all but metal M2 and above and via V1 and above."""

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PROPERTIES = os.path.join(PLATFORM, "KLayout", "asap7.lyp")
TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")


def fail(message, status=2):
    print(f"gds_layers: {message}", file=sys.stderr)
    sys.exit(status)


# =============================================================================
# Layer names
# =============================================================================

# The layer properties name every drawn layer of the kit, and the
# technology's LEF and DEF map adds the few that they lack.
def layer_names(properties, technology):
    names = {}
    for entry in tree.parse(technology).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", entry.text or ""):
            names[(int(layer), int(datatype))] = name
    for entry in tree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        found = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        words = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.*?)\s*", label)
        if found and words:
            names[(int(found[1]), int(found[2]))] = words[1]
    if not names:
        fail(f"no layer names in {properties} or {technology}")
    return names


def routing_level(name):
    """('M', 2) for any purpose of M2, ('V', 1) for V1, else None."""
    found = re.match(r"([MV])(\d+)\b", name)
    return (found[1], int(found[2])) if found else None


def is_base(name):
    level = routing_level(name)
    return level is None or (level[0] == "M" and level[1] < 2) or (level[0] == "V" and level[1] < 1)


# =============================================================================
# Comparison
# =============================================================================

def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return tops[0]


def texts_of(layout, cell, index):
    found = set()
    shapes = db.RecursiveShapeIterator(layout, cell, index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


# The files are read once, and each worker process compares its share of the
# layers on the copy that it inherits. A deep shape store with four threads
# took as long as one thread (80 s on the release 2.0 die), so the layers are
# shared out between processes instead.
LAYOUTS = []


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    return layout, top_cell(layout, path)


def index_of(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def compare_layer(key):
    store = db.DeepShapeStore()
    regions, texts = [], []
    for layout, top in LAYOUTS:
        index = index_of(layout).get(key)
        if index is None:
            regions.append(db.Region())
            texts.append(set())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
            texts.append(texts_of(layout, top, index))
    difference = regions[0] ^ regions[1]
    dbu = LAYOUTS[0][0].dbu
    return {"key": key, "shapes": (regions[0].count(), regions[1].count()), "polygons": difference.count(),
            "area": difference.area() * dbu * dbu, "texts": len(texts[0] ^ texts[1])}


def compare(before_path, after_path, threads):
    LAYOUTS[:] = [read(before_path), read(after_path)]
    (before, _), (after, _) = LAYOUTS
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ, {before.dbu} and {after.dbu} um")
    keys = sorted(index_of(before).keys() | index_of(after).keys())
    with multiprocessing.get_context("fork").Pool(max(1, threads)) as pool:
        return pool.map(compare_layer, keys, chunksize=1)


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer.")
    parser.add_argument("before", help="GDS that the change starts from")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--allow", nargs="*", default=[], metavar="LAYER",
                        help="metal and via layers that may differ (M2 and above, V1 and above)")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--properties", default=PROPERTIES)
    parser.add_argument("--technology", default=TECHNOLOGY)
    arguments = parser.parse_args()

    base = [name for name in arguments.allow if is_base(name)]
    if base:
        fail(f"--allow names {', '.join(base)}, which are base layers and never allowed to differ")
    allowed = {routing_level(name) for name in arguments.allow}
    names = layer_names(arguments.properties, arguments.technology)

    start = time.time()
    rows = compare(arguments.before, arguments.after, arguments.threads)
    seconds = time.time() - start

    print(f"gds_layers: {arguments.before} against {arguments.after}")
    print(f"{'Layer':<18} {'GDS':<8} {'Kind':<8} {'Before':>9} {'After':>9} {'XOR polygons':>13} "
          f"{'XOR area um2':>13} {'Texts':>6}  Verdict")
    failed = []
    for row in rows:
        if not (row["polygons"] or row["texts"]):
            continue
        key = row["key"]
        name = names.get(key, f"{key[0]}/{key[1]}")
        kind = "base" if is_base(name) else "routing"
        verdict = "base" if kind == "base" else "allowed" if routing_level(name) in allowed else "not allowed"
        if verdict != "allowed":
            failed.append(name)
        print(f"{name:<18} {f'{key[0]}/{key[1]}':<8} {kind:<8} {row['shapes'][0]:>9} {row['shapes'][1]:>9} "
              f"{row['polygons']:>13} {row['area']:>13.4f} {row['texts']:>6}  {verdict}")
    differing = sum(1 for row in rows if row["polygons"] or row["texts"])
    print(f"gds_layers: {len(rows)} layers compared, {differing} differ, in {seconds:.1f} s")
    if failed:
        print(f"gds_layers: FAIL, not allowed to differ: {', '.join(failed)}")
        return 1
    print("gds_layers: PASS, every layer that differs is allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
