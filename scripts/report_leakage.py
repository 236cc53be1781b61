#!/usr/bin/env python3
"""Leakage of the block at the typical corner, from a power report of the timer, by cell group."""

import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
ROW = re.compile(r"^(\w+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+[-0-9.]+%$")


def read_report(path):
    leakage = {}
    with open(path) as report:
        for line in report:
            match = ROW.match(line.strip())
            if match and (match.group(1) in GROUPS or match.group(1) == "Total"):
                leakage[match.group(1)] = float(match.group(4)) * 1e6
    missing = [group for group in GROUPS + ("Total",) if group not in leakage]
    if missing:
        raise ValueError(f"{path}: no leakage row for {', '.join(missing)}")
    cells = sum(leakage[group] for group in ("Sequential", "Combinational", "Clock"))
    if abs(cells + leakage["Macro"] + leakage["Pad"] - leakage["Total"]) > 0.01 * leakage["Total"] + 0.01:
        raise ValueError(f"{path}: the groups do not add up to the total")
    return cells, leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_power of the final block at the typical corner")
    parser.add_argument("--before", help="the same report before leakage recovery")
    args = parser.parse_args()

    runs = [("before", args.before)] if args.before else []
    runs.append(("final", args.report))
    print(f"{'run':8} {'cells uW':>10} {'memories uW':>12} {'total uW':>10}")
    for name, path in runs:
        try:
            cells, leakage = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        print(f"{name:8} {cells:10.2f} {leakage['Macro']:12.2f} {leakage['Total']:10.2f}")
    print("The memory figure comes from the typical-only abstract of the memories and is an estimate.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
