#!/usr/bin/env python3
"""Every memory's clock plan from the tree stage kept its guard, from memory_clock_plan.tsv of flow/cts.tcl."""

import argparse
import math
import sys

HEADER = ["memory", "gate_cell", "launchers", "launch_median_ps", "clock_fast_ps", "offset_ps", "setup_ps", "guard"]
NUMBERS = ["launchers", "launch_median_ps", "clock_fast_ps", "offset_ps", "setup_ps"]
GUARDS = ("kept", "short")
MEMORIES = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="memory clock plan of the tree stage")
    args = parser.parse_args()

    try:
        with open(args.plan) as table:
            lines = table.read().splitlines()
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if not lines or lines[0].split("\t") != HEADER:
        print(f"FAIL {args.plan}:1: header is not {' '.join(HEADER)}")
        return 1

    failures = 0
    plans = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER) or "" in fields or fields[-1] not in GUARDS:
                raise ValueError
            row = dict(zip(HEADER, fields))
            if not all(math.isfinite(float(row[key])) for key in NUMBERS):
                raise ValueError
        except ValueError:
            print(f"FAIL {args.plan}:{number}: cannot read row {line!r}")
            failures += 1
            continue
        if row["memory"] in plans:
            print(f"FAIL {args.plan}:{number}: {row['memory']} planned twice")
            failures += 1
            continue
        plans[row["memory"]] = row

    print(f"{'memory':22} {'gate cell':22} {'offset':>7} {'setup':>7}  guard  (ps, offset at FF, setup at SS)")
    for memory, row in sorted(plans.items()):
        print(f"{memory:22} {row['gate_cell']:22} {row['offset_ps']:>7} {row['setup_ps']:>7}  {row['guard']}")
        if row["guard"] != "kept":
            print(f"FAIL {memory}: guard {row['guard']}, no trial kept the setup guard at SS within the early limit at FF")
            failures += 1
    if len(plans) != MEMORIES:
        print(f"FAIL {len(plans)} memories planned, {MEMORIES} expected")
        failures += 1

    if failures:
        print(f"MEMORY PLAN FAIL: {failures} failed")
        return 1
    print(f"MEMORY PLAN PASS: all {MEMORIES} memories kept their guard")
    return 0


if __name__ == "__main__":
    sys.exit(main())
