#!/usr/bin/env python3
# =============================================================================
# pin_table.py    Pin positions of a block LEF against an older DEF
# =============================================================================

import argparse
import hashlib
import os
import sys
import textwrap

EDGE_ORDER = ("West", "East", "South", "North")
EDGE_PORTS = {"West": "trc_*", "East": "axi_*", "South": "clocks, resets, ring and test"}


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def nanometres(text):
    return int(round(float(text) * 1000))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Pin shapes as (layer, box), boxes in nm
def read_lef(path, top):
    size, pins = None, {}
    in_macro, pin, layer = False, None, None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == top
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (nanometres(words[1]), nanometres(words[3]))
            elif words[0] == "PIN":
                pin, layer = words[1], None
                pins[pin] = []
            elif words[0] == "OBS":
                pin = None
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                box = [nanometres(value) for value in words[1:5]]
                pins[pin].append((layer, tuple(box)))
    if size is None:
        fail(f"{path}: no SIZE for macro {top}")
    return size, pins


def read_def(path):
    units, die, pins = None, None, {}
    in_pins, name, shapes = False, None, []
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "UNITS" and not in_pins:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                name, shapes = words[1], []
            elif in_pins and name and "LAYER" in words:
                at = words.index("LAYER")
                numbers = [int(word) for word in words[at + 2:] if word.lstrip("-").isdigit()]
                shapes.append((words[at + 1], tuple(numbers[:4])))
            elif in_pins and name and ("FIXED" in words or "PLACED" in words):
                at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                if orient != "N":
                    fail(f"{path}: pin {name} has orientation {orient}, only N is read")
                pins[name] = [(layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                              for layer, box in shapes]
                name = None
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if units != 1000:
        scale = 1000 / units
        die = (round(die[0] * scale), round(die[1] * scale))
        pins = {pin: [(layer, tuple(round(value * scale) for value in box)) for layer, box in shapes]
                for pin, shapes in pins.items()}
    return die, pins


# The edge that a signal pin touches, and the centre of its side on that edge.
def place(pin, shapes, die, source):
    if len(shapes) != 1:
        fail(f"{source}: signal pin {pin} has {len(shapes)} shapes")
    layer, (x0, y0, x1, y1) = shapes[0]
    width, height = die
    if x0 == 0:
        return "West", layer, 0, (y0 + y1) // 2
    if x1 == width:
        return "East", layer, width, (y0 + y1) // 2
    if y0 == 0:
        return "South", layer, (x0 + x1) // 2, 0
    if y1 == height:
        return "North", layer, (x0 + x1) // 2, height
    fail(f"{source}: pin {pin} does not touch the die edge")


def along(edge, x, y):
    # West and east run north to south, as the pins were placed.
    return x if edge in ("South", "North") else -y


def signal_table(pins, die, source, supplies):
    table = {}
    for pin, shapes in pins.items():
        if pin in supplies:
            continue
        table[pin] = place(pin, shapes, die, source)
    return table


def ordered(table):
    by_edge = {}
    for pin, (edge, layer, x, y) in table.items():
        by_edge.setdefault(edge, []).append((along(edge, x, y), pin))
    return {edge: [pin for _, pin in sorted(entries)] for edge, entries in by_edge.items()}


def micron(value):
    return f"{value / 1000:.3f}"


def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def title(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description="Pin positions of a block LEF against an older DEF")
    parser.add_argument("--lef", required=True, help="abstract of the new release")
    parser.add_argument("--def", dest="old_def", required=True, help="final DEF of the older release")
    parser.add_argument("--top", default="scafell_tce")
    parser.add_argument("--new", required=True, help="name of the new release")
    parser.add_argument("--old", required=True, help="name of the older release")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in (args.lef, args.old_def):
        if not os.path.isfile(path):
            fail(f"{path}: no such file")

    new_die, new_raw = read_lef(args.lef, args.top)
    old_die, old_raw = read_def(args.old_def)
    if not new_raw:
        fail(f"{args.lef}: macro {args.top} has no pins")

    supplies = ("VDD", "VSS")
    for name in supplies:
        if name not in new_raw or name not in old_raw:
            fail(f"supply pin {name} is missing from one of the files")

    new = signal_table(new_raw, new_die, args.lef, supplies)
    old = signal_table(old_raw, old_die, args.old_def, supplies)

    # Edge, layer and order must be those of the older release.
    if set(new) != set(old):
        only_new = sorted(set(new) - set(old))
        only_old = sorted(set(old) - set(new))
        fail(f"the pin sets differ: only in {args.new}: {only_new[:5]}, only in {args.old}: {only_old[:5]}")
    for pin in sorted(new):
        if new[pin][:2] != old[pin][:2]:
            fail(f"pin {pin} is on {new[pin][0]} {new[pin][1]} in {args.new} "
                 f"and on {old[pin][0]} {old[pin][1]} in {args.old}")
    new_order, old_order = ordered(new), ordered(old)
    for edge in new_order:
        if new_order[edge] != old_order.get(edge):
            first = next(index for index, (a, b) in enumerate(zip(new_order[edge], old_order[edge])) if a != b)
            fail(f"the order of the {edge.lower()} edge differs at place {first + 1}: "
                 f"{new_order[edge][first]} in {args.new}, {old_order[edge][first]} in {args.old}")

    out = []
    rule = ".. " + "=" * 75
    out += [rule, f".. {os.path.basename(args.output)}", f".. Pin positions of release {args.new} against release {args.old}",
            rule, ""]
    heading = "Scafell-TCE Pin Positions"
    out += ["=" * len(heading), heading, "=" * len(heading), ""]
    out += paragraph(f"This file is generated by ``scripts/pin_table.py`` and is not edited by hand. It "
                     f"lists every pin of the release {args.new} abstract with the position of the same pin "
                     f"in release {args.old}. The script fails when a pin changes its edge, its layer or its "
                     "order along the edge. It was written by the command below.")
    command = [["python3 scripts/pin_table.py"], ["--lef", args.lef], ["--def", args.old_def],
               ["--new", args.new, "--old", args.old, "--output", args.output]]
    lines = [" ".join(words) for words in command]
    out += [".. code-block:: text", ""]
    out += ["   " + ("" if index == 0 else "    ") + line + (" \\" if index < len(lines) - 1 else "")
            for index, line in enumerate(lines)]
    out += [""]
    out += paragraph("The files that it read are listed below.")
    out += rst_table(["Release", "File", "sha256"], [
        [args.new, f"``{os.path.basename(args.lef)}``", sha256(args.lef)],
        [args.old, f"``{os.path.basename(args.old_def)}``", sha256(args.old_def)],
    ])
    out += [""]
    out += paragraph("Positions are in µm from the lower-left corner of the die. A signal pin is given "
                     "by the centre of its side that lies on the die edge.")

    out += title("1 Edges", "=")
    out += paragraph("The edges are summarized below, with the span from the first to the last pin "
                     "centre and the range of the pitch between neighbours. West and east spans run "
                     "from north to south and give y, and the south span gives x.")
    rows = []
    for edge in EDGE_ORDER:
        if edge not in new_order:
            continue
        pins = new_order[edge]
        layers = sorted({new[pin][1] for pin in pins})
        row = [edge, str(len(pins)), ", ".join(layers)]
        for table in (new, old):
            axis = 2 if edge in ("South", "North") else 3
            positions = [table[pin][axis] for pin in pins]
            steps = [abs(b - a) for a, b in zip(positions, positions[1:])]
            row.append(f"{micron(positions[0])} to {micron(positions[-1])}")
            row.append(f"{micron(min(steps))} to {micron(max(steps))}" if steps else "-")
        rows.append(row)
    out += rst_table(["Edge", "Pins", "Layers", f"Span, {args.new}", f"Pitch, {args.new}",
                      f"Span, {args.old}", f"Pitch, {args.old}"], rows)
    out += [""]
    out += paragraph(f"The die is {micron(new_die[0])} x {micron(new_die[1])} µm in release {args.new} "
                     f"and {micron(old_die[0])} x {micron(old_die[1])} µm in release {args.old}. The "
                     "shape of a signal pin on each layer is given below as its width along the edge "
                     "and its depth into the block.")
    rows = []
    for release, raw in ((args.new, new_raw), (args.old, old_raw)):
        sizes = {}
        for pin, shapes in raw.items():
            if pin in supplies:
                continue
            layer, (x0, y0, x1, y1) = shapes[0]
            edge = new[pin][0]
            size = (x1 - x0, y1 - y0) if edge in ("South", "North") else (y1 - y0, x1 - x0)
            sizes.setdefault(layer, set()).add(size)
        for layer in sorted(sizes):
            text = ", ".join(f"{micron(width)} x {micron(depth)}" for width, depth in sorted(sizes[layer]))
            rows.append([release, layer, text])
    out += rst_table(["Release", "Layer", "Width x depth (µm)"], rows)
    out += [""]

    out += title("2 Supply Pins", "=")
    out += paragraph("The supply pin shapes of both releases are listed below, each by the x of its "
                     "west edge.")
    rows = []
    for name in supplies:
        for release, shapes in ((args.new, new_raw[name]), (args.old, old_raw[name])):
            boxes = sorted(box for _, box in shapes)
            layers = sorted({layer for layer, _ in shapes})
            spans = sorted({(box[1], box[3]) for box in boxes})
            y_text = "; ".join(f"{micron(low)} to {micron(high)}" for low, high in spans)
            x_text = ", ".join(micron(box[0]) for box in boxes)
            rows.append([name, release, ", ".join(layers), str(len(boxes)), y_text, x_text])
    out += rst_table(["Net", "Release", "Layer", "Shapes", "y (µm)", "x of each shape (µm)"], rows)
    widths = sorted({box[2] - box[0] for _, box in new_raw["VDD"] + new_raw["VSS"]})
    out += [""]
    out += paragraph(f"Every shape of release {args.new} is "
                     f"{', '.join(micron(width) for width in widths)} µm wide.")

    out += title("3 Signal Pins", "=")
    section = 1
    for edge in EDGE_ORDER:
        if edge not in new_order:
            continue
        pins = new_order[edge]
        out += title(f"3.{section} {edge} Edge", "-")
        out += paragraph(f"The {len(pins)} pins of the {edge.lower()} edge "
                         f"({EDGE_PORTS.get(edge, 'other ports')}) are listed below in their order along it.")
        rows = []
        for index, pin in enumerate(pins, 1):
            _, layer, x, y = new[pin]
            _, _, old_x, old_y = old[pin]
            rows.append([str(index), f"``{pin}``", layer, micron(x), micron(y), micron(old_x), micron(old_y)])
        out += rst_table(["Order", "Pin", "Layer", f"x, {args.new}", f"y, {args.new}",
                          f"x, {args.old}", f"y, {args.old}"], rows)
        out.append("")
        section += 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")
    count = sum(len(pins) for pins in new_order.values())
    print(f"pin_table: {count} signal pins and {len(supplies)} supplies written to {args.output}")


if __name__ == "__main__":
    main()
