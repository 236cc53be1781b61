#!/usr/bin/env python3
"""Cell area of each floorplan region of a placed or routed block, against the region's free area and budget.

Regions follow the banks: the band above them, the west and east parts beside them (with any store columns),
and the channel inside each bank pair. A region's free area is its rows less the memories and their halos.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

HALO = 2.0
STEP = 0.135
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
REGIONS = ("west", "channel 0-1", "channel 2-3", "east", "band")


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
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
    components = []
    section = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[3]) + int(words[7]) * int(words[11])))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section == "components" and words[0] == "-":
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        components.append((words[1].replace("\\", ""), words[2], int(words[at + 2]), int(words[at + 3]),
                                           words[at + 5]))
    if units is None or not rows or not components:
        raise ValueError(f"{path}: no units, rows or placed components")
    return units, rows, components


def unit_of(name):
    match = re.match(r"^(u_[a-z_]+?)\d*[./]", name)
    if match:
        lane = re.match(r"^u_census[./]u_lane", name)
        return "u_lane" if lane else match.group(1)
    if name.startswith("spare"):
        return "spares"
    if name.startswith("TAP"):
        return "taps"
    return "repair and tree"


class Regions:
    """Region of a point, from the core and the memories' boxes."""

    def __init__(self, core, macros):
        self.banks = sorted((box for name, master, box in macros if master == "fakeram_256x128"), key=lambda box: box[0])
        if len(self.banks) != 4:
            raise ValueError(f"{len(self.banks)} reference banks found, expected 4")
        self.band_floor = max(box[3] for box in self.banks) + HALO
        self.stores = [box for name, master, box in macros if master != "fakeram_256x128"]
        self.middle = (core[0] + core[2]) / 2

    def of(self, x, y):
        banks = self.banks
        if y >= self.band_floor:
            for box in self.stores:
                if box[0] - HALO <= x <= box[2] + HALO and box[1] - HALO <= y <= box[3] + HALO:
                    return "west" if x < self.middle else "east"
            return "band"
        if x < banks[0][0]:
            return "west"
        if x > banks[3][2]:
            return "east"
        if banks[0][2] <= x <= banks[1][0]:
            return "channel 0-1"
        if banks[2][2] <= x <= banks[3][0]:
            return "channel 2-3"
        return "west" if x < self.middle else "east"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--budget", help="JSON of each region's budgeted cell area (um2)")
    parser.add_argument("--density", type=float, help="placement density, which no budget may exceed")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        units, rows, components = read_def(args.def_file)
        budget = json.load(open(args.budget)) if args.budget else None
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 2

    heights = sorted({y for _, y, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / units
    core = (min(x for x, _, _ in rows) / units, heights[0] / units, max(x for _, _, x in rows) / units,
            heights[-1] / units + row_height)

    macros = []
    cells = []
    for name, master, x, y, orient in components:
        if master not in masters or not masters[master]["size"]:
            print(f"FAIL {master} has no LEF size")
            return 2
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if masters[master]["class"] == "BLOCK":
            macros.append((name, master, box))
        elif not PHYSICAL.match(master):
            cells.append((name, box))
    try:
        regions = Regions(core, macros)
    except ValueError as error:
        print(f"FAIL {error}")
        return 2
    region = regions.of
    band_floor = regions.band_floor

    # Free area by sampling the rows on a fine grid, outside the memories and their halos
    keepouts = [(box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO) for _, _, box in macros]
    free = Counter()
    y = core[1] + STEP / 2
    while y < core[3]:
        x = core[0] + STEP / 2
        while x < core[2]:
            if not any(k[0] <= x < k[2] and k[1] <= y < k[3] for k in keepouts):
                free[region(x, y)] += STEP * STEP
            x += STEP
        y += STEP

    used = Counter()
    by_unit = defaultdict(Counter)
    for name, box in cells:
        area = (box[2] - box[0]) * (box[3] - box[1])
        where = region((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        used[where] += area
        by_unit[where][unit_of(name)] += area

    failures = 0
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, band from {band_floor:.2f} um")
    print(f"{'region':12} {'free um2':>9} {'cells um2':>10} {'fill':>6} {'budget':>8} {'planned':>8}  largest units")
    figures = {}
    for name in REGIONS:
        fill = 100.0 * used[name] / free[name] if free[name] else 0.0
        line = f"{name:12} {free[name]:9.0f} {used[name]:10.1f} {fill:5.1f}%"
        figure = {"free_um2": round(free[name], 1), "cells_um2": round(used[name], 1), "fill_pct": round(fill, 1),
                  "units": {unit: round(area, 1) for unit, area in by_unit[name].most_common()}}
        if budget is not None:
            if name not in budget:
                print(f"FAIL no budget for region {name}")
                return 2
            planned = 100.0 * budget[name] / free[name] if free[name] else 0.0
            line += f" {budget[name]:8.0f} {planned:7.1f}%"
            figure.update(budget_um2=budget[name], planned_pct=round(planned, 1))
            if args.density is not None and planned > 100.0 * args.density + 1e-6:
                failures += 1
                line = "FAIL " + line + f" (budget over the placement density of {100 * args.density:.0f} %)"
        if args.density is not None and fill > 100.0 * args.density + 1e-6 and not line.startswith("FAIL"):
            failures += 1
            line = "FAIL " + line + f" (cells over the placement density of {100 * args.density:.0f} %)"
        else:
            line += " " * 18
        line += "  " + ", ".join(f"{unit} {area:.0f}" for unit, area in by_unit[name].most_common(4))
        print(line)
        figures[name] = figure
    total_free = sum(free.values())
    total_used = sum(used.values())
    print(f"{'all':12} {total_free:9.0f} {total_used:10.1f} {100.0 * total_used / total_free:5.1f}%")
    if args.json:
        with open(args.json, "w") as output:
            json.dump({"core": core, "band_floor": band_floor, "regions": figures}, output, indent=1)
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
