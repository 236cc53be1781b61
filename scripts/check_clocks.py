#!/usr/bin/env python3
"""Insertion delay and skew of the clock trees, from the arrival tables of block_figures.tcl."""

import argparse
import csv
import sys

CLOCKS = ("clk_core", "clk_ctrl")
MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0


def read_table(path):
    arrivals = {clock: [] for clock in CLOCKS}
    with open(path, newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames != ["clock", "pin", "kind", "latency_ps"]:
            raise ValueError(f"{path}: unexpected header {rows.fieldnames}")
        for line, row in enumerate(rows, start=2):
            if row["clock"] not in arrivals or row["kind"] not in ("flop", "memory"):
                raise ValueError(f"{path}:{line}: unreadable row {row}")
            arrivals[row["clock"]].append((float(row["latency_ps"]), row["pin"], row["kind"]))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", metavar="CORNER=TABLE",
                        help="clock arrival table of one corner, such as slow=build/flow/figures/clock_slow.tsv")
    args = parser.parse_args()

    failures = 0
    print(f"{'clock':10} {'corner':8} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7}  latest sink")
    for entry in args.tables:
        corner, _, path = entry.partition("=")
        try:
            arrivals = read_table(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {corner}: {error}")
            failures += 1
            continue
        for clock in CLOCKS:
            sinks = sorted(arrivals[clock])
            if not sinks:
                print(f"FAIL {clock} at {corner}: no sinks in {path}")
                failures += 1
                continue
            earliest, latest = sinks[0][0], sinks[-1][0]
            skew = latest - earliest
            print(f"{clock:10} {corner:8} {len(sinks):6d} {earliest:9.1f} {latest:9.1f} {skew:7.1f}  "
                  f"{sinks[-1][1]} ({sinks[-1][2]})")
            if latest > MAX_INSERTION_PS:
                print(f"FAIL {clock} at {corner}: insertion delay {latest:.1f} ps over {MAX_INSERTION_PS:.0f} ps")
                failures += 1
            if skew > MAX_SKEW_PS:
                print(f"FAIL {clock} at {corner}: skew {skew:.1f} ps over {MAX_SKEW_PS:.0f} ps "
                      f"({sinks[0][1]} to {sinks[-1][1]})")
                failures += 1

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
