#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py
# Functional patch from the routed and the new netlist
# ----------------------------------------------------------------------------
"""Find the registers whose next state differs between the routed netlist
of a release and a netlist synthesized from changed RTL, and write the
cells that make the routed netlist compute the new functions.

Both netlists are simulated on the same random values of their common
leaves (input ports, register and macro outputs), with scan_en at 0 as the
equivalence check holds it. scan_mode stays free: held at 0, it let a cut
take a reset net that equals the new one only in functional mode, and the
check then failed on four registers.
A sink (register or macro input, output port) whose function differs is
changed. Its fan-in cone is copied from the new netlist, cut at every net
whose values equal those of a net of the routed netlist. A net that is
nearly constant in every set of random values is never taken as a cut,
because such values cannot tell two decoders apart. Each cut is then proved by SAT
on the two cones in Yosys, and a cut that fails the proof is dropped and the
cone copied further down. Which sinks changed rests on the simulation
alone; the equivalence checks of the ECO prove the result.

The patch is a Tcl file of data for the ECO script:
  eco_cells   {name master {pin net ...}} for each new cell
  eco_flops   {name master {pin net ...} clock_peers} for each new register
  eco_sinks   {instance pin net} for each changed sink input
  eco_nets    new nets to create
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
LOW_LIMIT = 64


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"outputs": {}, "inputs": set()})
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    if match.group(1) == "output":
                        cells[cell]["outputs"].setdefault(pin, None)
                    elif match.group(1) == "input":
                        cells[cell]["inputs"].add(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression on bit vectors."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b[A-Za-z_]\w*\b|\b1\b",
                        lambda match: "MASK" if match.group(0) == "1" else f"v['{match.group(0)}']",
                        expression)
    return names, compile(f"({expression}) & MASK", text, "eval")


# ============================================================================
# Netlist
# ============================================================================

def split_bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [bit.strip() for bit in connection[1:-1].split(",")]
    return [connection]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, library):
    text = open(path).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    body = text[header.end():]
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", body, re.M):
        for name in names.split(","):
            name = unescape(name.strip())
            if not name:
                continue
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[unescape(left)] = unescape(right)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "module", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            if net:
                pins[pin] = [unescape(bit) for bit in split_bits(net)]
        instances[unescape(name)] = (master, pins)
    return Netlist(ports, instances, aliases, library)


def is_sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fake"))


class Netlist:
    def __init__(self, ports, instances, aliases, library):
        self.ports = ports
        self.instances = instances
        self.aliases = aliases
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            if master not in library:
                continue
            outputs = library[master]["outputs"]
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    if pin in outputs:
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port, 0)
        for missing in sorted({master for master, _ in instances.values()} - set(library)):
            if not missing.startswith(("TAPCELL", "FILLER", "DECAP")):
                sys.exit(f"eco_patch: no Liberty cell {missing}")

    def resolve(self, net):
        seen = 0
        while net in self.aliases and net not in self.driver:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                sys.exit(f"eco_patch: assign loop at {net}")
        return net

    def leaf_key(self, net):
        """The common name of a leaf net, or None for a gate output."""
        net = self.resolve(net)
        if net in ("1'b0", "1'b1"):
            return net
        if net not in self.driver:
            return "UNDRIVEN:" + net
        instance, pin, index = self.driver[net]
        if instance == "PORT":
            return "PORT:" + pin
        master = self.instances[instance][0]
        if is_sequential(master):
            return f"SEQ:{instance}:{pin}:{index}"
        return None


# ============================================================================
# Simulation
# ============================================================================

class Simulator:
    def __init__(self, netlist, functions, leaf_values):
        self.netlist = netlist
        self.functions = functions
        self.leaf_values = leaf_values
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = self.netlist.resolve(stack[-1])
            if current in self.values:
                self.values[stack.pop()] = self.values[current]
                continue
            key = self.netlist.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf_values(key)
                continue
            instance, pin, index = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            names, code = self.functions[(master, pin)]
            pending = [pins[name][0] for name in names
                       if self.netlist.resolve(pins[name][0]) not in self.values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {name: self.values[self.netlist.resolve(pins[name][0])] for name in names}
            self.values[current] = eval(code, {"MASK": MASK}, {"v": inputs})
        return self.values[self.netlist.resolve(net)]


# Each set of leaf values has its own seed, and gives each word (a bus of
# registers or ports) a share of ones of its own, from 1/64 to 63/64. Sets
# with few ones in one word and many in another reach the decoders of wide
# words, such as an address compare, which equal shares would almost never
# make true.
VALUE_SETS = 16
BIASES = ["and6", "and3", "half", "or3", "or6"]


def word_of(key):
    word = re.sub(r"\$.*$", "", key.split(":")[1])
    return re.sub(r"\[\d+\]$", "", word)


def make_leaf_values(seed, held):
    cache = {}

    def values(key):
        if key not in cache:
            if key == "1'b1":
                cache[key] = MASK
            elif key in ("1'b0",) or key.startswith("UNDRIVEN:"):
                cache[key] = 0
            elif key.startswith("PORT:") and key[5:] in held:
                cache[key] = MASK if held[key[5:]] else 0
            else:
                word = hashlib.sha256(f"{seed}:{word_of(key)}".encode()).digest()
                bias = BIASES[word[0] % len(BIASES)] if seed > 2 else "half"
                generator = random.Random(hashlib.sha256(f"{seed}:{key}".encode()).digest())
                count = 1 if bias == "half" else int(bias[-1])
                words = [generator.getrandbits(WIDTH) for _ in range(count)]
                value = words[0]
                for other in words[1:]:
                    value = value & other if bias.startswith("and") else value | other
                cache[key] = value
        return cache[key]
    return values


# ============================================================================
# Sinks
# ============================================================================

def sinks(netlist):
    """Every sequential or macro input and every output port, by name."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if not is_sequential(master) or master not in netlist.library:
            continue
        cell = netlist.library[master]
        for pin, bits in pins.items():
            if pin in cell["outputs"] or pin in ("SI", "SE", "CLK", "clk", "rclk", "wclk"):
                continue
            for index, net in enumerate(bits):
                found[(name, pin, index)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("PORT", port, 0)] = port
    return found


# ============================================================================
# Proof of the cuts
# ============================================================================

def cone_text(netlist, library, net, module, leaf_names, held):
    """The cone of a net as a Verilog module body, with its leaves as inputs."""
    wires = {}
    lines = []
    identifier = re.compile(r"\b[A-Za-z_]\w*\b|\b1\b|\b0\b")

    def signal(current):
        current = netlist.resolve(current)
        if current in wires:
            return wires[current]
        key = netlist.leaf_key(current)
        if key is not None:
            if key == "1'b1":
                text = "1'b1"
            elif key == "1'b0" or key.startswith("UNDRIVEN:"):
                text = "1'b0"
            elif key.startswith("PORT:") and key[5:] in held:
                text = "1'b1" if held[key[5:]] else "1'b0"
            else:
                text = leaf_names.setdefault(key, f"leaf_{len(leaf_names)}")
            wires[current] = text
            return text
        instance, pin, bit = netlist.driver[current]
        master, pins = netlist.instances[instance]
        wire = f"w_{len(wires)}"
        wires[current] = wire
        function = library[master]["outputs"][pin]
        expression = identifier.sub(
            lambda match: {"1": "1'b1", "0": "1'b0"}.get(match.group(0)) or signal(pins[match.group(0)][0]),
            function.replace("!", "~").replace("*", "&").replace("+", "|"))
        lines.append(f"  assign {wire} = {expression};")
        return wire

    top = signal(net)
    used = sorted({text for text in wires.values() if text.startswith("leaf_")})
    return module, lines, top, used


def prove_cuts(pairs, routed, new, library, held, work):
    """Each (new net, routed net) pair proved equal by SAT in Yosys. Returns
    the set of pairs that failed or could not be decided."""
    if not pairs:
        return set()
    leaf_names = {}
    modules = []
    for index, (new_net, routed_net) in enumerate(pairs):
        modules.append((cone_text(new, library, new_net, f"new_{index}", leaf_names, held),
                        cone_text(routed, library, routed_net, f"old_{index}", leaf_names, held)))
    with open(f"{work}/cuts.v", "w") as handle:
        for pair in modules:
            inputs = sorted(set(pair[0][3]) | set(pair[1][3]))
            for module, lines, top, used in pair:
                ports = ", ".join(inputs + ["y"])
                handle.write(f"module {module}({ports});\n")
                for name in inputs:
                    handle.write(f"  input {name};\n")
                handle.write("  output y;\n")
                for line in lines:
                    name = line.split()[1]
                    handle.write(f"  wire {name};\n")
                handle.write("\n".join(lines) + f"\n  assign y = {top};\nendmodule\n\n")
    with open(f"{work}/cuts.ys", "w") as handle:
        handle.write(f"read_verilog {work}/cuts.v\n")
        for index in range(len(pairs)):
            handle.write(f"miter -equiv -flatten new_{index} old_{index} miter_{index}\n")
            handle.write(f"log PAIR {index}\n")
            handle.write(f"sat -prove trigger 0 miter_{index}\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/cuts.log", "-s", f"{work}/cuts.ys"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_patch: the proof of the cuts did not run, see {work}/cuts.log")
    verdicts = {}
    current = None
    for line in open(f"{work}/cuts.log"):
        match = re.match(r"\s*PAIR (\d+)", line)
        if match:
            current = int(match.group(1))
        elif current is not None and "SUCCESS!" in line:
            verdicts[current] = True
        elif current is not None and "FAIL!" in line:
            verdicts[current] = False
    return {pairs[index] for index in range(len(pairs)) if not verdicts.get(index, False)}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    functions = {}
    for master, cell in library.items():
        for pin, text in cell["outputs"].items():
            if text:
                functions[(master, pin)] = compile_function(text)

    routed = read_netlist(arguments.routed, library)
    new = read_netlist(arguments.new, library)
    held = {name: int(value) for name, value in (item.split("=") for item in arguments.hold)}

    # A match must hold in every set of values
    signatures = []
    for seed in range(1, VALUE_SETS + 1):
        leaves = make_leaf_values(seed, held)
        signatures.append((Simulator(routed, functions, leaves), Simulator(new, functions, leaves)))

    def routed_value(net):
        return tuple(pair[0].value(net) for pair in signatures)

    def new_value(net):
        return tuple(pair[1].value(net) for pair in signatures)

    # Sinks whose function differs
    routed_sinks = sinks(routed)
    new_sinks = sinks(new)
    added = sorted({key[0] for key in new_sinks} - {key[0] for key in routed_sinks})
    removed = sorted({key[0] for key in routed_sinks} - {key[0] for key in new_sinks})
    if removed:
        sys.exit(f"eco_patch: sinks removed by the change are not handled: {removed[:5]}")
    changed = []
    for key, net in sorted(new_sinks.items()):
        if key[0] in added:
            continue
        if key[0] == "PORT" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted):
            continue
        if key not in routed_sinks:
            sys.exit(f"eco_patch: {key} has no counterpart in the routed netlist")
        if new_value(net) != routed_value(routed_sinks[key]):
            changed.append(key)
    for key in changed:
        if key[0] == "PORT":
            sys.exit(f"eco_patch: output port {key[1]} changes; not handled")

    # Routed nets by value, driven by a gate of the functional logic. Clock
    # and scan nets are left out, and so are nets of the old cones, which
    # the sweep removes.
    index = {}
    for net, (instance, pin, bit) in routed.driver.items():
        if instance == "PORT":
            continue
        master = routed.instances[instance][0]
        if is_sequential(master) or master.startswith(("TIE", "BUFx12", "DLL")):
            continue
        if net.startswith(("clknet", "scan_chain")):
            continue
        value = routed_value(net)
        index.setdefault(value, net)

    def balanced(value):
        return any(LOW_LIMIT <= bin(word).count("1") <= WIDTH - LOW_LIMIT for word in value)

    # Cones, built again without any cut that the proof rejects
    rejected = set()

    def build_cones():
        new_nets = {}
        cells = []
        counter = [0]
        cuts = set()

        def routed_leaf(key):
            kind, rest = key.split(":", 1)
            if kind == "PORT":
                return rest
            instance, pin, bit = rest.rsplit(":", 2)
            master, pins = routed.instances.get(instance, (None, None))
            if master is None:
                sys.exit(f"eco_patch: leaf {instance} is not in the routed netlist")
            return pins[pin][int(bit)]

        def build(net):
            net = new.resolve(net)
            if net in new_nets:
                return new_nets[net]
            key = new.leaf_key(net)
            if key is not None:
                if key in ("1'b0", "1'b1"):
                    sys.exit("eco_patch: a constant reaches a copied cone; not handled")
                if key.startswith("SEQ:") and key.split(":")[1] in added:
                    result = ("NEW_REGISTER", key.split(":")[1], key.split(":")[2])
                else:
                    result = routed_leaf(key)
                new_nets[net] = result
                return result
            value = new_value(net)
            if balanced(value) and value in index and (net, index[value]) not in rejected:
                new_nets[net] = index[value]
                cuts.add((net, index[value]))
                return index[value]
            instance, pin, bit = new.driver[net]
            master, pins = new.instances[instance]
            counter[0] += 1
            name = f"{arguments.prefix}_net_{counter[0]}"
            new_nets[net] = name
            connections = {pin: name}
            for input_pin, bits in pins.items():
                if input_pin in library[master]["outputs"]:
                    continue
                connections[input_pin] = build(bits[0])
            cells.append((f"{arguments.prefix}_cell_{len(cells) + 1}", master, connections, instance))
            return name

        sink_edits = []
        for key in changed:
            instance, pin, bit = key
            sink_edits.append((instance, pin, build(new_sinks[key])))

        flops = []
        for name in added:
            master, pins = new.instances[name]
            match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
            if not match:
                sys.exit(f"eco_patch: new register {name} is a {master}; only DFFHQN is handled")
            scan_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            data = build(pins["D"][0])
            clock = new.resolve(pins["CLK"][0])
            peers = sorted(other for other, (other_master, other_pins) in new.instances.items()
                           if other != name and other not in added and other_master.startswith("DFF")
                           and new.resolve(other_pins.get("CLK", [""])[0]) == clock)
            module = name.split(".")[0] + "."
            near = [peer for peer in peers if peer.startswith(module)]
            flops.append((name, scan_master, {"D": data, "QN": ("NEW_REGISTER", name, "QN")}, near or peers))
        return cells, sink_edits, flops, counter, cuts

    for attempt in range(10):
        cells, sink_edits, flops, counter, cuts = build_cones()
        failed = prove_cuts(sorted(cuts), routed, new, library, held, arguments.work)
        print(f"eco_patch: {len(cuts)} cuts, {len(failed)} not proved")
        if not failed:
            break
        rejected |= failed
    else:
        sys.exit("eco_patch: cuts still unproved after ten rounds")

    # New registers' outputs get nets of their own
    register_nets = {}
    for name, _, _, _ in flops:
        counter[0] += 1
        register_nets[name] = f"{arguments.prefix}_net_{counter[0]}"

    def net_name(net):
        if isinstance(net, tuple):
            return register_nets[net[1]]
        return net

    # ------------------------------------------------------------------------
    # Patch and report
    # ------------------------------------------------------------------------

    created = sorted({name for _, _, connections, _ in cells for name in connections.values()
                      if isinstance(name, str) and name.startswith(arguments.prefix + "_net_")}
                     | set(register_nets.values()))

    def tcl(text):
        return "{" + text + "}"

    with open(arguments.patch, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py\n")
        handle.write("set eco_nets {\n")
        for name in created:
            handle.write(f"    {tcl(name)}\n")
        handle.write("}\n\nset eco_cells {\n")
        for name, master, connections, source in cells:
            pins = " ".join(f"{pin} {tcl(net_name(net))}" for pin, net in sorted(connections.items()))
            handle.write(f"    {{{name} {master} {{{pins}}}}}\n")
        handle.write("}\n\nset eco_flops {\n")
        for name, master, connections, peers in flops:
            pins = " ".join(f"{pin} {tcl(net_name(net))}" for pin, net in sorted(connections.items()))
            handle.write(f"    {{{tcl(name)} {master} {{{pins}}} {{{' '.join(tcl(peer) for peer in peers)}}}}}\n")
        handle.write("}\n\nset eco_sinks {\n")
        for instance, pin, net in sink_edits:
            handle.write(f"    {{{tcl(instance)} {pin} {tcl(net_name(net))}}}\n")
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"Routed netlist  {arguments.routed}\nNew netlist     {arguments.new}\n\n")
        handle.write(f"Registers added     {len(added)}\n")
        for name in added:
            handle.write(f"    {name}\n")
        handle.write(f"Sinks changed       {len(changed)}\n")
        for instance, pin, bit in changed:
            handle.write(f"    {instance}/{pin}" + (f"[{bit}]" if bit else "") + "\n")
        handle.write(f"Cells copied        {len(cells)}\n")
        for name, master, connections, source in cells:
            handle.write(f"    {name:16s} {master:28s} from {source}\n")
        handle.write(f"Nets created        {len(created)}\n")
        handle.write(f"Cuts proved         {len(cuts)}, {len(rejected)} rejected by the proof\n")
        for new_net, routed_net in sorted(cuts):
            handle.write(f"    {new_net:24s} = {routed_net}\n")
    print(f"eco_patch: {len(added)} registers added, {len(changed)} sinks changed, "
          f"{len(cells)} cells, {len(created)} nets")


if __name__ == "__main__":
    main()
