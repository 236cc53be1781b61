#!/usr/bin/env python3
"""Utilization of a placed or routed block from its DEF, and the outline that it must keep.

The core is a 3:2 rectangle sized at the floorplan so that the synthesized netlist, memories included,
fills 52 % of it. The routed block must keep that core, and its own utilization is reported.
"""

import argparse
import re
import sys
from collections import Counter

ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
START_UTILIZATION_PCT = 52.0
START_TOLERANCE_PCT = 1.0
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = words[1]
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_def(path):
    units = None
    rows = []
    components = Counter()
    in_components = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orientation DO count BY 1 STEP step 0 ;
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-":
                components[words[2]] += 1
    if units is None or not rows or not components:
        raise ValueError(f"{path}: no units, rows or components")
    return units, rows, components


def core_box(units, rows):
    heights = sorted({y for _, y, _ in rows})
    if len(heights) < 2:
        raise ValueError("fewer than two rows")
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(x for x, _, _ in rows) / units, heights[0] / units,
            max(end for _, _, end in rows) / units, (heights[-1] + pitch) / units)


def netlist_area(path, masters):
    area = 0.0
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if len(words) >= 2 and words[0] in masters and masters[words[0]]["size"]:
                width, height = masters[words[0]]["size"]
                area += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed block")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEF files")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        units, rows, components = read_def(args.def_file)
        x0, y0, x1, y1 = core_box(units, rows)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    unknown = sorted(name for name in components if name not in masters or not masters[name]["size"])
    areas = Counter()
    for name, count in components.items():
        if name in unknown:
            continue
        width, height = masters[name]["size"]
        if masters[name]["class"] == "BLOCK":
            kind = "memories"
        elif TAP.match(name):
            kind = "taps"
        elif PHYSICAL.match(name):
            kind = "filler"
        else:
            kind = "cells"
        areas[kind] += count * width * height

    width, height = x1 - x0, y1 - y0
    core = width * height
    used = areas["cells"] + areas["taps"] + areas["memories"]
    print(f"core {width:.2f} x {height:.2f} um, {core:.0f} um2")
    for kind in ("cells", "taps", "memories", "filler"):
        print(f"{kind:9} {areas[kind]:10.1f} um2 {100.0 * areas[kind] / core:6.1f}%")
    print(f"utilization (cells, taps and memories over the core) {100.0 * used / core:.1f}%")

    failures = 0
    if unknown:
        print(f"FAIL masters without a LEF size: {', '.join(unknown[:10])}")
        failures += 1
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        print(f"FAIL core aspect {width / height:.3f}, expected {ASPECT}")
        failures += 1
    if args.netlist:
        try:
            start = 100.0 * netlist_area(args.netlist, masters) / core
        except OSError as error:
            print(f"FAIL {error}")
            return 1
        print(f"synthesized netlist over this core {start:.1f}%")
        if abs(start - START_UTILIZATION_PCT) > START_TOLERANCE_PCT:
            print(f"FAIL the core is not the one sized at {START_UTILIZATION_PCT:.0f}% of the synthesized netlist")
            failures += 1
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
