#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_base_shape_moved.py
# Deliberate test bug: one base layer shape moved
# ----------------------------------------------------------------------------
"""Writes a copy of a GDS in which one shape of the top cell on the given
layer (M1 drawing, 19/0, unless named) is moved by 0.054 um in x. The layer
comparison must fail on it when the layer is a base layer."""

import sys

import klayout.db as db

if len(sys.argv) not in (3, 5):
    sys.exit("usage: gds_base_shape_moved.py GDS COPY [LAYER DATATYPE]")
source, copy = sys.argv[1], sys.argv[2]
layer, datatype = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (19, 0)

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.find_layer(layer, datatype)
if index is None or top.shapes(index).is_empty():
    sys.exit(f"gds_base_shape_moved: the top cell of {source} has no shape on {layer}/{datatype}")

shape = next(iter(top.shapes(index).each()))
before = shape.bbox()
shape.transform(db.Trans(db.Vector(int(round(0.054 / layout.dbu)), 0)))
layout.write(copy)
print(f"gds_base_shape_moved: shape on {layer}/{datatype} at {before} moved to {shape.bbox()} in {copy}")
