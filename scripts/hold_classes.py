#!/usr/bin/env python3
# =============================================================================
# hold_classes.py    Estimated against extracted hold slack, by class
# =============================================================================

import argparse
import csv
import math
import sys

COLUMNS = ["endpoint", "class", "slack_ps"]


def fail(message):
    print(f"hold_classes: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_endpoints(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or any(column not in rows[0] for column in COLUMNS):
        fail(f"{path} holds no endpoint table")
    endpoints = {}
    for number, row in enumerate(rows, start=2):
        try:
            endpoints[row["endpoint"]] = (row["class"], float(row["slack_ps"]))
        except (TypeError, ValueError):
            fail(f"{path}:{number}: cannot read {row}")
    return endpoints


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimated", help="endpoint table on placement estimates")
    parser.add_argument("extracted", help="endpoint table on extracted parasitics")
    parser.add_argument("--title", default="")
    parser.add_argument("--below", type=float, default=None,
                        help="only endpoints whose estimated slack is below this, in ps")
    arguments = parser.parse_args()

    estimated = read_endpoints(arguments.estimated)
    extracted = read_endpoints(arguments.extracted)
    matched = sorted(set(estimated) & set(extracted))
    if not matched:
        fail("no endpoint is in both tables")
    if arguments.below is not None:
        matched = [name for name in matched if estimated[name][1] < arguments.below]
        if not matched:
            fail(f"no matched endpoint has less than {arguments.below} ps of estimated slack")

    # Classes follow the extracted table, where the layout is final
    classes = {}
    for name in matched:
        classes.setdefault(extracted[name][0], []).append(name)

    if arguments.title:
        print(arguments.title)
    print(f"{'class':<12} {'count':>6} {'worst est':>9} {'worst ext':>9} "
          f"{'mean diff':>9} {'p99 diff':>9} {'max diff':>9}  endpoint of max diff")
    for name in sorted(classes, key=lambda key: -len(classes[key])):
        pins = classes[name]
        differences = [(estimated[pin][1] - extracted[pin][1], pin) for pin in pins]
        values = [difference for difference, _ in differences]
        largest = max(differences)
        print(f"{name:<12} {len(pins):>6} "
              f"{min(estimated[pin][1] for pin in pins):>9.1f} "
              f"{min(extracted[pin][1] for pin in pins):>9.1f} "
              f"{sum(values) / len(values):>9.1f} {percentile(values, 0.99):>9.1f} "
              f"{largest[0]:>9.1f}  {largest[1]}")

    only_estimated = len(set(estimated) - set(extracted))
    only_extracted = len(set(extracted) - set(estimated))
    limit = "" if arguments.below is None else f" below {arguments.below:g} ps estimated"
    print(f"{len(matched)} matched{limit}, {only_estimated} only estimated, {only_extracted} only extracted "
          "(difference is estimated minus extracted slack, in ps)")


if __name__ == "__main__":
    main()
