#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_clear_open.py
# Deliberate test bug: the Trigger pin seen flag never clears
# ----------------------------------------------------------------------------
"""Rewrites a DEF of the release 2.1 layout so that the hold and clear
input of the flag's next state goes back to the tie net that held it as a
spare. The flag then keeps its value through a clear and a reset, and the
equivalence check must fail on it. The pin is the connection of the patch
(patch.json, in the folder above the layout) whose role is the flag's hold
and clear."""

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from eco2_patch import KINDS, SPARE_NAME, move_pins  # noqa: E402

ROLE = "flag hold and clear"

path = sys.argv[1]
folder = os.path.dirname(os.path.abspath(path))
while not os.path.exists(os.path.join(folder, "patch.json")):
    if os.path.dirname(folder) == folder:
        sys.exit(f"eco2_clear_open: no patch.json in a folder above {path}")
    folder = os.path.dirname(folder)
patch = json.load(open(os.path.join(folder, "patch.json")))

pins = [connection for connection in patch["connections"] if connection["role"] == ROLE]
if len(pins) != 1:
    sys.exit(f"eco2_clear_open: {len(pins)} connections with the role '{ROLE}' in the patch")
instance, pin = pins[0]["instance"], pins[0]["pin"]
match = SPARE_NAME.match(instance)
if not match:
    sys.exit(f"eco2_clear_open: {instance} is not a spare")
level = KINDS[match.group(3)][1][pin]
tie = f"spare_{match.group(1)}_{match.group(2)}_{'high' if level else 'low'}"

text = open(path).read()
if not re.search(r"\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)), text):
    sys.exit(f"eco2_clear_open: {instance} {pin} is on no net of {path}")
open(path, "w").write(move_pins(text, [(instance, pin, tie)]))
print(f"eco2_clear_open: {instance} {pin} back on {tie} in {path}")
