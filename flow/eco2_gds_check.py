# ----------------------------------------------------------------------------
# eco2_gds_check.py
# Via counts of the ECO's GDS against the release GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco2_def  # noqa: E402


def fail(message):
    print(f"eco2_gds_check: {message}", file=sys.stderr)
    sys.exit(1)


def layer_map(technology):
    with open(technology) as handle:
        found = re.findall(r"'([MV]\d) : (\d+)/(\d+)'", handle.read())
    if not found:
        fail(f"{technology} maps no metal or via layer")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in found}


# ============================================================================
# Cuts of each via
# ============================================================================

# A via of the technology LEF or of the DEF's VIAS section, as the number of
# cut shapes that it draws on its cut layer
def lef_cuts(path):
    cuts = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                cuts[name] = 0
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and words[:1] == ["RECT"] and re.fullmatch(r"V\d", layer or ""):
                cuts[name] += 1
    return cuts


def def_cuts(design):
    cuts = {}
    for name, text in design.entries("VIAS"):
        rows = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if rows:
            cuts[name] = int(rows[1]) * int(rows[2])
        else:
            cuts[name] = len(re.findall(r"\+ RECT V\d ", text))
    return cuts


def cut_counts(design, names, cuts):
    counts = {}
    entries = dict(design.entries("NETS"))
    for name in names:
        if name not in entries:
            continue
        for via, count in eco2_def.net_routing(entries[name])[1].items():
            if via not in cuts:
                fail(f"via {via} of net {name} has no definition")
            cut = eco2_def.via_cut(via)
            counts[cut] = counts.get(cut, 0) + count * cuts[via]
    return counts


# ============================================================================
# Shapes of the GDS
# ============================================================================

def gds_counts(path, layers):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    counts = {}
    for name, (layer, datatype) in layers.items():
        index = layout.find_layer(layer, datatype)
        counts[name] = 0 if index is None else db.Region(tops[0].begin_shapes_rec(index)).count()
    return counts


def main():
    parser = argparse.ArgumentParser(description="Via counts of the ECO's GDS against the release GDS")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="patched_def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base = eco2_def.Design(arguments.base_def)
    patched = eco2_def.Design(arguments.patched_def)
    nets_before = dict(base.entries("NETS"))
    nets_after = dict(patched.entries("NETS"))
    changed = [name for name, text in nets_after.items() if nets_before.get(name) != text]

    cuts = lef_cuts(arguments.tech_lef)
    cuts.update(def_cuts(patched))
    removed = cut_counts(base, changed, cuts)
    added = cut_counts(patched, changed, cuts)

    layers = layer_map(arguments.layers)
    vias = sorted((name for name in layers if name.startswith("V") and name != "V0"), key=lambda name: int(name[1:]))
    metals = sorted((name for name in layers if name.startswith("M")), key=lambda name: int(name[1:]))
    before = gds_counts(arguments.base_gds, {name: layers[name] for name in vias + metals})
    after = gds_counts(arguments.gds, {name: layers[name] for name in vias + metals})

    problems = []
    with open(arguments.report, "w") as report:
        report.write(f"Shapes of {arguments.gds} against {arguments.base_gds}\n\n")
        report.write(f"{'Layer':<6} {'Release':>10} {'ECO':>10} {'Change':>8} {'From DEF':>9}  Verdict\n")
        for name in vias + metals:
            change = after[name] - before[name]
            if name in vias:
                expected = added.get(name, 0) - removed.get(name, 0)
                verdict = "pass" if change == expected else "FAIL"
                if change != expected:
                    problems.append(f"{name} has {after[name]} cuts, {before[name] + expected} expected")
                report.write(f"{name:<6} {before[name]:>10} {after[name]:>10} {change:>8} {expected:>9}  {verdict}\n")
            else:
                report.write(f"{name:<6} {before[name]:>10} {after[name]:>10} {change:>8} {'':>9}\n")
        report.write("\n" + ("PASS" if not problems else "FAIL") + "\n")
        for problem in problems:
            report.write(f"    {problem}\n")
    for problem in problems:
        print(f"eco2_gds_check: {problem}", file=sys.stderr)
    if problems:
        fail(f"{arguments.gds} does not hold the vias of {arguments.patched_def}")
    print(f"eco2_gds_check: every via layer of {arguments.gds} holds the release's cuts and the "
          f"change of the {len(changed)} routed nets")


if __name__ == "__main__":
    main()
