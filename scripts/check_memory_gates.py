#!/usr/bin/env python3
"""Memory clock gates against the leaf buffers that they replaced, from the memory clock tables of block_figures.tcl."""

import argparse
import csv
import sys

HEADER = ["memory", "driver", "cell", "delay_ps", "slew_ps", "enable_setup_ps", "enable_hold_ps"]
MEMORIES = 8
MAX_SLEW_PS = 227.0


def read_table(path):
    with open(path, newline="") as table:
        lines = [line for line in table if not line.startswith("#")]
    rows = list(csv.reader(lines, delimiter="\t"))
    if not rows or rows[0] != HEADER:
        raise ValueError(f"{path}: unexpected header {rows[0] if rows else 'none'}")
    found = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise ValueError(f"{path}: unreadable row {number}: {row}")
        entry = dict(zip(HEADER, row))
        for key in ("delay_ps", "slew_ps"):
            entry[key] = float(entry[key])
        found[entry["memory"]] = entry
    if len(found) != MEMORIES:
        raise ValueError(f"{path}: {len(found)} memories, not {MEMORIES}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow", help="memory clock table at the slow corner")
    parser.add_argument("fast", help="memory clock table at the fast corner")
    parser.add_argument("--reference", required=True, help="table of the replaced leaf buffers at the slow corner")
    parser.add_argument("--margin-ps", type=float, default=14.0)
    args = parser.parse_args()

    try:
        slow = read_table(args.slow)
        fast = read_table(args.fast)
        reference = read_table(args.reference)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    print(f"{'memory':22} {'gate cell':22} {'delay':>6} {'was':>6} {'slew':>6} "
          f"{'setup SS':>8} {'hold SS':>8} {'setup FF':>8} {'hold FF':>8}  (ps, enable clock-gating checks)")
    for memory in sorted(reference):
        gate = slow.get(memory)
        if gate is None or memory not in fast:
            print(f"FAIL {memory}: not in both tables")
            failures += 1
            continue
        old = reference[memory]
        setup, hold = gate["enable_setup_ps"], fast[memory]["enable_hold_ps"]
        print(f"{memory:22} {gate['cell']:22} {gate['delay_ps']:6.1f} {old['delay_ps']:6.1f} {gate['slew_ps']:6.1f} "
              f"{setup:>8} {gate['enable_hold_ps']:>8} {fast[memory]['enable_setup_ps']:>8} {hold:>8}")
        if not gate["cell"].startswith("ICG") or not fast[memory]["cell"].startswith("ICG"):
            print(f"FAIL {memory}: clock pin driven by {gate['cell']}, not by a clock gate")
            failures += 1
            continue
        if gate["delay_ps"] > old["delay_ps"] + args.margin_ps:
            print(f"FAIL {memory}: gate delay {gate['delay_ps']:.1f} ps over the replaced leaf buffer's "
                  f"{old['delay_ps']:.1f} ps plus {args.margin_ps:.0f} ps")
            failures += 1
        if gate["slew_ps"] > MAX_SLEW_PS:
            print(f"FAIL {memory}: clock slew {gate['slew_ps']:.1f} ps over {MAX_SLEW_PS:.0f} ps")
            failures += 1
        try:
            checks = {"setup at slow": float(setup), "hold at slow": float(gate["enable_hold_ps"]),
                      "setup at fast": float(fast[memory]["enable_setup_ps"]), "hold at fast": float(hold)}
        except ValueError:
            print(f"FAIL {memory}: no clock-gating check on the enable")
            failures += 1
            continue
        for name, slack in checks.items():
            if slack < 0:
                print(f"FAIL {memory}: clock-gating {name} {slack:.1f} ps")
                failures += 1
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
