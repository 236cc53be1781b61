#!/usr/bin/env python3
"""Wiring check case: one signal wire moved by a track and one clock wire lengthened, written from a good DEF.

The first signal net with a vertical M3 wire has that wire moved one M3 track (36) to the east, and the
first clock net with a horizontal M4 wire has its east end pushed out one M4 track (48). The optional
list of declared nets names a third net that is left alone. Comparing the copy against the good DEF
must fail and name exactly the two edited nets, with the third one noted as declared but unchanged.

    python3 tests/cases/wiring_moved_net.py GOOD.def BAD.def DECLARED.txt
    python3 scripts/compare_wiring.py --start GOOD.def --final BAD.def --allowed DECLARED.txt
"""

import re
import sys
from pathlib import Path

M3_PITCH = 36
M4_PITCH = 48
NET = re.compile(r"^ *- (\S+) .*? ;$", re.M | re.S)
VERTICAL_M3 = re.compile(r"NEW M3 \( (\d+) (\d+) \) \( \* (\d+) \)")
HORIZONTAL_M4 = re.compile(r"NEW M4 \( (\d+) (\d+) \) \( (\d+) \* \)")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: wiring_moved_net.py GOOD_DEF BAD_DEF [DECLARED_NETS]")
    good, bad = sys.argv[1:3]
    text = Path(good).read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)

    edits = {}
    declared = None
    for net in NET.finditer(text, start, end):
        statement = net.group(0)
        if "signal" not in edits and "+ USE SIGNAL" in statement and VERTICAL_M3.search(statement):
            edits["signal"] = (net, VERTICAL_M3.sub(
                lambda m: f"NEW M3 ( {int(m[1]) + M3_PITCH} {m[2]} ) ( * {m[3]} )", statement, count=1))
        elif "clock" not in edits and "+ USE CLOCK" in statement and HORIZONTAL_M4.search(statement):
            edits["clock"] = (net, HORIZONTAL_M4.sub(
                lambda m: f"NEW M4 ( {m[1]} {m[2]} ) ( {int(m[3]) + M4_PITCH} * )", statement, count=1))
        elif declared is None and "signal" in edits and "+ ROUTED" in statement:
            declared = net.group(1)
        if len(edits) == 2 and declared:
            break
    if len(edits) != 2:
        sys.exit(f"{good}: no signal net with an M3 wire or no clock net with an M4 wire")

    # splice from the back so that earlier offsets stay good
    for net, statement in sorted(edits.values(), key=lambda edit: -edit[0].start()):
        text = text[:net.start()] + statement + text[net.end():]
    Path(bad).write_text(text)
    if len(sys.argv) == 4:
        Path(sys.argv[3]).write_text(f"# untouched, so only noted\n{declared}\n")
    for kind, (net, _) in edits.items():
        print(f"{kind} net {net.group(1)} edited")


if __name__ == "__main__":
    main()
