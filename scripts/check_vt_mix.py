#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a netlist, by cell count."""

import argparse
import re
import sys
from collections import Counter

MAX_SLVT_PCT = 32.0
MIN_RVT_PCT = 30.0
VT_BY_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def count_cells(path):
    counts = Counter()
    others = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            vt = CELL.search(master)
            if vt and not PHYSICAL.match(master):
                counts[VT_BY_SUFFIX[vt.group(1)]] += 1
            elif not vt:
                others[master] += 1
    return counts, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level Verilog of the block")
    args = parser.parse_args()

    try:
        counts, others = count_cells(args.netlist)
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no ASAP7 standard cells in {args.netlist}")
        return 1

    print(f"{'Vt':6} {'cells':>7} {'share':>7}")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"{vt:6} {counts[vt]:7d} {100.0 * counts[vt] / total:6.1f}%")
    print(f"{'total':6} {total:7d}")
    print("left out: " + (", ".join(f"{master} x{count}" for master, count in sorted(others.items())) or "none"))

    failures = 0
    slvt = 100.0 * counts["SLVT"] / total
    rvt = 100.0 * counts["RVT"] / total
    if slvt > MAX_SLVT_PCT:
        print(f"FAIL SLVT is {slvt:.1f}% of the cells, over {MAX_SLVT_PCT:.0f}%")
        failures += 1
    if rvt < MIN_RVT_PCT:
        print(f"FAIL RVT is {rvt:.1f}% of the cells, under {MIN_RVT_PCT:.0f}%")
        failures += 1
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
