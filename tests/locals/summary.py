#!/usr/bin/env python3
# =============================================================================
# summary.py    Per-task table of a check folder
# =============================================================================
"""summary.py CHECK_DIR: one row a task, its locals set in timed loops, the
probe reads in each build and the sites never reached."""

import json
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
loops = json.loads((folder / "list.json").read_text())
logs = folder / "logs"

reached = {}
for log in list(logs.glob("set_*.log")) + list(logs.glob("top_*.log")):
    build = log.name.split("_")[1]
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("LOCALPROBE "):
            reached.setdefault(line.split()[1], set()).add(build)

latent = {}
for report in list(logs.glob("compare_*.txt")) + list(logs.glob("consistent_*.txt")):
    for line in report.read_text().splitlines():
        match = re.match(r"LATENT (\S+) .*?(?:locals ([\w, ]+) not read|: (\w+) reads)", line)
        if match:
            names = match.group(2) or match.group(3)
            latent.setdefault(match.group(1), set()).update(n.strip() for n in names.split(","))

tasks = {}
for loop in loops:
    site = f"{Path(loop['file']).name}:{loop['line']}"
    row = tasks.setdefault((Path(loop["file"]).name, loop["routine"]), dict(locals=[], sites=[], form=[], latent=set()))
    for entry in loop["locals"]:
        if entry["name"] not in row["locals"]:
            row["locals"].append(entry["name"])
        if entry["form"]:
            row["form"].append(entry["name"])
    row["sites"].append((site, sorted(reached.get(site, set()))))
    row["latent"] |= latent.get(site, set())

for (file, routine), row in tasks.items():
    unreached = [s for s, b in row["sites"] if not b]
    print(f"{file:18} {routine:24} {', '.join(row['locals'])}")
    print(f"{'':43} loops {len(row['sites'])}, not reached {len(unreached)} {' '.join(unreached)}"
          f"  form+read-after: {', '.join(row['form']) or '-'}  latent: {', '.join(sorted(row['latent'])) or '-'}")
