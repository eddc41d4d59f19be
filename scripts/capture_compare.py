#!/usr/bin/env python3
# =============================================================================
# capture_compare.py    Capture results compared across clock phases
# =============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

CHAINS = 16


def fail(message):
    print(f"capture_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_masks(path):
    if not path:
        return []
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    return patterns


# A pattern matches a name exactly or as a glob, since flop names hold brackets
def masked(name, patterns):
    return any(name == pattern or fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# =============================================================================
# Chain order in a netlist
# =============================================================================

# Scan data may pass through buffers and inverters between flops, as hold
# repair and port buffering leave them. Anything else on the path fails.
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


def read_netlist(path):
    driver = {}
    scan_input = {}
    with open(path) as handle:
        text = handle.read()
    body = text.split("endmodule")[0]
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            driver[net_name(match.group(1))] = ("assign", None, net_name(match.group(2)))
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, instance, pins_text = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        instance = instance[1:] if instance.startswith("\\") else instance
        pins = {pin: net_name(net) for pin, net in PIN.findall(pins_text)}
        if cell.startswith("SDF"):
            # A spare flop leaves its output open and drives no chain
            if "QN" in pins:
                driver[pins["QN"]] = ("flop", instance, None)
            scan_input[instance] = pins["SI"]
        elif cell.startswith("BUF") and "Y" in pins:
            driver[pins["Y"]] = ("buffer", instance, pins["A"])
        elif cell.startswith("INV") and "Y" in pins:
            driver[pins["Y"]] = ("inverter", instance, pins["A"])
        else:
            for pin, net in pins.items():
                if pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"):
                    driver[net] = ("other", f"{cell} {instance}", None)
    return driver, scan_input


def trace_chain(chain, driver, scan_input):
    """Flops from scan_in to scan_out, each with the inversions from scan_in to its SI pin."""
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inversions = []
    count = 0
    while net != start:
        kind, instance, source = driver.get(net, (None, None, None))
        if kind in ("assign", "buffer"):
            net = source
        elif kind == "inverter":
            count += 1
            net = source
        elif kind == "flop":
            flops.append(instance)
            inversions.append(count)
            count += 1
            net = scan_input[instance]
        else:
            fail(f"chain {chain}: scan path reaches {net}, driven by {instance or 'nothing'}")
        if len(flops) > 100000:
            fail(f"chain {chain}: no end found")
    total = count
    flops.reverse()
    # Parity from scan_in to each SI pin
    parities = [(total - seen - 1) % 2 for seen in reversed(inversions)]
    return flops, parities, total % 2


def command_chains(arguments):
    lengths = {}
    with open(arguments.chain_file) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"^\s*(#|$)", line):
                continue
            fields = line.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                fail(f"line {number} of {arguments.chain_file} not understood: {line.strip()}")
            lengths[int(fields[0])] = int(fields[1])
    driver, scan_input = read_netlist(arguments.netlist)
    bad = 0
    with open(arguments.output, "w") as out:
        out.write("# chain position si_parity out_parity instance\n")
        for chain in range(CHAINS):
            flops, parities, out_parity = trace_chain(chain, driver, scan_input)
            if lengths.get(chain) != len(flops):
                print(f"capture_compare: chain {chain} has {len(flops)} flops in the netlist, "
                      f"{lengths.get(chain)} in {arguments.chain_file}", file=sys.stderr)
                bad += 1
            for position, (flop, parity) in enumerate(zip(flops, parities)):
                out.write(f"{chain} {position} {parity} {out_parity} {flop}\n")
    if bad:
        sys.exit(1)


def read_chain_map(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            chain, position, si_parity, out_parity, instance = line.split(None, 4)
            chains[int(chain)].append((instance.strip(), int(si_parity), int(out_parity)))
    return chains


# =============================================================================
# Unloads of a netlist
# =============================================================================

def command_unload(arguments):
    chains = read_chain_map(arguments.chain_map)
    patterns = read_masks(arguments.mask)

    # unload LOAD PHASE CHAIN BITS, bit 0 first out of scan_out
    unloads = defaultdict(dict)
    with open(arguments.unload) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "unload" or len(fields) != 5:
                fail(f"line {number} of {arguments.unload} not understood")
            load, phase, chain = (int(field) for field in fields[1:4])
            unloads[(load, chain)][phase] = fields[4]
    if not unloads:
        fail(f"no unloads in {arguments.unload}")
    loads = sorted({load for load, chain in unloads})
    if arguments.loads and len(loads) != arguments.loads:
        fail(f"{len(loads)} loads unloaded, {arguments.loads} expected")
    for load in loads:
        missing = [chain for chain in range(CHAINS) if (load, chain) not in unloads]
        if missing:
            fail(f"load {load}: chains {missing} not unloaded")

    passed = 0
    failed = 0
    differing = 0
    unknown = 0
    reported = 0
    flops_named = set()
    phases_seen = set()
    for (load, chain), by_phase in sorted(unloads.items()):
        flops = chains.get(chain)
        if not flops:
            fail(f"chain {chain} is not in {arguments.chain_map}")
        phases = sorted(by_phase)
        phases_seen.update(phases)
        bad = len(phases) < arguments.phases
        if bad:
            print(f"load {load} chain {chain}: {len(phases)} phases unloaded, {arguments.phases} expected")
        for phase in phases:
            if len(by_phase[phase]) != len(flops):
                print(f"load {load} chain {chain} phase {phase}: {len(by_phase[phase])} bits, "
                      f"chain length {len(flops)}")
                bad = True
        if not bad:
            length = len(flops)
            for cycle in range(length):
                position = length - 1 - cycle
                instance, si_parity, out_parity = flops[position]
                values = "".join(by_phase[phase][cycle] for phase in phases)
                is_unknown = any(value not in "01" for value in values)
                differs = len(set(values)) > 1
                if not (is_unknown or differs):
                    continue
                if masked(instance, patterns):
                    continue
                bad = True
                differing += differs
                unknown += is_unknown
                flops_named.add(instance)
                reported += 1
                if reported <= arguments.report_limit:
                    # The flop's own value, taking off the inversions on the way out
                    flip = si_parity ^ out_parity
                    shown = "".join(value if value not in "01" else str(int(value) ^ flip) for value in values)
                    kind = "unknown" if is_unknown and not differs else "differs"
                    print(f"load {load} chain {chain:2d} position {position:3d} {kind:7s} "
                          f"phases {shown}  {instance}")
        if bad:
            failed += 1
        else:
            passed += 1
    if reported > arguments.report_limit:
        print(f"... {reported - arguments.report_limit} more flops not listed")
    print(f"capture_compare: {len(loads)} loads, {len(phases_seen)} phases, {differing} unloaded bits differ "
          f"between phases, {unknown} unknown, in {len(flops_named)} flops; {len(patterns)} mask patterns")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


# =============================================================================
# Register state of RTL instances from a VCD
# =============================================================================

def read_vcd(path, instance_pattern):
    """Last value of every reg under each instance, keyed by the path below it."""
    instance_regex = re.compile(instance_pattern)
    scopes = []
    codes = defaultdict(list)
    values = {}
    with open(path) as handle:
        in_header = True
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    kind, width, code, name = words[1], int(words[2]), words[3], words[4]
                    if len(words) > 6 and words[5].startswith("["):
                        name += words[5]
                    if kind in ("reg", "logic", "bit", "integer"):
                        codes[code].append((".".join(scopes), name, width))
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            if words[0][0] in "#$":
                continue
            if words[0][0] in "bBrR":
                values[words[1]] = words[0][1:]
            else:
                values[words[0][1:]] = words[0][0]

    state = defaultdict(dict)
    for code, places in codes.items():
        if code not in values:
            continue
        for scope, name, width in places:
            for index, part in enumerate(scope.split(".")):
                match = instance_regex.fullmatch(part)
                if match:
                    below = ".".join(scope.split(".")[index + 1:] + [name])
                    value = values[code]
                    pad = "0" if value[0] == "1" else value[0]
                    state[int(match.group(1))][below] = value.rjust(width, pad) if len(value) < width else value
                    break
    return state


def command_state(arguments):
    patterns = read_masks(arguments.mask)
    failed_total = 0
    passed_total = 0
    unknown_runs = defaultdict(int)
    for vcd in arguments.vcd:
        state = read_vcd(vcd, arguments.instance)
        instances = sorted(state)
        if len(instances) < arguments.phases:
            print(f"{vcd}: {len(instances)} instances, {arguments.phases} expected")
            failed_total += 1
            continue
        reference = state[instances[0]]
        if not reference:
            fail(f"{vcd}: no registers found")

        # Notifiers of the cell models' timing checks are not design state
        names = [name for name in sorted(reference) if not name.endswith(".notifier")]
        differing = []
        unknown = []
        for name in names:
            values = [state[instance].get(name) for instance in instances]
            if masked(name, patterns):
                continue
            if any(value is None for value in values) or len(set(values)) > 1:
                differing.append((name, values))
            elif any(character not in "01" for character in values[0]):
                unknown.append(name)
        bits = sum(len(reference[name]) for name in names)
        print(f"{os.path.basename(vcd)}: {len(names)} registers ({bits} bits) in each of {len(instances)} phases, "
              f"{len(differing)} differ, {len(unknown)} unknown at every phase")
        for name, values in differing[:arguments.report_limit]:
            print(f"  differs  {name}")
            for instance, value in zip(instances, values):
                print(f"           phase {instance}: {value}")

        for name in unknown:
            unknown_runs[name] += 1
        if differing:
            failed_total += 1
        else:
            passed_total += 1

    # Registers that the traffic never wrote since power-up are unknown in
    # every copy alike. They are listed, and a difference hidden behind them
    # is left to the netlist run, which loads every flop.
    for name, runs in sorted(unknown_runs.items()):
        print(f"unknown at every phase in {runs} of {len(arguments.vcd)} runs: {name}")
    print(f"{passed_total} passed, {failed_total} failed")
    sys.exit(0 if failed_total == 0 else 1)


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(prog="capture_compare.py")
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains", help="scan chain order of a netlist")
    chains.add_argument("netlist")
    chains.add_argument("chain_file")
    chains.add_argument("output")
    chains.set_defaults(run=command_chains)

    unload = commands.add_parser("unload", help="netlist unloads of every phase")
    unload.add_argument("unload")
    unload.add_argument("chain_map")
    unload.add_argument("--phases", type=int, default=8)
    unload.add_argument("--loads", type=int, default=0)
    unload.add_argument("--mask")
    unload.add_argument("--report-limit", type=int, default=200)
    unload.set_defaults(run=command_unload)

    state = commands.add_parser("state", help="RTL registers of every phase from a VCD")
    state.add_argument("vcd", nargs="+")
    state.add_argument("--instance", default=r"g_phase\[(\d+)\]")
    state.add_argument("--phases", type=int, default=8)
    state.add_argument("--mask")
    state.add_argument("--report-limit", type=int, default=100)
    state.set_defaults(run=command_state)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
