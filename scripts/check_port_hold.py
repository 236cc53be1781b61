#!/usr/bin/env python3
"""Hold slack at FF of each port group in each mode, from the tables of port_hold.tcl, against a floor."""

import argparse
import math
import sys

HEADER = ["group", "slack_ps", "startpoint", "endpoint"]
GROUPS = ["pix_*", "vec_*", "csr_*", "scan_in", "scan_out", "scan_en"]
MODES = ["func", "shift"]


def read_table(path):
    """Rows by group, and the problems found on the way"""
    rows, problems = {}, []
    with open(path) as table:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(table, 1)
                 if line.strip() and not line.startswith("#")]
    if not lines:
        return rows, [f"{path}: empty table"]
    number, line = lines[0]
    if line.split("\t") != HEADER:
        return rows, [f"{path}:{number}: header is not {' '.join(HEADER)}"]
    if len(lines) == 1:
        return rows, [f"{path}: empty table"]
    for number, line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER) or "" in fields or fields[0] not in GROUPS:
                raise ValueError
            slack = float(fields[1])
            if not math.isfinite(slack):
                raise ValueError
        except ValueError:
            problems.append(f"{path}:{number}: cannot read row {line!r}")
            continue
        if fields[0] in rows:
            problems.append(f"{path}:{number}: group {fields[0]} given twice")
            continue
        rows[fields[0]] = (slack, fields[2], fields[3])
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", metavar="MODE=TABLE",
                        help="table of one mode, such as func=build/signoff/amber_ofu_lp-ports/func.tsv")
    parser.add_argument("--min-ps", type=float, default=10.0, help="smallest hold slack allowed")
    args = parser.parse_args()

    failures = []
    tables = {}
    for argument in args.tables:
        mode, _, path = argument.partition("=")
        if mode not in MODES or not path:
            failures.append(f"argument {argument!r} is not MODE=TABLE with MODE one of {' '.join(MODES)}")
            continue
        try:
            tables[mode], problems = read_table(path)
        except OSError as error:
            tables[mode], problems = {}, [str(error)]
        failures += problems
    for line in failures:
        print(f"FAIL {line}")

    print(f"{'group':9} {'mode':6} {'slack':>8}  startpoint to endpoint")
    for group in GROUPS:
        for mode in MODES:
            if mode not in tables:
                failures.append(f"{group} {mode}: no table")
                print(f"FAIL {group} {mode}: no table")
                continue
            if group not in tables[mode]:
                failures.append(f"{group} {mode}: no row")
                print(f"FAIL {group} {mode}: no row")
                continue
            slack, start, end = tables[mode][group]
            print(f"{group:9} {mode:6} {slack:5.1f} ps  {start} to {end}")
            if slack < args.min_ps:
                failures.append(group)
                print(f"FAIL {group} {mode}: {slack:.1f} ps, under {args.min_ps:g} ps")

    if failures:
        print(f"PORT HOLD FAIL: {len(failures)} failed")
        return 1
    print(f"PORT HOLD PASS: every group at least {args.min_ps:g} ps in both modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
