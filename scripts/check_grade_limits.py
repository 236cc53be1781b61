#!/usr/bin/env python3
"""Hold the 1.25 GHz grade's limits to the locked limits of amber_ofu: only the two functional periods may differ."""

import argparse
import sys
import tomllib

# The keys that the grade changes, as (clock, mode) of a [[timing.clock]] entry
CHANGED = {("clk_core", ("func",)), ("clk_ctrl", ("func",))}


def flatten(node, path, out):
    if isinstance(node, dict):
        for key, value in node.items():
            flatten(value, path + (key,), out)
    elif isinstance(node, list) and node and all(isinstance(item, dict) for item in node):
        for index, item in enumerate(node):
            flatten(item, path + (str(index),), out)
    else:
        out[path] = node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("locked")
    parser.add_argument("grade")
    parser.add_argument("--period-ps", type=float, required=True, help="the grade's core clock period")
    args = parser.parse_args()

    tables = []
    for path in (args.locked, args.grade):
        with open(path, "rb") as limits_file:
            tables.append(tomllib.load(limits_file))
    locked, grade = tables

    # The entries that may differ
    expected = {"clk_core": args.period_ps / 1000, "clk_ctrl": 2 * args.period_ps / 1000}
    allowed = set()
    failures = []
    for index, clock in enumerate(grade.get("timing", {}).get("clock", [])):
        key = (clock.get("name"), tuple(clock.get("modes", [])))
        if key in CHANGED:
            allowed.add(("timing", "clock", str(index), "period_ns"))
            if abs(clock.get("period_ns", 0) - expected[key[0]]) > 1e-6:
                failures.append(f"{key[0]} in func has period_ns {clock.get('period_ns')}, expected {expected[key[0]]:g}")
    if len(allowed) != len(CHANGED):
        failures.append("the grade's limits lack a functional period entry for clk_core or clk_ctrl")

    # Everything else equal
    flat_locked, flat_grade = {}, {}
    flatten(locked, (), flat_locked)
    flatten(grade, (), flat_grade)
    for path in sorted(set(flat_locked) | set(flat_grade)):
        if path in allowed:
            continue
        name = ".".join(path)
        if path not in flat_grade:
            failures.append(f"{name} is missing from the grade's limits")
        elif path not in flat_locked:
            failures.append(f"{name} is not in the locked limits")
        elif flat_locked[path] != flat_grade[path]:
            failures.append(f"{name} is {flat_grade[path]!r}, the locked limits give {flat_locked[path]!r}")

    for failure in failures:
        print(f"FAIL {failure}")
    compared = len(set(flat_locked) | set(flat_grade))
    if failures:
        print(f"grade limits: {len(failures)} failures")
        return 1
    print(f"PASS {compared} entries compared, only the periods of clk_core and clk_ctrl in func differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
