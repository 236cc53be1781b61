#!/usr/bin/env python3
"""Supply feed points of the block: where its M7 straps cross the top's M8 straps.

The top runs horizontal M8 straps across the block, VDD and VSS alternating, each net at PITCH um. A feed
point is put on every M7 strap of a net where an M8 strap of the same net crosses it. The points are printed
as the [power] sources of the sign-off configuration.
"""

import argparse
import sys

NETS = ("VDD", "VSS")


def read_straps(path):
    units = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[:1] == ["-"]:
                net = words[1] if words[1] in NETS else None
            elif in_special and net and "M7" in words and "STRIPE" in words:
                # NEW M7 width + SHAPE STRIPE ( x y0 ) ( x y1 ), where a repeated value may read *
                at = words.index("(")
                x, y0 = int(words[at + 1]), int(words[at + 2])
                x1, y1 = words[at + 5], words[at + 6]
                if x1 != "*" and int(x1) != x:
                    raise ValueError(f"{path}: M7 strap of {net} is not vertical: {line.strip()}")
                y1 = y0 if y1 == "*" else int(y1)
                straps[net].append((x, min(y0, y1), max(y0, y1)))
    if units is None or not all(straps.values()):
        raise ValueError(f"{path}: no units or no M7 straps of {', '.join(NETS)}")
    return {net: [(x / units, y0 / units, y1 / units) for x, y0, y1 in sorted(found)]
            for net, found in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF", help="block with its power grid")
    parser.add_argument("--pitch", type=float, default=21.6, help="pitch of each net's M8 straps, um")
    parser.add_argument("--first", type=float, default=7.56, help="y of the first VDD M8 strap, um")
    args = parser.parse_args()

    try:
        straps = read_straps(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    print(f"# Feed points: M7 straps under the top's M8 straps, each net every {args.pitch} um from "
          f"y = {args.first} um (VSS half a pitch above VDD), written by scripts/feed_points.py")
    for index, net in enumerate(NETS):
        points = []
        first = args.first + index * args.pitch / 2
        for x, y0, y1 in straps[net]:
            y = first
            while y <= y1:
                if y >= y0:
                    points.append(f'["M7", {x:.3f}, {y:.3f}]')
                y += args.pitch
        if not points:
            print(f"FAIL no M8 strap of {net} crosses its M7 straps", file=sys.stderr)
            return 1
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
