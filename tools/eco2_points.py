#!/usr/bin/env python3
# =============================================================================
# eco2_points.py    Points of the release 2.1 ECO from eqcheck's reports
# =============================================================================
"""unmatched REPORT           prints the golden's registers without partner.
points PLAIN CUT OUTPUT     writes the points file of the patch from the
                            report of the plain check and of the check with
                            those registers cut to inputs.
proof REPORT                fails unless the report is a pass with no point
                            left undecided.
fault REPORT                fails unless the report names a point that
                            differs, for a netlist damaged on purpose.
unproved REPORT             fails if the report is a pass, for a netlist
                            damaged on purpose."""

import json
import re
import sys

# eqcheck's cause for a register of the layout that nothing reads
DEAD = "dead"


def fail(message):
    sys.exit(f"eco2_points: {message}")


def read(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")
    if "diagnosis" not in report and report.get("exit_code") != 0:
        fail(f"{path}: eqcheck gave no diagnosis (exit {report.get('exit_code')}, {report.get('why')})")
    return report


def unmatched(report):
    return [item for item in report.get("diagnosis", {}).get("unmatched", [])]


def command_unmatched(path):
    report = read(path)
    names = [item["register"] for item in unmatched(report) if item["design"] == "golden"]
    if not names:
        fail(f"{path}: no register of the new netlist lacks a partner")
    print(" ".join(names))


def command_points(plain_path, cut_path, output):
    plain = read(plain_path)
    cut = read(cut_path)
    lines = []
    write = lines.append
    write("# Points where the release 2.0 layout and the new netlist differ, from two")
    write("# equivalence checks with registers paired by name, scan_en and scan_mode at 0:")
    write("# the plain check, and the check with the new netlist's registers that have")
    write("# no partner cut to inputs on both sides, so that the points that read them")
    write("# are compared in full.")
    bad = 0
    for title, report in (("plain", plain), ("cut", cut)):
        diagnosis = report.get("diagnosis", {})
        write(f"# {title}: {report.get('verdict')} (exit {report.get('exit_code')}) in "
              f"{report.get('resources', {}).get('wall_s', 0):.1f} s: {report.get('why')}")
        for note in diagnosis.get("notes", []):
            write(f"#   {title}: {note}")
        if report.get("exit_code") not in (0, 1, 2):
            fail(f"{title} check did not run (exit {report.get('exit_code')}: {report.get('why')})")

    for item in unmatched(plain):
        if item["design"] == "golden":
            write(f"unmatched {item['register']}")
        elif item["cause"] == DEAD:
            write(f"# spare     {item['register']} (no partner, nothing reads it)")
        else:
            write(f"unmatched {item['register']}")
            bad += 1
    for item in unmatched(cut):
        if item["design"] == "candidate" and item["cause"] == DEAD:
            continue
        write(f"undecided {item['register']}")
        bad += 1
    # The sweep names every point that it left in its reason; the diagnosis
    # gives the values of the first of them only.
    diagnosis = cut.get("diagnosis", {})
    left = [reason for reason in cut.get("reasons", []) if reason.get("code") == "points-left"]
    if cut.get("exit_code") == 0:
        left = [{"objects": [], "objects_count": 0, "detail": "0 are not decided"}]
    if len(left) != 1:
        fail(f"{cut_path}: no list of the points left ({[reason.get('code') for reason in cut.get('reasons', [])]})")
    objects = left[0].get("objects", [])
    if left[0].get("objects_count") != len(objects):
        write(f"undecided cut-check ({left[0].get('objects_count')} points, {len(objects)} named)")
        bad += 1
    match = re.search(r"(\d+) (?:are|is) not decided", left[0].get("detail", ""))
    if not match or int(match.group(1)):
        write(f"undecided cut-check ({left[0].get('detail')})")
        bad += 1
    named = set()
    for item in objects:
        kind, _, point = item.partition(" ")
        if kind == "differs":
            write(f"differs {point}")
            named.add(point)
        else:
            write(f"undecided {point} ({kind})")
            bad += 1
    for item in diagnosis.get("failing", []):
        if item["golden"] not in named:
            write(f"undecided {item['golden']} (in the diagnosis, not in the list of points left)")
            bad += 1
    for item in diagnosis.get("open", []):
        write(f"undecided {item if isinstance(item, str) else json.dumps(item)}")
        bad += 1
    if diagnosis.get("undecided", 0) or diagnosis.get("notes"):
        write(f"undecided cut-check ({diagnosis.get('undecided', 0)} undecided, {len(diagnosis.get('notes', []))} notes)")
        bad += 1
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("#   ")))
    if bad:
        fail(f"{bad} points in {output} are undecided or not explained")


def command_proof(path):
    report = read(path)
    print(f"eco2_points: {report.get('verdict')} (exit {report.get('exit_code')}), {report.get('claim', '')}")
    if report.get("exit_code") != 0 or report.get("verdict") != "EQUIVALENT":
        fail(f"{path}: not proved ({report.get('why')})")


def command_fault(path):
    report = read(path)
    named = [item for reason in report.get("reasons", []) for item in reason.get("objects", [])
             if item.startswith("differs ")]
    differences = report.get("comparison", {}).get("differences", [])
    print(f"eco2_points: {report.get('verdict')} (exit {report.get('exit_code')}), {report.get('why')}")
    for item in named:
        print(f"eco2_points:   {item}")
    if report.get("exit_code") == 0 or not (named or differences):
        fail(f"{path}: no point of the damaged netlist was found to differ")


def command_unproved(path):
    report = read(path)
    print(f"eco2_points: {report.get('verdict')} (exit {report.get('exit_code')}), {report.get('why')}")
    if report.get("exit_code") == 0:
        fail(f"{path}: the damaged netlist passed")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "unmatched":
        command_unmatched(sys.argv[2])
    elif len(sys.argv) == 5 and sys.argv[1] == "points":
        command_points(*sys.argv[2:])
    elif len(sys.argv) == 3 and sys.argv[1] == "proof":
        command_proof(sys.argv[2])
    elif len(sys.argv) == 3 and sys.argv[1] == "fault":
        command_fault(sys.argv[2])
    elif len(sys.argv) == 3 and sys.argv[1] == "unproved":
        command_unproved(sys.argv[2])
    else:
        fail(__doc__)


if __name__ == "__main__":
    main()
