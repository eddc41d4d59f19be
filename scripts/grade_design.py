#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_design.py
# Design description of one speed grade
# ----------------------------------------------------------------------------
#
# Writes design.json with the fast clocks of the grade, and each bench run
# given the grade's clk_noc period, for sign-off at that grade. The bench
# takes clk_trc from the first clock, which sign-off appends to every run.

import json
import sys

GRADES = {
    "1000": {"clk_trc": 1.0, "clk_noc": 1.25},
    "1100": {"clk_trc": 0.909, "clk_noc": 1.136},
}


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in GRADES:
        sys.exit("usage: grade_design.py design.json {%s} OUTPUT" % ",".join(GRADES))
    source, grade, output = sys.argv[1:]
    periods = GRADES[grade]
    with open(source) as handle:
        design = json.load(handle)

    ports = {clock["port"] for clock in design["clocks"]}
    if not set(periods) <= ports:
        sys.exit("grade_design.py: %s has no clock %s" % (source, ", ".join(sorted(set(periods) - ports))))
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]

    runs = []
    for plusargs in design["bench"]["plusargs"]:
        if "+noc_period_ns=" not in plusargs:
            plusargs = "%s +noc_period_ns=%s" % (plusargs, periods["clk_noc"])
        runs.append(plusargs)
    design["bench"]["plusargs"] = runs

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
