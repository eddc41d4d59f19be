# ----------------------------------------------------------------------------
# eco2_def.py
# Patch, splice and comparison of metal-only ECO DEFs
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

UNITS = 1000.0


def fail(message):
    print(f"eco2_def: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# DEF sections
# ============================================================================

class Design:
    """A DEF as lines, with the entries of its sections by name."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.lines = handle.read().split("\n")
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        self.sections = {}
        name = None
        for number, line in enumerate(self.lines):
            found = re.match(r"([A-Z]+) (\d+) ;$", line)
            if found and name is None:
                name = found[1]
                start = number
            elif name is not None and line == f"END {name}":
                self.sections[name] = (start, number, int(self.lines[start].split()[1]))
                name = None
        if name is not None:
            fail(f"{path}: section {name} does not end")
        for required in ("COMPONENTS", "PINS", "NETS"):
            if required not in self.sections:
                fail(f"{path}: no {required} section")

    def entries(self, section):
        """Entries of a section in order, as (name, text)."""
        if section not in self.sections:
            return []
        start, end, count = self.sections[section]
        found = []
        for line in self.lines[start + 1:end]:
            if line.startswith("    - "):
                found.append([line.split()[1], [line]])
            elif found:
                found[-1][1].append(line)
            else:
                fail(f"{self.path}: line '{line}' of {section} belongs to no entry")
        if len(found) != count:
            fail(f"{self.path}: {section} announces {count} entries and holds {len(found)}")
        return [(name, "\n".join(text)) for name, text in found]

    def outside(self, skipped):
        """Every line outside the named sections."""
        ranges = [self.sections[name][:2] for name in skipped if name in self.sections]
        return [line for number, line in enumerate(self.lines)
                if not any(start <= number <= end for start, end in ranges)]


def net_pins(text):
    """The (instance, pin) pairs of a NETS entry, ahead of its first option."""
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return [(instance, pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


def via_cut(name):
    """Cut layer of a via from its name (VIA12, VIA23_1_3_36_36, via5_6_...)."""
    found = re.match(r"(?i)via(\d)_?(\d)", name)
    if not found:
        fail(f"via {name} names no layers")
    return f"V{min(int(found[1]), int(found[2]))}"


def net_shapes(text):
    """Wire segments as (layer, start, end) and vias as (name, point) of a NETS entry."""
    segments = []
    vias = []
    for option in re.split(r"\s\+\s", text)[1:]:
        words = option.split()
        if not words or words[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        for path in re.split(r"\sNEW\s", " ".join(words[1:])):
            tokens = [token for token in path.replace("(", " ( ").replace(")", " ) ").split() if token != ";"]
            layer = tokens[0]
            point = None
            joined = False
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    patch = tokens[index - 1] == "RECT"
                    index = close + 1
                    if patch:
                        continue
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if joined and (x, y) != point:
                        segments.append((layer, point, (x, y)))
                    point = (x, y)
                    joined = True
                elif token == "VIRTUAL":
                    joined = False
                    index += 1
                elif token in ("RECT", "TAPER"):
                    index += 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                else:
                    bottom = int(via_cut(token)[1:])
                    vias.append((token, point))
                    layer = f"M{bottom + 1}" if layer == f"M{bottom}" else f"M{bottom}"
                    index += 1
    return segments, vias


def net_routing(text):
    """Wire length in um by layer and vias by name of a NETS entry."""
    segments, placed = net_shapes(text)
    lengths = {}
    vias = {}
    for layer, start, end in segments:
        lengths[layer] = lengths.get(layer, 0.0) + (abs(end[0] - start[0]) + abs(end[1] - start[1])) / UNITS
    for name, point in placed:
        vias[name] = vias.get(name, 0) + 1
    return lengths, vias


def by_cut(routing):
    lengths, vias = routing
    cuts = {}
    for name, count in vias.items():
        cuts[via_cut(name)] = cuts.get(via_cut(name), 0) + count
    return lengths, cuts


def unescaped(name):
    return name.replace("\\", "")


def resolver(names, kind):
    """Finds a DEF name from its escaped or unescaped form."""
    exact = set(names)
    plain = {}
    for name in names:
        plain.setdefault(unescaped(name), []).append(name)

    def resolve(name):
        if name in exact:
            return name
        found = plain.get(unescaped(name), [])
        if len(found) == 1:
            return found[0]
        if len(found) > 1:
            fail(f"{kind} {name} matches {len(found)} names of the DEF")
        return None
    return resolve


# ============================================================================
# Patch
# ============================================================================

def read_patches(paths):
    merged = {"new_nets": [], "connections": [], "register": None, "chain": None, "estimate": None,
              "base": []}
    for path in paths:
        try:
            with open(path) as handle:
                patch = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"{path}: {error}")
        unknown = set(patch) - {"base", "new_nets", "connections", "register", "chain", "estimate"}
        if unknown:
            fail(f"{path}: unknown keys {', '.join(sorted(unknown))}")
        merged["new_nets"] += patch.get("new_nets", [])
        for connection in patch.get("connections", []):
            missing = {"instance", "pin", "net"} - set(connection)
            if missing:
                fail(f"{path}: a connection lacks {', '.join(sorted(missing))}")
            merged["connections"].append(dict(connection, source=os.path.basename(path)))
        for key in ("register", "chain", "estimate"):
            if patch.get(key) is not None:
                if merged[key] is not None:
                    fail(f"{path}: {key} is given twice")
                merged[key] = patch[key]
        if "base" in patch:
            merged["base"].append((path, patch["base"]))
    return merged


def tcl_word(word):
    word = str(word)
    if any(character in word for character in "{}\n"):
        fail(f"name {word!r} cannot be written as a Tcl word")
    return "{" + word + "}"


def command_patch(arguments):
    design = Design(arguments.base)
    patch = read_patches(arguments.patch)

    for path, base in patch["base"]:
        if not os.path.exists(base):
            fail(f"{path}: base {base} does not exist")
        if os.path.realpath(base) != os.path.realpath(arguments.base):
            with open(base, "rb") as first, open(arguments.base, "rb") as second:
                if first.read() != second.read():
                    fail(f"{path}: base {base} is not the DEF {arguments.base} that the ECO starts from")

    components = dict((name, text.split()[2]) for name, text in design.entries("COMPONENTS"))
    nets = [name for name, _ in design.entries("NETS")]
    find_instance = resolver(components, "instance")
    find_net = resolver(nets, "net")

    new_nets = []
    for name in patch["new_nets"]:
        if find_net(name) is not None:
            fail(f"new net {name} exists in {arguments.base}")
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            fail(f"new net {name} is not a plain name")
        if name in new_nets:
            fail(f"new net {name} is listed twice")
        new_nets.append(name)

    connections = []
    moved = set()
    for connection in patch["connections"]:
        instance = find_instance(connection["instance"])
        if instance is None:
            fail(f"instance {connection['instance']} is not in {arguments.base}")
        net = connection["net"] if connection["net"] in new_nets else find_net(connection["net"])
        if net is None:
            fail(f"net {connection['net']} is neither in {arguments.base} nor a new net")
        if (instance, connection["pin"]) in moved:
            fail(f"pin {instance} {connection['pin']} is moved twice")
        moved.add((instance, connection["pin"]))
        connections.append((instance, connection["pin"], net, connection.get("role", ""),
                            components[instance], connection["source"]))
    if not connections:
        print("eco2_def: the patch moves no pin")

    with open(arguments.tcl, "w") as output:
        output.write("# Written by flow/eco2_def.py from " + " ".join(arguments.patch) + "\n\n")
        output.write("set eco2_new_nets {" + " ".join(tcl_word(name) for name in new_nets) + "}\n\n")
        output.write("set eco2_connections {\n")
        for instance, pin, net, role, master, source in connections:
            output.write(f"    {{{tcl_word(instance)} {tcl_word(pin)} {tcl_word(net)} {tcl_word(role)}}}\n")
        output.write("}\n\n")
        chain = patch["chain"]
        if chain:
            after = find_instance(chain.get("after", ""))
            before = find_instance(chain.get("before", ""))
            register = find_instance((patch["register"] or {}).get("instance", ""))
            if None in (after, before, register) or "chain" not in chain:
                fail("the chain entry needs a chain number, after and before cells and a register")
            output.write(f"set eco2_chain {{{int(chain['chain'])} {tcl_word(after)} {tcl_word(register)} "
                         f"{tcl_word(before)}}}\n")
        else:
            output.write("set eco2_chain {}\n")

    with open(arguments.report, "w") as report:
        report.write(f"Patch of the metal-only ECO on {arguments.base}\n\n")
        report.write(f"{'Instance':<44} {'Master':<22} {'Pin':<5} {'Net':<40} {'File':<12} Role\n")
        for instance, pin, net, role, master, source in connections:
            report.write(f"{instance:<44} {master:<22} {pin:<5} {net:<40} {source:<12} {role}\n")
        spares = sorted({instance for instance, *_ in connections if instance.startswith("spare_")})
        others = sorted({instance for instance, *_ in connections if not instance.startswith("spare_")})
        report.write(f"\n{'New nets':<24} {len(new_nets):>6}\n{'Pins moved':<24} {len(connections):>6}\n")
        report.write(f"{'Spare cells used':<24} {len(spares):>6}\n{'Other cells rewired':<24} {len(others):>6}\n")
        if patch["estimate"]:
            report.write(f"\nEstimate of the patch: {json.dumps(patch['estimate'])}\n")
    print(f"eco2_def: {len(connections)} pins to move, {len(new_nets)} new nets, written to {arguments.tcl}")


# ============================================================================
# Splice
# ============================================================================

def command_splice(arguments):
    base = Design(arguments.base)
    routed = Design(arguments.routed)
    with open(arguments.nets) as handle:
        touched = [line.split() for line in handle if line.strip()]
    new_nets = [name for name, kind in touched if kind == "new"]
    changed = {name for name, kind in touched}

    routed_nets = dict(routed.entries("NETS"))
    for name in changed:
        if name not in routed_nets:
            fail(f"{arguments.routed} holds no net {name}")
        if not re.search(r"\s\+ ROUTED\s", routed_nets[name]) and len(net_pins(routed_nets[name])) > 1:
            fail(f"net {name} of {arguments.routed} has no wiring")

    # Vias that the router defined anew join the base's list
    base_vias = dict(base.entries("VIAS"))
    added_vias = []
    for name, text in routed.entries("VIAS"):
        if name not in base_vias:
            added_vias.append(text)
        elif base_vias[name] != text:
            fail(f"via {name} differs between {arguments.base} and {arguments.routed}")

    base_nets = base.entries("NETS")
    base_names = {name for name, _ in base_nets}
    for name in new_nets:
        if name in base_names:
            fail(f"new net {name} is already in {arguments.base}")
    # The writer lists nets by name, and the new nets take their places
    # among them so that the layout tool writes this DEF back unchanged.
    nets = [(name, routed_nets[name] if name in changed else text) for name, text in base_nets]
    nets += [(name, routed_nets[name]) for name in new_nets]
    if [name for name, _ in base_nets] == sorted(name for name, _ in base_nets):
        nets.sort(key=lambda entry: entry[0])

    output = []
    net_start, net_end, net_count = base.sections["NETS"]
    via_start, via_end, via_count = base.sections.get("VIAS", (None, None, 0))
    for number, line in enumerate(base.lines):
        if number == via_start:
            output.append(f"VIAS {via_count + len(added_vias)} ;")
        elif number == via_end:
            output.extend(added_vias)
            output.append(line)
        elif number == net_start:
            output.append(f"NETS {net_count + len(new_nets)} ;")
            for name, text in nets:
                output.append(text)
        elif net_start < number < net_end:
            continue
        else:
            output.append(line)
    if via_start is None and added_vias:
        fail(f"{arguments.base} has no VIAS section for the {len(added_vias)} vias of the router")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))

    # Report
    old_nets = dict(base_nets)
    rows = []
    for name, kind in touched:
        before = old_nets.get(name, "")
        after = routed_nets[name]
        rows.append((name, kind, len(net_pins(before)) if before else 0, len(net_pins(after)),
                     by_cut(net_routing(before)) if before else ({}, {}), by_cut(net_routing(after))))
    def totals(column, part):
        summed = {}
        for row in rows:
            for key, value in row[column][part].items():
                summed[key] = summed.get(key, 0) + value
        return summed

    length_before, length_after = totals(4, 0), totals(5, 0)
    vias_before, vias_after = totals(4, 1), totals(5, 1)
    total_before = sum(length_before.values())
    total_after = sum(length_after.values())
    with open(arguments.report, "w") as report:
        report.write(f"Nets routed again in {arguments.output}\n\n")
        report.write(f"{'':<53} {'Pins':^13} {'Wire, um':^19} {'Vias':^13}\n")
        report.write(f"{'Net':<44} {'Change':<8} {'before':>6} {'after':>6} {'before':>9} {'after':>9} "
                     f"{'before':>6} {'after':>6}  Layers after\n")
        for name, kind, pins_before, pins_after, before, after in rows:
            used = sorted(layer for layer, length in after[0].items() if length > 0) + sorted(after[1])
            report.write(f"{name:<44} {kind:<8} {pins_before:>6} {pins_after:>6} "
                         f"{sum(before[0].values()):>9.2f} {sum(after[0].values()):>9.2f} "
                         f"{sum(before[1].values()):>6} {sum(after[1].values()):>6}  {' '.join(used)}\n")
        report.write(f"\n{'Nets routed again':<28} {len(rows):>10}\n")
        report.write(f"{'Wire before, um':<28} {total_before:>10.2f}\n{'Wire after, um':<28} {total_after:>10.2f}\n")
        report.write(f"{'Wire added, um':<28} {total_after - total_before:>10.2f}\n")
        report.write(f"{'Vias defined anew':<28} {len(added_vias):>10}\n")
        report.write(f"\n{'Layer':<8} {'Before':>10} {'After':>10} {'Added':>10}\n")
        for layer in sorted(set(length_before) | set(length_after), key=lambda name: int(name[1:])):
            before, after = length_before.get(layer, 0.0), length_after.get(layer, 0.0)
            report.write(f"{layer:<8} {before:>10.2f} {after:>10.2f} {after - before:>10.2f} um\n")
        for cut in sorted(set(vias_before) | set(vias_after), key=lambda name: int(name[1:])):
            before, after = vias_before.get(cut, 0), vias_after.get(cut, 0)
            report.write(f"{cut:<8} {before:>10d} {after:>10d} {after - before:>10d} vias\n")

    used = set()
    for row in rows:
        used |= {layer for layer, length in row[5][0].items() if length > 0}
        used |= set(row[5][1])
    top = int(arguments.top_layer.lstrip("M"))
    allowed = {f"M{number}" for number in range(2, top + 1)} | {f"V{number}" for number in range(1, top)}
    outside = sorted(used - allowed)
    if outside:
        fail(f"the new wiring uses {', '.join(outside)}, outside M2 to M{top} and V1 to V{top - 1}")
    print(f"eco2_def: {len(rows)} nets spliced into {arguments.output}, "
          f"{total_after - total_before:+.2f} um of wire, layers {' '.join(sorted(used))}")


# ============================================================================
# Comparison
# ============================================================================

def component_places(design):
    places = {}
    for name, text in design.entries("COMPONENTS"):
        words = " ".join(text.split())
        found = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", words)
        if not found:
            fail(f"{design.path}: component {name} has no place")
        places[name] = found.groups()[1:]
    return places


def command_compare(arguments):
    base = Design(arguments.base)
    patched = Design(arguments.patched)
    patch = read_patches(arguments.patch)
    problems = []

    # Everything but the nets and vias
    outside_before = base.outside(["NETS", "VIAS"])
    outside_after = patched.outside(["NETS", "VIAS"])
    if outside_before != outside_after:
        differing = [number for number, (one, other) in enumerate(zip(outside_before, outside_after)) if one != other]
        where = f"first at its line {differing[0] + 1}" if differing else "in length"
        problems.append(f"the text outside NETS and VIAS differs {where}")

    places_before = component_places(base)
    places_after = component_places(patched)
    removed = sorted(set(places_before) - set(places_after))
    added = sorted(set(places_after) - set(places_before))
    moved = sorted(name for name in set(places_before) & set(places_after)
                   if places_before[name][1:] != places_after[name][1:])
    resized = sorted(name for name in set(places_before) & set(places_after)
                     if places_before[name][0] != places_after[name][0])
    for label, names in (("removed", removed), ("added", added), ("moved", moved), ("resized", resized)):
        if names:
            problems.append(f"{len(names)} cells {label}, first {names[0]}")

    pins_before = dict(base.entries("PINS"))
    pins_after = dict(patched.entries("PINS"))
    if pins_before != pins_after:
        changed = sorted(name for name in set(pins_before) | set(pins_after)
                         if pins_before.get(name) != pins_after.get(name))
        problems.append(f"{len(changed)} ports differ, first {changed[0]}")
    if base.entries("SPECIALNETS") != patched.entries("SPECIALNETS"):
        problems.append("the supply nets differ")
    vias_before = dict(base.entries("VIAS"))
    vias_after = dict(patched.entries("VIAS"))
    lost = [name for name in vias_before if vias_after.get(name) != vias_before[name]]
    if lost:
        problems.append(f"{len(lost)} via definitions changed or lost, first {lost[0]}")

    # Nets and pins
    nets_before = dict(base.entries("NETS"))
    nets_after = dict(patched.entries("NETS"))
    owner_before = {pin: net for net, text in nets_before.items() for pin in net_pins(text)}
    owner_after = {pin: net for net, text in nets_after.items() for pin in net_pins(text)}
    find_instance = resolver(places_before, "instance")
    find_net = resolver(list(nets_before) + patch["new_nets"], "net")
    expected = {}
    for connection in patch["connections"]:
        pin = (find_instance(connection["instance"]), connection["pin"])
        expected[pin] = find_net(connection["net"])
    moved_pins = {pin for pin in set(owner_before) | set(owner_after) if owner_before.get(pin) != owner_after.get(pin)}
    for pin in sorted(moved_pins | set(expected), key=str):
        want = expected.get(pin, owner_before.get(pin))
        if owner_after.get(pin) != want:
            problems.append(f"pin {pin[0]} {pin[1]} is on {owner_after.get(pin)}, not on {want}")

    gone = sorted(set(nets_before) - set(nets_after))
    new = sorted(set(nets_after) - set(nets_before))
    if gone:
        problems.append(f"{len(gone)} nets lost, first {gone[0]}")
    unexpected = sorted(set(new) - set(patch["new_nets"]))
    if unexpected:
        problems.append(f"{len(unexpected)} nets that the patch does not create, first {unexpected[0]}")
    touched = ({owner_before.get(pin) for pin in expected} | set(expected.values())) - {None}
    rewired = sorted(name for name in set(nets_before) & set(nets_after) if nets_before[name] != nets_after[name])
    held = [name for name in rewired if name not in touched]
    if held:
        problems.append(f"{len(held)} nets that the patch does not touch changed, first {held[0]}")

    with open(arguments.report, "w") as report:
        report.write(f"Comparison of {arguments.patched} with {arguments.base}\n\n")
        rows = [("Cells in both", len(set(places_before) & set(places_after))),
                ("Cells added", len(added)), ("Cells removed", len(removed)), ("Cells moved", len(moved)),
                ("Cells resized", len(resized)), ("Ports", len(pins_after)),
                ("Ports changed", sum(1 for name in pins_after if pins_before.get(name) != pins_after[name])),
                ("Nets", len(nets_after)), ("Nets new", len(new)), ("Nets changed", len(rewired)),
                ("Nets unchanged", len(nets_after) - len(new) - len(rewired)), ("Pins moved", len(moved_pins)),
                ("Vias defined anew", len(set(vias_after) - set(vias_before)))]
        for label, value in rows:
            report.write(f"{label:<24} {value:>8}\n")
        report.write("\nNets changed or new\n")
        for name in rewired + new:
            report.write(f"    {name}\n")
        report.write("\n" + ("PASS" if not problems else "FAIL") + "\n")
        for problem in problems:
            report.write(f"    {problem}\n")
    for problem in problems:
        print(f"eco2_def: {problem}", file=sys.stderr)
    if problems:
        fail(f"{arguments.patched} is not the release layout with the patch alone ({len(problems)} faults)")
    print(f"eco2_def: {len(places_after)} cells and {len(pins_after)} ports as in {arguments.base}, "
          f"{len(rewired)} nets changed and {len(new)} new, every other net unchanged")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="DEF steps of the metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)

    patch = commands.add_parser("patch", help="the patch's connections as Tcl, names as in the DEF")
    patch.add_argument("--base", required=True)
    patch.add_argument("--patch", required=True, nargs="+")
    patch.add_argument("--tcl", required=True)
    patch.add_argument("--report", required=True)

    splice = commands.add_parser("splice", help="the routed nets put into the release DEF")
    splice.add_argument("--base", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--output", required=True)
    splice.add_argument("--report", required=True)
    splice.add_argument("--top-layer", default="M7")

    compare = commands.add_parser("compare", help="the patched DEF against the release DEF")
    compare.add_argument("--base", required=True)
    compare.add_argument("--patched", required=True)
    compare.add_argument("--patch", required=True, nargs="+")
    compare.add_argument("--report", required=True)

    arguments = parser.parse_args()
    {"patch": command_patch, "splice": command_splice, "compare": command_compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
