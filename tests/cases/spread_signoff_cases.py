#!/usr/bin/env python3
"""Copies of sign-off's endpoint tables for the spread comparison: three it must reject and one it must accept.

    hold_missing.tsv     the fast table without its min lines (the hold section)
    row_unreadable.tsv   the slow table with a letter l for the last but one digit of the worst setup slack
    bus_index.tsv        the slow table with one memory pin's bus index moved past the end of its bus
    escaped.tsv          the slow table with every bracket and dollar escaped, as some writers give names
"""

import argparse
import re
import sys
from pathlib import Path


def slack_lines(lines, side):
    return [number for number, line in enumerate(lines) if line.startswith(f"slack\t{side}\t")]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--slow", required=True, help="sign-off's table at SS of one mode")
    parser.add_argument("--fast", required=True, help="sign-off's table at FF of the same mode")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    slow = Path(args.slow).read_text().splitlines(keepends=True)
    fast = Path(args.fast).read_text().splitlines(keepends=True)

    # Hold section taken out
    kept = [line for line in fast if not line.startswith(("slack\tmin\t", "worst\tmin\t"))]
    if len(kept) == len(fast):
        sys.exit(f"{args.fast}: no min lines to take out")
    (out / "hold_missing.tsv").write_text("".join(kept))

    # Worst setup slack unreadable
    setup = slack_lines(slow, "max")
    if not setup:
        sys.exit(f"{args.slow}: no max lines")
    worst = min(setup, key=lambda number: float(slow[number].split("\t")[4]))
    fields = slow[worst].split("\t")
    fields[4] = fields[4][:-2] + "l" + fields[4][-1:]
    bad = list(slow)
    bad[worst] = "\t".join(fields)
    (out / "row_unreadable.tsv").write_text("".join(bad))
    print(f"row_unreadable.tsv: line {worst + 1} has slack {fields[4]} at {fields[5]}")

    # Memory pin past the end of its bus
    memory = [number for number in setup if re.search(r"/wd_in\[\d+\]\t", slow[number])]
    if not memory:
        sys.exit(f"{args.slow}: no memory data pin")
    moved = list(slow)
    moved[memory[0]] = re.sub(r"/wd_in\[\d+\]\t", "/wd_in[128]\t", slow[memory[0]], count=1)
    (out / "bus_index.tsv").write_text("".join(moved))
    print(f"bus_index.tsv: {slow[memory[0]].split(chr(9))[5]} renamed to {moved[memory[0]].split(chr(9))[5]}")

    # Escaped names
    escaped = []
    for line in slow:
        if line.startswith("slack\t"):
            fields = line.split("\t")
            fields[5] = re.sub(r"([\[\]$])", r"\\\1", fields[5])
            line = "\t".join(fields)
        escaped.append(line)
    (out / "escaped.tsv").write_text("".join(escaped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
