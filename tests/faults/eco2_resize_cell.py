#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_resize_cell.py
# Deliberate test bug: one release cell resized
# ----------------------------------------------------------------------------
"""Rewrites a DEF of the release 2.1 layout so that the first function cell
that is no spare takes another size of its own function, one that the
layout already uses elsewhere. A metal-only change resizes no cell, so the
frozen check must fail on it."""

import re
import sys

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
MASTER = re.compile(r"(\w+?)x(\d+(?:p\d+)?f?)_(ASAP7_75t_\w+)")

path = sys.argv[1]
text = open(path).read()
if "\nCOMPONENTS " not in text:
    sys.exit(f"eco2_resize_cell: {path} has no COMPONENTS section")
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
lines = text[start:end].split("\n")

def drive(size):
    return float(size.rstrip("f").replace("p", "."))


# Sizes of each function and flavour in the layout
sizes = {}
for line in lines:
    fields = line.split()
    if len(fields) > 2 and fields[0] == "-" and (found := MASTER.fullmatch(fields[2])):
        sizes.setdefault((found[1], found[3]), set()).add(found[2])

for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) < 3 or fields[0] != "-" or fields[1].startswith("spare_") or PHYSICAL.match(fields[2]):
        continue
    found = MASTER.fullmatch(fields[2])
    others = sorted(sizes.get((found[1], found[3]), set()) - {found[2]}, key=lambda size: abs(drive(size) - drive(found[2]))) \
        if found else []
    if not others:
        continue
    resized = f"{found[1]}x{others[0]}_{found[3]}"
    lines[index] = line.replace(f" {fields[2]} ", f" {resized} ", 1)
    break
else:
    sys.exit(f"eco2_resize_cell: no function cell in {path} has another size in use")

open(path, "w").write(text[:start] + "\n".join(lines) + text[end:])
print(f"eco2_resize_cell: {fields[1]} resized from {fields[2]} to {resized} in {path}")
