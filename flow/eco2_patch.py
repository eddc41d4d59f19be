#!/usr/bin/env python3
# =============================================================================
# eco2_patch.py    Spare-cell patch of the release 2.1 ECO
# =============================================================================
"""Metal-only patch of a routed layout, built from its spare cells alone.

strip  copies a netlist without the scan outputs, for the equivalence check.
cut    turns registers of a netlist into inputs and outputs, so that two
       netlists whose registers differ in one place can be paired.
patch  reads the routed DEF, the new netlist and the points that differ, and
       writes the patch (JSON), a readable report and the new chain file.
apply  makes a patch in a copy of the routed netlist or DEF.

Every net that the patch joins is found by its function: both netlists are
simulated on the same random values of their registers and ports, and nets
of the routed layout are taken where their values give the function that
the new netlist asks for. Each choice of nets is then proved by SAT on the
two cones, and the equivalence check of the patched netlist proves the
whole.
"""

import argparse
import hashlib
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

BASE_SETS = 16
REFINE_SETS = 16
FULL = 0
CONE_DEPTH = 6
SIBLINGS = 8

# Inputs of each spare kind and the tie that holds them (block
# specification, section 15.1)
KINDS = {
    "nand2": ("NAND2x1_ASAP7_75t_R", {"A": 1, "B": 1}, "Y"),
    "nor2":  ("NOR2x1_ASAP7_75t_R", {"A": 0, "B": 0}, "Y"),
    "inv":   ("INVx1_ASAP7_75t_R", {"A": 0}, "Y"),
    "buf":   ("BUFx2_ASAP7_75t_R", {"A": 0}, "Y"),
    "xor2":  ("XOR2x1_ASAP7_75t_R", {"A": 0, "B": 0}, "Y"),
    "aoi21": ("AOI21x1_ASAP7_75t_R", {"A1": 1, "A2": 1, "B": 0}, "Y"),
    "oai21": ("OAI21x1_ASAP7_75t_R", {"A1": 0, "A2": 0, "B": 1}, "Y"),
    "ao22":  ("AO22x1_ASAP7_75t_R", {"A1": 1, "A2": 1, "B1": 0, "B2": 0}, "Y"),
    "sdfh":  ("SDFHx1_ASAP7_75t_R", {"CLK": 0, "D": 0, "SE": 0, "SI": 0}, "QN"),
}

SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_(\d+)_([a-z0-9]+)_(\d+)$")


def fail(message):
    sys.exit(f"eco2_patch: {message}")


def canonical(name):
    """A DEF name without its escapes, as the netlist writes it."""
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    """A DEF name as a Verilog identifier: escaped if it is not plain, and a
    bit of a bus where the DEF leaves the brackets unescaped."""
    if re.fullmatch(r"[A-Za-z_]\w*", name) or re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name):
        return name
    return "\\" + canonical(name) + " "


# =============================================================================
# Layout
# =============================================================================

class Layout:
    """Components, pins and net connections of a DEF, without its wires."""

    def __init__(self, path, lef_paths):
        self.path = path
        self.sizes = {}
        for lef in lef_paths:
            macro = None
            for line in open(lef):
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    self.sizes[macro] = (float(match.group(1)), float(match.group(2)))
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}
        section = None
        entry = []
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;", line)
                if match:
                    section = match.group(1)
                    continue
                if re.match(r"^END (COMPONENTS|PINS|NETS|SPECIALNETS)", line):
                    section = None
                    continue
                if section in ("COMPONENTS", "PINS", "NETS"):
                    entry.append(line)
                    if line.rstrip().endswith(";"):
                        self.read_entry(section, " ".join(entry))
                        entry = []
        for name, connections in self.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = name

    def read_entry(self, section, text):
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                             text, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient)
        elif section == "PINS":
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?DIRECTION\s+(\w+)", text, re.S)
            if match:
                self.ports[match.group(1)] = match.group(3).lower()
        else:
            match = re.match(r"\s*-\s+(\S+)(.*)", text, re.S)
            name, rest = match.groups()
            rest = rest.split("+", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)

    def centre(self, instance):
        master, x, y, orient = self.components[instance]
        width, height = self.sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / 1000.0 + width / 2, y / 1000.0 + height / 2)

    def netlist(self, library):
        """The logic of the layout, in canonical names."""
        instances = {}
        for name, (master, _, _, _) in self.components.items():
            if master in library:
                instances[canonical(name)] = [master, {}]
        buses = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                key = canonical(instance)
                if key not in instances:
                    continue
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    buses.setdefault((key, match.group(1)), {})[int(match.group(2))] = canonical(net)
                else:
                    instances[key][1][pin] = [canonical(net)]
        # The netlist lists a bus from its highest bit down
        for (key, pin), bits in buses.items():
            width = max(bits) + 1
            instances[key][1][pin] = [bits.get(width - 1 - index, "") for index in range(width)]
        ports = {canonical(name): direction for name, direction in self.ports.items()}
        return eco_patch.Netlist(ports, {name: tuple(value) for name, value in instances.items()}, {}, library)


# =============================================================================
# Signatures
# =============================================================================

class Sources:
    """The sets of leaf values that every netlist is simulated on. The first
    sets are drawn as the release 1.1 patch draws them. Sets added around
    chosen samples copy the leaves of one sample each and flip a sixteenth
    of them, so that a term that the first sets reach in a handful of
    samples (a full address decode and a strobe) is reached thousands of
    times."""

    def __init__(self, held):
        self.held = held
        self.sets = [eco_patch.make_leaf_values(seed, held) for seed in range(1, BASE_SETS + 1)]
        self.full = (1 << (eco_patch.WIDTH * len(self.sets))) - 1

    def words(self, key):
        return [values(key) for values in self.sets]

    def refine(self, samples, count):
        width = eco_patch.WIDTH
        positions = [sum(1 << bit for bit in range(index, width, len(samples))) for index in range(len(samples))]
        base = list(self.sets)
        for number in range(count):
            cache = {}

            def values(key, number=number, cache=cache):
                if key not in cache:
                    pattern = 0
                    for index, (which, bit) in enumerate(samples):
                        if base[which](key) >> bit & 1:
                            pattern |= positions[index]
                    if key.startswith(("SEQ:", "PORT:")) and key[5:] not in self.held:
                        generator = random.Random(hashlib.sha256(f"refine:{number}:{key}".encode()).digest())
                        flips = generator.getrandbits(width)
                        for _ in range(3):
                            flips &= generator.getrandbits(width)
                        pattern ^= flips
                    cache[key] = pattern
                return cache[key]
            self.sets.append(values)
        self.full = (1 << (eco_patch.WIDTH * len(self.sets))) - 1


class Signatures:
    """Values of a netlist's nets over every set of leaf values, as one
    integer, with chosen leaves forced."""

    def __init__(self, netlist, functions, sources, forced=None):
        forced = forced or {}
        self.simulators = []
        for index, base in enumerate(sources.sets):

            def leaves(key, base=base, index=index):
                if key in forced:
                    return forced[key][index]
                return base(key)
            self.simulators.append(eco_patch.Simulator(netlist, functions, leaves))

    def __call__(self, net):
        value = 0
        for index, simulator in enumerate(self.simulators):
            value |= simulator.value(net) << (index * eco_patch.WIDTH)
        return value


def samples_of(value, limit):
    """Up to `limit` samples (set, bit) where a signature is 1."""
    found = []
    width = eco_patch.WIDTH
    while value and len(found) < limit:
        low = value & -value
        position = low.bit_length() - 1
        found.append((position // width, position % width))
        value ^= low
    return found


def cone(netlist, net, depth):
    """Nets of the fan-in cone of a net, down to a depth, leaves included."""
    found = {}
    frontier = [netlist.resolve(net)]
    for level in range(depth + 1):
        following = []
        for current in frontier:
            if current in found:
                continue
            found[current] = level
            if netlist.leaf_key(current) is not None:
                continue
            instance, pin, _ = netlist.driver[current]
            master, pins = netlist.instances[instance]
            following += [bits[0] for name, bits in pins.items() if name not in netlist.library[master]["outputs"]]
        frontier = following
    return found


def leaves_of(netlist, net, limit=20000):
    leaves = set()
    stack = [netlist.resolve(net)]
    seen = set()
    while stack and len(seen) < limit:
        current = netlist.resolve(stack.pop())
        if current in seen:
            continue
        seen.add(current)
        key = netlist.leaf_key(current)
        if key is not None:
            leaves.add(key)
            continue
        instance, pin, _ = netlist.driver[current]
        master, pins = netlist.instances[instance]
        stack += [bits[0] for name, bits in pins.items() if name not in netlist.library[master]["outputs"]]
    return leaves


def ones(value):
    return bin(value).count("1")


# =============================================================================
# Search
# =============================================================================

def literals_between(low, high, pool):
    """Literals whose values lie between two functions."""
    return [name for name, value in pool.items() if value & low == low and value & ~high & FULL == 0]


def products_between(low, high, pool, size):
    """Tuples of `size` literals whose AND lies between two functions. Each
    literal must cover the lower function, and three literals are tried only
    on the pairs that leave the fewest values outside the upper one."""
    covering = [name for name, value in pool.items() if value & low == low and value != FULL]
    if size == 1:
        return [(name,) for name in covering if pool[name] & ~high & FULL == 0]
    pairs = []
    for first in range(len(covering)):
        for second in range(first + 1, len(covering)):
            product = pool[covering[first]] & pool[covering[second]]
            pairs.append((ones(product & ~high & FULL), covering[first], covering[second], product))
    if size == 2:
        return [(a, b) for excess, a, b, _ in pairs if excess == 0]
    pairs.sort(key=lambda item: item[0])
    found = []
    for excess, a, b, product in pairs[:400]:
        if excess == 0:
            continue
        for third in covering:
            if third not in (a, b) and product & pool[third] & ~high & FULL == 0:
                found.append((a, b, third))
    return found


# =============================================================================
# Points
# =============================================================================

def read_points(path):
    """Registers without partner and registers whose next state differs."""
    unmatched = []
    differing = []
    undecided = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("unmatched", "differs", "undecided"):
            fail(f"line {number} of {path} not understood: {line}")
        {"unmatched": unmatched, "differs": differing, "undecided": undecided}[fields[0]].append(fields[1])
    if undecided:
        fail(f"{path} has undecided points: {' '.join(undecided)}")
    return unmatched, differing


# =============================================================================
# Patch
# =============================================================================

class Patch:
    def __init__(self, layout):
        self.layout = layout
        self.used = set()
        self.connections = []
        self.new_nets = []
        self.cells = []

    def connect(self, instance, pin, net, role):
        self.connections.append({"instance": instance, "pin": pin, "net": net, "role": role})

    def net(self, name):
        if name in self.layout.nets or name in self.new_nets:
            fail(f"net {name} exists already")
        self.new_nets.append(name)
        return name

    def spare(self, kind, region, anchors):
        """The free spare of a kind nearest the centre of its anchors. A group
        is named after the unit around it, which need not be the unit of the
        logic (the trc copies of the register ring sit among the trace input
        logic), so the region only breaks a tie."""
        x = sum(point[0] for point in anchors) / len(anchors)
        y = sum(point[1] for point in anchors) / len(anchors)
        free = []
        for name in self.layout.components:
            match = SPARE_NAME.match(name)
            if not match or match.group(3) != kind or name in self.used:
                continue
            if (name, KINDS[kind][2]) in self.layout.net_of:
                continue
            cx, cy = self.layout.centre(name)
            free.append((round(abs(cx - x) + abs(cy - y), 3), match.group(1) != region, name))
        if not free:
            fail(f"no free spare {kind}")
        distance, _, name = min(free)
        self.used.add(name)
        self.cells.append((name, kind, distance))
        return name

    def tie(self, spare, level):
        match = SPARE_NAME.match(spare)
        return f"spare_{match.group(1)}_{match.group(2)}_{'high' if level else 'low'}"


def region_of(register):
    unit = register.split(".")[0]
    return unit[2:].replace("_", "") if unit.startswith("u_") else unit.replace("_", "")


# =============================================================================
# Clock and scan
# =============================================================================

BUFFERS = ("BUF", "INV", "CKINV", "CKBUF", "HB")


def clock_root(netlist, net):
    """The net at the top of a chain of buffers and inverters, the chain's
    cells and its count of inversions."""
    chain = []
    inversions = 0
    while True:
        net = netlist.resolve(net)
        if net not in netlist.driver or netlist.driver[net][0] == "PORT":
            return net, chain, inversions
        instance, pin, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if not master.startswith(BUFFERS):
            return net, chain, inversions
        chain.append((instance, master))
        inversions += master.startswith(("INV", "CKINV"))
        net = pins["A"][0]


def trace_chains(layout, netlist):
    """Flops of each chain from scan_in to scan_out, with the net on each SI."""
    chains = {}
    for port, direction in netlist.ports.items():
        match = re.fullmatch(r"scan_out\[(\d+)\]", port)
        if not match or direction != "output":
            continue
        flops = []
        net = driver_net_of_port(layout, port)
        while True:
            if net is None or net not in netlist.driver:
                fail(f"chain {match.group(1)} breaks at a net with no driver")
            if re.fullmatch(r"scan_in\[\d+\]", net):
                break
            instance, pin, _ = netlist.driver[net]
            master, pins = netlist.instances[instance]
            if master.startswith("SDF") and pin == "QN":
                flops.append((instance, pins["SI"][0]))
                net = pins["SI"][0]
            elif master.startswith(("BUF", "INV")):
                net = pins["A"][0]
            else:
                fail(f"chain {match.group(1)} passes {master} {instance}")
            if len(flops) > 100000:
                fail(f"chain {match.group(1)} has no start")
        flops.reverse()
        chains[int(match.group(1))] = flops
    return chains


def driver_net_of_port(layout, port):
    """The net that an output port sits on (the DEF names it after the pin or
    gives it its own name)."""
    for net, connections in layout.nets.items():
        if ("PIN", port) in connections:
            return canonical(net)
    return None


# =============================================================================
# Commands
# =============================================================================

def command_strip(arguments):
    text = open(arguments.input).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port != "scan_out"]
    if len(kept) != len(ports) - 1:
        fail(f"{arguments.input} has no port scan_out")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\]\s*scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        fail(f"{arguments.input}: the declaration of scan_out was not found")
    with open(arguments.output, "w") as handle:
        handle.write(text)


def command_cut(arguments):
    """Registers of a netlist cut to inputs (eco2_free_N, the state) and,
    with --next, outputs (eco2_next_N, the next state), so that two netlists
    whose registers pair by name but for these are compared point by point.
    --complement takes registers that hold the complement of the state, as
    the spare flop of the patch does. --ports adds the inputs alone."""
    text = open(arguments.input).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    count = len(arguments.register)
    inputs = [f"eco2_free_{index}" for index in range(count)]
    outputs = [f"eco2_next_{index}" for index in range(count)] if arguments.next else []
    text = text[:header.end(1)] + "".join(f", {name}" for name in inputs + outputs) + text[header.end(1):]
    declarations = "".join(f" input {name};\n" for name in inputs) + "".join(f" output {name};\n" for name in outputs)
    if not arguments.ports:
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\n?", re.M | re.S)
        found = {}
        for match in pattern.finditer(text):
            name = match.group(2)
            found[name[1:] if name.startswith("\\") else name] = match
        spans = []
        for index, register in enumerate(arguments.register):
            if register not in found:
                fail(f"{arguments.input} has no register {register}")
            match = found[register]
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
            if "Q" in pins or "D" not in pins:
                fail(f"{register} is not a register with D and QN alone")
            state, follow = ("BUFx2_ASAP7_75t_R", "INVx1_ASAP7_75t_R") if arguments.complement else \
                ("INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R")
            cells = ""
            if pins.get("QN"):
                cells += f" {state} {inputs[index]}_driver (.A({inputs[index]}), .Y({pins['QN']}));\n"
            if arguments.next:
                cells += f" {follow} {outputs[index]}_driver (.A({pins['D']}), .Y({outputs[index]}));\n"
            spans.append((match.start(), match.end(), cells))
        for start, end, replacement in sorted(spans, reverse=True):
            text = text[:start] + replacement + text[end:]
    first = re.search(r"^\s*(input|output)\s", text, re.M)
    text = text[:first.start()] + "\n" + declarations + text[first.start():]
    with open(arguments.output, "w") as handle:
        handle.write(text)


def command_patch(arguments):
    library = eco_patch.read_liberty(arguments.liberty)
    functions = {}
    for master, cell in library.items():
        for pin, text in cell["outputs"].items():
            if text:
                functions[(master, pin)] = eco_patch.compile_function(text)

    layout = Layout(arguments.layout, arguments.lef)
    routed = layout.netlist(library)
    new = eco_patch.read_netlist(arguments.new, library)
    unmatched, differing = read_points(arguments.points)
    held = {"scan_en": 0}
    def_name = {canonical(name): name for name in list(layout.components) + list(layout.nets)}

    # ------------------------------------------------------------------------
    # Points
    # ------------------------------------------------------------------------

    flops_new = {name for name, (master, _) in new.instances.items() if master.startswith("DFF")}
    registers = [name for name in unmatched if name in flops_new]
    if len(registers) != len(unmatched) or len(registers) != 1:
        fail(f"one new register expected among the unmatched points, found {unmatched}")
    register = registers[0]
    if register in routed.instances:
        fail(f"{register} is in the routed netlist already")
    changed = [point.rsplit(":", 1)[0] for point in differing]
    for name in changed:
        if name not in routed.instances or name not in new.instances:
            fail(f"differing point {name} is not a register of both netlists")

    # The new register holds the complement of the flag, so that its QN is
    # the flag itself and the read path takes it without an inverter.
    global FULL
    flag_key = f"SEQ:{register}:QN:0"
    flag_net = "eco2_" + re.sub(r"\W", "_", register.split(".")[-1].split("$")[0])
    sources = Sources(held)
    FULL = sources.full

    def next_of(netlist, name, forced=None):
        return Signatures(netlist, functions, sources, forced)(netlist.instances[name][1]["D"][0])

    # Every point must differ on the random values, and the sets are then
    # refined around the samples where a new next state sets a bit that the
    # old one leaves at 0.
    samples = []
    for name in changed:
        extra = next_of(new, name) & ~next_of(routed, name) & FULL
        if not extra:
            fail(f"{name} has the same next state on every random value, or one that clears bits")
        samples += samples_of(extra, 16)
    sources.refine(samples, REFINE_SETS)
    FULL = sources.full
    routed_values = Signatures(routed, functions, sources)
    new_values = Signatures(new, functions, sources)
    flag_qn = sources.words(flag_key)
    flag_value = 0
    for index, word in enumerate(flag_qn):
        flag_value |= (~word & eco_patch.MASK) << (index * eco_patch.WIDTH)

    def new_next(name, forced=None):
        values = Signatures(new, functions, sources, forced) if forced else new_values
        return values(new.instances[name][1]["D"][0])

    # ------------------------------------------------------------------------
    # Literals
    # ------------------------------------------------------------------------

    def siblings(name):
        """Registers of the same unit in the routed netlist whose next state
        reads most of the leaves of the new one's."""
        wanted = leaves_of(new, new.instances[name][1]["D"][0]) - {flag_key}
        unit = name.split(".")[0] + "."
        scores = []
        for other, (master, pins) in routed.instances.items():
            if not other.startswith(unit) or not master.startswith("SDF") or other == name:
                continue
            found = leaves_of(routed, pins["D"][0], 4000)
            shared = len(wanted & found)
            if shared:
                scores.append((-shared / len(wanted | found), other))
        scores.sort()
        group = [other for _, other in scores[:SIBLINGS]]

        # The nearest bits of the same word, whose select terms a new bit of
        # a read path shares
        match = re.match(r"(.*)\[(\d+)\](\$.*)?$", name)
        if match:
            bits = []
            for other in routed.instances:
                found = re.match(r"(.*)\[(\d+)\](\$.*)?$", other)
                if found and found.group(1) == match.group(1) and other != name:
                    bits.append((abs(int(found.group(2)) - int(match.group(2))), other))
            group = [other for _, other in sorted(bits)[:4]] + [other for other in group if other not in dict(bits).values()]
        return group, wanted

    def literal_pool(name):
        """Nets of the routed layout near the logic of a point, by value: the
        cones of its siblings' next state and of its own, and its leaves.
        Spares, ties and clocks are left out."""
        group, wanted = siblings(name)
        nets = {}
        for other in group + ([name] if name in routed.instances else []):
            for net in cone(routed, routed.instances[other][1]["D"][0], CONE_DEPTH):
                nets[net] = other
        for key in wanted:
            if key.startswith("SEQ:"):
                instance, pin, bit = key[4:].rsplit(":", 2)
                if instance in routed.instances:
                    nets[routed.instances[instance][1][pin][int(bit)]] = instance
        pool = {}
        for net in sorted(nets):
            if net.startswith(("spare_", "clknet")) or net in ("1'b0", "1'b1"):
                continue
            driver = routed.driver.get(net, ("PORT",))[0]
            if driver != "PORT" and routed.instances[driver][0].startswith(("TIE", "ICG")):
                continue
            value = routed_values(net)
            if value in (0, FULL):
                continue
            pool.setdefault(value, (net, True))
            pool.setdefault(~value & FULL, (net, False))
        return {literal: value for value, literal in pool.items()}, group

    def position(net):
        driver = routed.driver.get(net)
        if not driver or driver[0] == "PORT":
            return None
        return layout.centre(def_name[driver[0]])

    # ------------------------------------------------------------------------
    # Proof of a choice
    # ------------------------------------------------------------------------

    # A choice is a list of cells, each a kind and its inputs: a net of the
    # layout, the flag, a tie or an earlier cell. The last cell gives the
    # next state (inverted for the new register). The random values choose
    # the nets, but only a choice that SAT proves equal to the new netlist's
    # next state on the two cones is taken, because a decoder that the
    # random values seldom reach can hide a difference.
    tries = [0]

    def source_net(source):
        kind = source[0]
        if kind == "net":
            return source[1]
        if kind == "flag":
            return "eco2_try_flag"
        if kind == "tie":
            return "1'b1" if source[1] else "1'b0"
        return f"eco2_try_{source[1]}"

    def proved(cells, target, inverted):
        instances = dict(routed.instances)
        instances[register] = ("SDFHx1_ASAP7_75t_R", {"QN": ["eco2_try_flag_qn"]})
        instances["eco2_try_flag_inverter"] = ("INVx1_ASAP7_75t_R", {"A": ["eco2_try_flag_qn"], "Y": ["eco2_try_flag"]})
        for index, (kind, pins) in enumerate(cells):
            master, ties, output = KINDS[kind]
            connections = {pin: [source_net(pins.get(pin, ("tie", level)))] for pin, level in ties.items()}
            connections[output] = [f"eco2_try_{index}"]
            instances[f"eco2_try_cell_{index}"] = (master, connections)
        result = f"eco2_try_{len(cells) - 1}"
        if inverted:
            instances["eco2_try_result"] = ("INVx1_ASAP7_75t_R", {"A": [result], "Y": ["eco2_try_result"]})
            result = "eco2_try_result"
        model = eco_patch.Netlist(routed.ports, instances, {}, library)
        tries[0] += 1
        return not eco_patch.prove_cuts([(target, result)], model, new, library, held, arguments.work)

    def first_proved(choices, target, inverted, what):
        for cells in choices[:40]:
            if proved(cells, target, inverted):
                return cells
        fail(f"no choice of nets for {what} is proved ({min(len(choices), 40)} tried)")

    def distance_to(net, centre):
        place = position(net)
        return abs(place[0] - centre[0]) + abs(place[1] - centre[1]) if place else 1e9

    patch = Patch(layout)
    report = []

    # ------------------------------------------------------------------------
    # New register
    # ------------------------------------------------------------------------

    # Its next state is (hold and flag) or set. The hold term is a net whose
    # values give the next state with the flag at 1 wherever the set term is
    # 0, and the set term is the next state with the flag at 0: a net of the
    # layout, or a NOR2 of two nets that hold its complement.
    flag_zero = new_next(register, {flag_key: [eco_patch.MASK] * len(sources.sets)})
    flag_one = new_next(register, {flag_key: [0] * len(sources.sets)})
    pool, group = literal_pool(register)
    positive = {literal: value for literal, value in pool.items() if literal[1]}
    negative = {literal: value for literal, value in pool.items() if not literal[1]}

    peers = [other for other in group if routed.instances[other][0].startswith("SDF")]
    flop = patch.spare("sdfh", region_of(register), [layout.centre(def_name[other]) for other in peers[:4]])
    flop_centre = layout.centre(flop)

    holds = sorted(literals_between(flag_one & ~flag_zero & FULL, flag_one, positive),
                   key=lambda literal: distance_to(literal[0], flop_centre))
    sets = [[("aoi21", {"B": ("net", literal[0])})] for literal in sorted(
        literals_between(flag_zero, flag_zero, positive), key=lambda literal: distance_to(literal[0], flop_centre))]
    sets += [[("nor2", {"A": ("net", a[0]), "B": ("net", b[0])}), ("aoi21", {"B": ("cell", 0)})]
             for a, b in sorted(products_between(flag_zero, flag_zero, negative, 2),
                                key=lambda pair: sum(distance_to(literal[0], flop_centre) for literal in pair))]
    choices = []
    for set_cells in sets:
        for hold in holds[:6]:
            gate = dict(set_cells[-1][1], A1=("net", hold[0]), A2=("flag",))
            choices.append(set_cells[:-1] + [("aoi21", gate)])
    choices.sort(key=len)
    flag_cells = first_proved(choices, new.instances[register][1]["D"][0], True, f"the next state of {register}")

    next_net = patch.net(flag_net + "_next")
    patch.net(flag_net)

    # ------------------------------------------------------------------------
    # Changed next states
    # ------------------------------------------------------------------------

    # The new next state must be the old one or a new term that is 0
    # wherever the old one is 1. The term is an AND of one to three
    # literals, joined to the old next state by an AO22 (an XOR2 for one
    # literal that never meets the old next state).
    plans = []
    for name in changed:
        wanted = new_next(name)
        old_net = routed.instances[name][1]["D"][0]
        old = routed_values(old_net)
        if old & ~wanted & FULL:
            fail(f"{name}: the new next state clears values that the old one sets; not handled")
        low = wanted & ~old & FULL
        pool, _ = literal_pool(name)
        pool[(flag_net, True)] = flag_value
        pool[(flag_net, False)] = ~flag_value & FULL
        positive = {literal: value for literal, value in pool.items() if literal[1]}
        sink = layout.centre(def_name[name])

        def source(literal):
            return ("flag",) if literal[0] == flag_net else ("net", literal[0])

        def spread(literals):
            total = 0
            for literal in literals:
                place = flop_centre if literal[0] == flag_net else position(literal[0])
                total += abs(place[0] - sink[0]) + abs(place[1] - sink[1]) if place else 1e9
            return total

        old_source = ("net", old_net)
        choices = []
        for (literal,) in sorted(products_between(low, wanted, positive, 1), key=spread):
            if pool[literal] & old == 0:
                choices.append([("xor2", {"A": source(literal), "B": old_source})])
            else:
                choices.append([("ao22", {"A1": source(literal), "B1": old_source, "B2": ("tie", 1)})])
        for first, second in sorted(products_between(low, wanted, positive, 2), key=spread):
            choices.append([("ao22", {"A1": source(first), "A2": source(second), "B1": old_source, "B2": ("tie", 1)})])
        if not choices:
            triples = []
            for a, b, c in products_between(low, wanted, pool, 3):
                for x, y, z in ((a, b, c), (a, c, b), (b, c, a)):
                    if not x[1] and not y[1] and z[1]:
                        triples.append((x, y, z))
            for x, y, z in sorted(triples, key=spread):
                choices.append([("nor2", {"A": source(x), "B": source(y)}),
                                ("ao22", {"A1": ("cell", 0), "A2": source(z), "B1": old_source, "B2": ("tie", 1)})])
        if not choices:
            fail(f"{name}: no AND of one to three nets of the layout gives the new term")
        plans.append((name, old_net, first_proved(choices, new.instances[name][1]["D"][0], False,
                                                  f"the next state of {name}")))

    # ------------------------------------------------------------------------
    # Spares and connections
    # ------------------------------------------------------------------------

    def build(cells, output, sink, region, prefix, roles):
        """Spares for the cells of a choice, the last one first, each nearest
        the nets that it joins, and their connections."""
        names = [None] * len(cells)
        outputs = [patch.net(prefix if len(cells) == 2 else f"{prefix}_{index}") if index < len(cells) - 1 else output
                   for index in range(len(cells))]
        for index in reversed(range(len(cells))):
            kind, pins = cells[index]
            anchors = [sink if index == len(cells) - 1 else layout.centre(names[index + 1])]
            for pin_source in pins.values():
                if pin_source[0] == "net" and position(pin_source[1]):
                    anchors.append(position(pin_source[1]))
                elif pin_source[0] == "flag":
                    anchors.append(flop_centre)
            names[index] = patch.spare(kind, region, anchors)
        for index, (kind, pins) in enumerate(cells):
            for pin, pin_source in sorted(pins.items()):
                if pin_source[0] == "net":
                    net = def_name[pin_source[1]]
                elif pin_source[0] == "flag":
                    net = flag_net
                elif pin_source[0] == "cell":
                    net = outputs[pin_source[1]]
                else:
                    if KINDS[kind][1][pin] == pin_source[1]:
                        continue
                    net = patch.tie(names[index], pin_source[1])
                patch.connect(names[index], pin, net, roles.get((index, pin), roles.get(pin, "input")))
            patch.connect(names[index], KINDS[kind][2], outputs[index],
                          roles.get((index, "out"), "next state" if index == len(cells) - 1 else "term"))
        return names

    flag_roles = {"A1": "flag hold and clear", "A2": "flag hold", "B": "flag set", (0, "A"): "flag set, inverted term",
                  (0, "B"): "flag set, inverted term", (0, "out"): "flag set",
                  (len(flag_cells) - 1, "out"): "flag next state, inverted"}
    flag_names = build(flag_cells, next_net, flop_centre, region_of(register), flag_net + "_set", flag_roles)
    report.append(("register", register, flop, flag_names, flag_cells))

    # Clock: a leaf of the tree that clocks the register's peers in the new
    # netlist, reached through buffers alone
    clock = new.resolve(new.instances[register][1]["CLK"][0])
    clock_peers = [name for name, (master, pins) in new.instances.items()
                   if master.startswith("DFF") and name != register and new.resolve(pins["CLK"][0]) == clock
                   and name in routed.instances]
    if not clock_peers:
        fail(f"no register shares the clock of {register}")
    roots = {}
    for name in clock_peers:
        top, chain, inversions = clock_root(routed, routed.instances[name][1]["CLK"][0])
        roots.setdefault((top, inversions % 2), []).append(name)
    if len(roots) != 1:
        fail(f"the peers of {register} are on {len(roots)} clock roots: {sorted(roots)[:4]}")
    (root, parity), on_root = next(iter(roots.items()))
    root_driver = routed.driver.get(root, ("PORT", root))
    leaves = []
    for net, connections in layout.nets.items():
        if not net.startswith("clknet_leaf"):
            continue
        name = canonical(net)
        sinks = [instance for instance, pin in connections if pin == "CLK"
                 and routed.instances.get(canonical(instance), ("",))[0].startswith("SDF")]
        if not sinks:
            continue
        top, chain, inversions = clock_root(routed, name)
        if top != root or inversions % 2 != parity:
            continue
        leaves.append((distance_to(name, flop_centre), net, chain, len(sinks)))
    if not leaves:
        fail(f"no leaf of the tree of {root} near {flop}")
    leaf_distance, leaf, leaf_chain, leaf_sinks = min(leaves)

    # Scan: the chain link of the register's domain nearest the new flop
    chains = trace_chains(layout, routed)
    lengths = {}
    for number, line in enumerate(open(arguments.chains), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        fields = line.split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            fail(f"line {number} of {arguments.chains} not understood")
        lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != sorted(chains):
        fail(f"{arguments.chains} lists chains {sorted(lengths)}, the layout has {sorted(chains)}")
    for number, flops in chains.items():
        if lengths[number] != len(flops):
            fail(f"chain {number} holds {len(flops)} flops in the layout, {lengths[number]} in {arguments.chains}")

    def domain_root(instance):
        """The root of a flop's clock, through buffers and clock gates."""
        net = routed.instances[instance][1]["CLK"][0]
        while True:
            top, _, _ = clock_root(routed, net)
            driver = routed.driver.get(top)
            if not driver or driver[0] == "PORT" or not routed.instances[driver[0]][0].startswith("ICG"):
                return top
            net = routed.instances[driver[0]][1]["CLK"][0]

    links = []
    for number, flops in sorted(chains.items()):
        if domain_root(flops[0][0]) != root:
            continue
        for (before, _), (after, si_net) in zip(flops, flops[1:]):
            start = position(si_net) or layout.centre(def_name[before])
            end = layout.centre(def_name[after])
            links.append((abs(start[0] - flop_centre[0]) + abs(start[1] - flop_centre[1])
                          + abs(end[0] - flop_centre[0]) + abs(end[1] - flop_centre[1]), number, before, after, si_net))
    if not links:
        fail(f"no chain of the domain of {root}")

    # A chain shorter than the longest takes the flop where the domain has
    # one, so that the shift of a pattern keeps its length.
    longest = max(len(flops) for flops in chains.values())
    shorter = [link for link in links if len(chains[link[1]]) < longest]
    link_distance, chain_number, link_before, link_after, link_net = min(shorter or links)
    if domain_root(link_before) != root or domain_root(link_after) != root:
        fail(f"chain {chain_number} leaves the domain of {root} at {link_before}")
    scan_enable = routed.instances[link_after][1]["SE"][0]

    patch.connect(flop, "D", next_net, "flag next state, inverted")
    patch.connect(flop, "CLK", leaf, "clock leaf")
    patch.connect(flop, "SE", def_name[scan_enable], "scan enable")
    patch.connect(flop, "SI", def_name[link_net], "scan in")
    patch.connect(flop, "QN", flag_net, "flag")
    patch.connect(def_name[link_after], "SI", flag_net, "scan out")

    read_roles = {"B1": "old next state", "B": "old next state", "B2": "held at 1", "A1": "new term",
                  "A2": "new term", (0, "A"): "new term, inverted", (0, "B"): "new term, inverted"}
    for name, old_net, cells in plans:
        out = patch.net("eco2_" + re.sub(r"\W+", "_", name.split("$")[0].split(".")[-1]).strip("_") + "_next")
        roles = dict(read_roles)
        if cells[-1][0] == "xor2":
            roles[(0, "A")] = "new term"
            roles[(0, "B")] = "old next state"
        names = build(cells, out, layout.centre(def_name[name]), region_of(name), out[:-len("_next")] + "_term", roles)
        patch.connect(def_name[name], "D", out, "new next state")
        report.append(("changed", name, old_net, names, cells))

    # ------------------------------------------------------------------------
    # Check on the random values
    # ------------------------------------------------------------------------

    patched = apply_to_netlist(routed, patch.connections, canonical)
    patched_values = Signatures(patched, functions, sources,
                                {f"SEQ:{canonical(flop)}:QN:0": [~word & eco_patch.MASK for word in flag_qn]})
    if patched_values(canonical(next_net)) != (~new_next(register) & FULL):
        fail(f"the patched next state of {flop} differs from that of {register} on the random values")
    for name in changed:
        if patched_values(patched.instances[name][1]["D"][0]) != new_next(name):
            fail(f"the patched next state of {name} differs on the random values")

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------

    touched = set()
    for connection in patch.connections:
        old_net = layout.net_of.get((connection["instance"], connection["pin"]))
        touched |= {net for net in (old_net, connection["net"]) if net}
    result = {
        "base": arguments.layout,
        "new_nets": patch.new_nets,
        "connections": patch.connections,
        "register": {"instance": flop, "rtl": register.split("$")[0]},
        "chain": {"chain": chain_number, "after": def_name[link_before], "before": def_name[link_after]},
        "estimate": {"nets_rerouted": len(touched), "spares_used": len(patch.used)},
    }
    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")

    with open(arguments.chains_out, "w") as handle:
        for number in sorted(lengths):
            handle.write(f"{number} {lengths[number] + (number == chain_number)}\n")

    with open(arguments.report, "w") as handle:
        write = handle.write
        write(f"Layout          {arguments.layout}\n")
        write(f"New netlist     {arguments.new}\n")
        write(f"Points          {arguments.points}\n")
        write("Names are those of the DEF, with its escapes ([ and ] as \\[ and \\]).\n\n")
        write(f"Spare cells used    {len(patch.used)}\n")
        for name, kind, distance in patch.cells:
            x, y = layout.centre(name)
            write(f"    {name:32s} {kind:6s} at ({x:8.3f}, {y:7.3f}) um, {distance:6.2f} um from its logic\n")
        write(f"New nets            {len(patch.new_nets)}\n")
        for net in patch.new_nets:
            write(f"    {net}\n")
        write(f"Nets rerouted       {len(touched)} (new nets and nets that gain or lose a pin)\n")
        for net in sorted(touched):
            write(f"    {net}\n")
        write("\nConnections\n")
        for connection in patch.connections:
            old_net = layout.net_of.get((connection["instance"], connection["pin"]), "(open)")
            write(f"    {connection['instance']:44s} {connection['pin']:4s} {old_net:34s} -> "
                  f"{connection['net']:36s} {connection['role']}\n")
        write("\nLogic\n")

        def describe(cells, names):
            parts = []
            for index, (kind, pins) in enumerate(cells):
                inputs = []
                for pin, pin_source in sorted(pins.items()):
                    if pin_source[0] == "net":
                        inputs.append(f"{pin} {def_name[pin_source[1]]}")
                    elif pin_source[0] == "flag":
                        inputs.append(f"{pin} flag")
                    elif pin_source[0] == "cell":
                        inputs.append(f"{pin} {names[pin_source[1]]}")
                    else:
                        inputs.append(f"{pin} tie {pin_source[1]}")
                parts.append(f"        {names[index]} ({kind}): {', '.join(inputs)}\n")
            return "".join(parts)
        for item in report:
            if item[0] == "register":
                _, name, flop_name, names, cells = item
                write(f"    {name} is {flop_name}. It holds the complement of the flag, so QN is the flag,\n")
                write(f"    and its D is not (hold and flag, or set), the AOI21 below. The hold term includes\n")
                write(f"    the clear and the reset, as the layout computes it for the other loss flags.\n")
                write(describe(cells, names))
            else:
                _, name, old_net, names, cells = item
                write(f"    {def_name[name]}: the old next state {def_name[old_net]}, or the new term.\n")
                write(describe(cells, names))
        write(f"    Each choice was proved equal to the new netlist's next state by SAT on the two cones\n")
        write(f"    (Yosys), {tries[0]} choices tried in all, with scan_en at 0 and scan_mode free.\n")
        write(f"\nClock of {flop}\n")
        write(f"    {leaf}, {leaf_sinks} flops, {leaf_distance:.2f} um from the flop, root {root} "
              f"(the output of {root_driver[0]}), through {len(leaf_chain)} buffers and no clock gate:\n")
        for instance, master in leaf_chain:
            write(f"        {def_name.get(instance, instance)} {master}\n")
        write(f"    The register's peers in the new netlist ({len(clock_peers)}, such as {clock_peers[0]}) are on the same root.\n")
        write(f"\nScan\n")
        write(f"    Chain {chain_number} takes {flop} between {def_name[link_before]} and {def_name[link_after]}:\n")
        write(f"    SI joins {def_name[link_net]}, QN drives the SI of {def_name[link_after]}, SE joins {def_name[scan_enable]}.\n")
        write(f"    Chain {chain_number}: {lengths[chain_number]} flops in the base layout, {lengths[chain_number] + 1} after the patch.\n")
        write("\nCheck\n")
        write(f"    On {len(sources.sets) * eco_patch.WIDTH:,} samples of leaf values, {REFINE_SETS * eco_patch.WIDTH:,} of them near the "
              f"{len(samples)} samples\n")
        write(f"    where a new next state sets a bit, the patched next state of every changed register\n")
        write(f"    and of the new flop equals that of the new netlist.\n")
    print(f"eco2_patch: {len(patch.used)} spares, {len(patch.new_nets)} new nets, {len(touched)} nets rerouted, "
          f"chain {chain_number}")


def apply_to_netlist(netlist, connections, rename):
    """A copy of a netlist model with the connections made."""
    instances = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
                 for name, (master, pins) in netlist.instances.items()}
    for connection in connections:
        instance = rename(connection["instance"])
        if instance not in instances:
            fail(f"the patch names {connection['instance']}, which the netlist lacks")
        instances[instance][1][connection["pin"]] = [rename(connection["net"])]
    return eco_patch.Netlist(netlist.ports, instances, netlist.aliases, netlist.library)


def move_pins(text, moves, new_nets=()):
    """A DEF with pins moved onto other nets: each move is (instance, pin,
    net) in the DEF's names. A pin leaves the net that holds it, and a net
    that does not exist yet is added. Wires stay as they are, so the result
    serves connectivity alone until the router has run."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start) + 1
    body = text[start:end]
    entries = re.split(r"(?m)^(?=\s*- )", body)
    header, entries = entries[0], entries[1:]
    index = {}
    for position, entry in enumerate(entries):
        index[entry.split()[1]] = position
    for net in new_nets:
        if net in index:
            fail(f"net {net} is in the DEF already")
        entries.append(f"    - {net} + USE SIGNAL ;\n")
        index[net] = len(entries) - 1
    for instance, pin, net in moves:
        if net not in index:
            fail(f"the DEF has no net {net}")
        token = re.compile(r"\(\s*%s\s+%s\s*\)\s?" % (re.escape(instance), re.escape(pin)))
        holders = [position for position, entry in enumerate(entries) if token.search(entry.split("+", 1)[0])]
        if len(holders) > 1:
            fail(f"{instance} {pin} is on {len(holders)} nets")
        for position in holders:
            entries[position] = token.sub("", entries[position], count=1)
        target = entries[index[net]]
        name_end = target.index(net) + len(net)
        entries[index[net]] = target[:name_end] + f" ( {instance} {pin} )" + target[name_end:]
    header = re.sub(r"NETS \d+ ;", f"NETS {len(entries)} ;", header, count=1)
    return text[:start] + header + "".join(entries) + text[end:]


def command_apply(arguments):
    patch = json.load(open(arguments.patch))
    text = open(arguments.input).read()
    if arguments.input.endswith(".def"):
        moves = [(connection["instance"], connection["pin"], connection["net"]) for connection in patch["connections"]]
        with open(arguments.output, "w") as handle:
            handle.write(move_pins(text, moves, patch["new_nets"]))
        return
    statements = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(text):
        name = match.group(2)
        statements[name[1:] if name.startswith("\\") else name] = match
    edits = {}
    for connection in patch["connections"]:
        instance = canonical(connection["instance"])
        if instance not in statements:
            fail(f"{arguments.input} has no instance {connection['instance']}")
        edits.setdefault(instance, []).append((connection["pin"], verilog_name(connection["net"])))
    pieces = []
    last = 0
    for match in sorted((statements[name] for name in edits), key=lambda item: item.start(3)):
        name = match.group(2)
        body = match.group(3)
        for pin, net in edits[name[1:] if name.startswith("\\") else name]:
            body, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, f".{pin}({net})", body)
            if count == 0:
                body = body.rstrip() + f",\n    .{pin}({net})"
            elif count > 1:
                fail(f"{name}: pin {pin} is connected twice")
        pieces.append(text[last:match.start(3)])
        pieces.append(body)
        last = match.end(3)
    pieces.append(text[last:])
    text = "".join(pieces)
    declarations = "".join(f" wire {verilog_name(net)};\n" for net in patch["new_nets"])
    first = re.search(r"^\s*wire\s", text, re.M)
    text = text[:first.start()] + "\n" + declarations + text[first.start():]
    with open(arguments.output, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip")
    strip.add_argument("input")
    strip.add_argument("output")

    patch = commands.add_parser("patch")
    patch.add_argument("--layout", required=True)
    patch.add_argument("--lef", nargs="+", required=True)
    patch.add_argument("--new", required=True)
    patch.add_argument("--points", required=True)
    patch.add_argument("--liberty", nargs="+", required=True)
    patch.add_argument("--chains", required=True)
    patch.add_argument("--json", required=True)
    patch.add_argument("--report", required=True)
    patch.add_argument("--chains-out", required=True)
    patch.add_argument("--work", required=True)

    cut = commands.add_parser("cut")
    cut.add_argument("--register", nargs="+", required=True)
    cut.add_argument("--ports", action="store_true")
    cut.add_argument("--complement", action="store_true")
    cut.add_argument("--next", action="store_true")
    cut.add_argument("input")
    cut.add_argument("output")

    apply = commands.add_parser("apply")
    apply.add_argument("--patch", required=True)
    apply.add_argument("input")
    apply.add_argument("output")

    arguments = parser.parse_args()
    {"strip": command_strip, "cut": command_cut, "patch": command_patch, "apply": command_apply}[arguments.command](arguments)


if __name__ == "__main__":
    main()
