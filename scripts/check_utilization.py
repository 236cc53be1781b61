#!/usr/bin/env python3
"""Utilization of a placed or routed block from its DEF, and the outline that it must keep.

The core is a 3:2 rectangle sized at the floorplan so that the synthesized netlist, memories included, fills the
level's rule of it (52 % full-size, 65 % compact). The routed block must keep that core. Its utilization is reported
two ways: of the core, and of the area left to standard cells beside the memories and their halos.
"""

import argparse
import re
import sys
from collections import Counter

ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
START_TOLERANCE_PCT = 1.0
HALO = 2.0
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
    placements = []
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
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        placements.append((words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
    if units is None or not rows or not components:
        raise ValueError(f"{path}: no units, rows or components")
    return units, rows, components, placements


def core_box(units, rows):
    heights = sorted({y for _, y, _ in rows})
    if len(heights) < 2:
        raise ValueError("fewer than two rows")
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(x for x, _, _ in rows) / units, heights[0] / units,
            max(end for _, _, end in rows) / units, (heights[-1] + pitch) / units)


def keepout_area(core, boxes):
    """Area of the core under the memories and their halos, by sampling a 0.135 um grid."""
    step = 0.135
    x0, y0, x1, y1 = core
    area = 0.0
    y = y0 + step / 2
    while y < y1:
        x = x0 + step / 2
        while x < x1:
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes):
                area += step * step
            x += step
        y += step
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed block")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEF files")
    parser.add_argument("--synth-area", type=float, help="cell and memory area of the synthesized netlist (um2)")
    parser.add_argument("--rule", type=float, help="starting utilization of the level's outline rule (%%)")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        units, rows, components, placements = read_def(args.def_file)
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
    halos = []
    for name, x, y, orient in placements:
        if masters.get(name, {}).get("class") == "BLOCK":
            w, h = masters[name]["size"]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            halos.append((x / units - HALO, y / units - HALO, x / units + w + HALO, y / units + h + HALO))
    left = core - keepout_area((x0, y0, x1, y1), halos)
    print(f"standard-cell area beside the memories and their halos {left:.0f} um2, "
          f"filled {100.0 * (areas['cells'] + areas['taps']) / left:.1f}% by cells and taps")

    failures = 0
    if unknown:
        print(f"FAIL masters without a LEF size: {', '.join(unknown[:10])}")
        failures += 1
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        print(f"FAIL core aspect {width / height:.3f}, expected {ASPECT}")
        failures += 1
    if args.synth_area is not None or args.rule is not None:
        if args.synth_area is None or args.rule is None:
            print("FAIL --synth-area and --rule go together")
            return 1
        start = 100.0 * args.synth_area / core
        print(f"synthesized netlist over this core {start:.1f}%, rule {args.rule:g}%")
        if abs(start - args.rule) > START_TOLERANCE_PCT:
            print(f"FAIL the core is not the one sized at {args.rule:g}% of the synthesized netlist")
            failures += 1
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
