#!/usr/bin/env python3
"""Scan check case: chain 3 with one flop bypassed, written from a good netlist.

The flop halfway along chain 3 takes its scan input from the net that feeds the scan input of the
flop ahead of it, so the chain is one flop short and its parity flips. The scan shift simulation must
fail chain 3 and pass the other seven.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
from scan_chains import Netlist  # noqa: E402

CHAIN = 3


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chain3_short.py GOOD_NETLIST BROKEN_NETLIST")
    good, broken = sys.argv[1:]
    netlist = Netlist(good)
    flops, _, problem = netlist.trace(CHAIN)
    if problem or len(flops) < 3:
        sys.exit(f"{good}: chain {CHAIN} does not trace ({problem or 'too short'})")

    # flops run from scan_out back to scan_in
    middle = len(flops) // 2
    target, bypassed = flops[middle], flops[middle + 1]
    new_input = netlist.instances[bypassed][1]["SI"]

    text = Path(good).read_text()
    head = re.compile(r"(^\s*SDFH\w+\s+" + re.escape(verilog_name(target)) + r"\s*\()", re.M)
    found = head.search(text)
    if not found:
        sys.exit(f"{good}: instance {target} not found")
    end = text.index(";", found.end())
    statement = text[found.start():end]
    edited, count = re.subn(r"\.SI\((.*?)\)(\s*[,)])", lambda m: f".SI({verilog_name(new_input)}){m.group(2)}",
                            statement, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{good}: no SI pin on {target}")
    Path(broken).write_text(text[:found.start()] + edited + text[end:])
    print(f"chain {CHAIN}: {target} now shifts from {new_input}, bypassing {bypassed}")


if __name__ == "__main__":
    main()
