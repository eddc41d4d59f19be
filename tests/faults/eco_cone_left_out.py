#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cone_left_out.py
# Deliberate test bug: an ECO layout without one cone
# ----------------------------------------------------------------------------
"""Rewrites a DEF of the release 1.1 layout so that the D pin of the new
Decimated register takes the register's own output, as if the ECO had left
out the cone of its next state. The equivalence check must fail on it."""

import re
import sys

REGISTER = r"u_trace_in.decimated$_SDFF_PP0_"

path = sys.argv[1]
text = open(path).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end].split(" ;\n")

data_pin = f"( {REGISTER} D )"
output_pin = f"( {REGISTER} QN )"
moved = 0
for index, net in enumerate(nets):
    if data_pin in net:
        nets[index] = net.replace(" " + data_pin, "", 1)
        moved += 1
for index, net in enumerate(nets):
    if output_pin in net:
        nets[index] = net.replace(output_pin, f"{output_pin} {data_pin}", 1)
        moved += 1
if moved != 2:
    sys.exit(f"eco_cone_left_out: {REGISTER} D and QN not found once each in {path}")
open(path, "w").write(text[:start] + " ;\n".join(nets) + text[end:])
print(f"eco_cone_left_out: {REGISTER} D now on its QN net in {path}")
