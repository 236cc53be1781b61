#!/usr/bin/env python3
"""Rail check case: release 2.0's open rail end over u_vec_store0, written from a good DEF.

In the first rail above the memory's halo, every V2-V3-V4 stack over the memory and its halo is removed
(with its M3 fill), and each M5 strap that began on that rail is made to begin at its next stack up, one
rail of the same net higher. The rail is then fed from its far end only, as in release 2.0, and the rail
check must fail on its near end.

    rails_release_2_0.py GOOD.def BAD.def [--instance u_vec_store0.u_macro] [--halo 2.0]
"""

import argparse
import re
import sys
from collections import defaultdict

POINT_VIA = re.compile(r"^\s*NEW (M[234]) 0 \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\S+)\s*$")
FILL = re.compile(r"^\s*NEW M3 \d+ \+ SHAPE DRCFILL \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$")
WIRE = re.compile(r"^(\s*(?:NEW|\+ ROUTED) (M\d+) (\d+) \+ SHAPE \w+ )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(\s*)$")
COMPONENT = re.compile(r"^\s*- (\S+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def special_lines(path):
    """Yields (net, line) for every line, with net set inside SPECIALNETS only."""
    net = None
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                inside = False
                net = None
            elif inside and words[:1] == ["-"]:
                net = words[1]
            yield (net if inside else None), line


def survey(path, instance):
    origin = None
    units = None
    rails = []
    stacks = defaultdict(set)
    for net, line in special_lines(path):
        if net is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match and match.group(1) == instance:
                origin = (int(match.group(2)), int(match.group(3)))
            continue
        wire = WIRE.match(line)
        if wire and wire.group(2) == "M2" and int(wire.group(3)) > 0 and wire.group(5) == wire.group(7):
            rails.append((net, int(wire.group(5)), min(int(wire.group(4)), int(wire.group(6))),
                          max(int(wire.group(4)), int(wire.group(6)))))
        via = POINT_VIA.match(line)
        if via and via.group(1) == "M2":
            stacks[net].add((int(via.group(2)), int(via.group(3))))
    if units is None or origin is None:
        raise SystemExit(f"{path} has no UNITS or no component {instance}")
    return units, origin, rails, stacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--instance", default="u_vec_store0.u_macro")
    parser.add_argument("--halo", type=float, default=2.0, help="memory grid halo in um")
    arguments = parser.parse_args()

    units, (macro_x, macro_y), rails, stacks = survey(arguments.good, arguments.instance)

    # first rail above the halo: rails inside it are cut, so the lowest one crossing the macro's west edge
    crossing = [rail for rail in rails if rail[1] > macro_y and rail[2] < macro_x + 1 < rail[3]]
    if not crossing:
        raise SystemExit(f"no M2 rail crosses {arguments.instance} above it")
    net, rail_y, rail_x0, rail_x1 = min(crossing, key=lambda rail: rail[1])
    if rail_x1 - macro_x > macro_x - rail_x0:
        raise SystemExit(f"the rail at y {rail_y / units:.3f} ends west of {arguments.instance}; "
                         "only an open east end is made")
    cut_from = macro_x - round(arguments.halo * units)
    removed = sorted(x for x, y in stacks[net] if y == rail_y and x >= cut_from)
    if not removed:
        raise SystemExit(f"no stack on {net} M2 y {rail_y / units:.3f} east of x {cut_from / units:.3f}")

    # each trimmed strap begins at its next stack up
    shift = {}
    for x in removed:
        above = sorted(y for stack_x, y in stacks[net] if stack_x == x and y > rail_y)
        if above:
            shift[x] = above[0] - rail_y

    dropped = trimmed = 0
    with open(arguments.bad, "w") as bad:
        for line_net, line in special_lines(arguments.good):
            if line_net == net:
                via = POINT_VIA.match(line)
                if via and int(via.group(3)) == rail_y and int(via.group(2)) in removed:
                    dropped += 1
                    continue
                fill = FILL.match(line)
                if fill and int(fill.group(2)) == rail_y \
                        and (int(fill.group(1)) + int(fill.group(3))) // 2 in removed:
                    dropped += 1
                    continue
                wire = WIRE.match(line)
                if wire and wire.group(2) == "M5" and wire.group(4) == wire.group(6) \
                        and int(wire.group(4)) in shift:
                    low = min(int(wire.group(5)), int(wire.group(7)))
                    high = max(int(wire.group(5)), int(wire.group(7)))
                    if rail_y - 100 <= low <= rail_y:
                        low += shift[int(wire.group(4))]
                        line = f"{wire.group(1)}( {wire.group(4)} {low} ) ( {wire.group(4)} {high} ){wire.group(8)}"
                        trimmed += 1
            bad.write(line)

    print(f"{net} M2 y {rail_y / units:.3f} x {rail_x0 / units:.3f} to {rail_x1 / units:.3f} above "
          f"{arguments.instance}: removed the stacks at x {', '.join(f'{x / units:.3f}' for x in removed)} "
          f"({dropped} lines) and raised {trimmed} straps by one rail")
    # Straps that run on past the rail keep their place and only lose the stack
    if not trimmed:
        raise SystemExit("no strap began on the rail, so the case is not release 2.0's fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
