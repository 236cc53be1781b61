#!/usr/bin/env python3
"""Picture of a placed or routed block's floorplan regions, each cell shaded by its region, with the memories,
their halos and each region's budget, cell area and fill, drawn with KLayout's Python module."""

import argparse
import json
import os
import re
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

from region_areas import HALO, PHYSICAL, REGIONS, Regions, read_def, read_lefs

MEMORIES = 8
REGION_COLOURS = {
    "west": 0x4a90ff,
    "channel 0-1": 0xffa020,
    "channel 2-3": 0xd050ff,
    "east": 0x40d060,
    "band": 0x30d0d0,
}
WHITE = 0xffffff

# (layer, fill colour, frame colour, dither pattern: 0 solid, 1 hollow, frame width in pixels)
STYLES = {"die": (1, 0, 0xc0c0c0, 1, 1)}
for number, (region, colour) in enumerate(REGION_COLOURS.items()):
    STYLES[region] = (10 + number, colour, colour, 0, 0)
STYLES.update({
    "halo": (20, 0, 0xb0b0b0, 1, 1),
    "memory": (21, 0x303030, WHITE, 0, 2),
    "backing": (30, 0, 0, 0, 0),
    # Text takes the view's text colour. Its frame is black because KLayout marks a left-aligned text's origin
    # with a dot in the frame colour.
    "text": (31, 0, 0, 0, 2),
})

TITLE_SIZE = 4.5
TEXT_SIZE = 3.2
MARGIN = 4.0
TOLERANCE_UM2 = 1.0


def read_header(path):
    header = {}
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                header["DESIGN"] = words[1]
            match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                header["DIEAREA"] = tuple(int(value) for value in match.groups())
            if words[:1] == ["COMPONENTS"] and len(words) >= 2:
                header["COMPONENTS"] = int(words[1])
                break
    missing = [key for key in ("DESIGN", "DIEAREA", "COMPONENTS") if key not in header]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line")
    return header


def read_figures(path):
    with open(path) as source:
        figures = json.load(source)
    keys = ("free_um2", "cells_um2", "fill_pct", "budget_um2")
    for region in REGIONS:
        entry = figures.get("regions", {}).get(region)
        if entry is None:
            raise ValueError(f"{path}: no figures for region {region}")
        missing = [key for key in keys if key not in entry]
        if missing:
            raise ValueError(f"{path}: region {region} has no {', '.join(missing)}")
    if "core" not in figures or "band_floor" not in figures:
        raise ValueError(f"{path}: no core or band floor")
    return figures


def short_name(instance):
    return re.sub(r"^u_", "", re.split(r"[./]", instance)[0])


def um(value):
    return round(value * 1000)


def box(x0, y0, x1, y1):
    return kdb.Box(um(x0), um(y0), um(x1), um(y1))


def text_width(string, size):
    """Upper estimate of the width of KLayout's stroke font (text-font 2), whose size is its cap height."""
    return size * sum(1.5 if char in "mwMW%-" else 0.6 if char in "ijlt,. " else 1.0 for char in string)


class Placer:
    """Spot for a region's name over its own cells, clear of the memories, the die margin and other names."""

    def __init__(self, die, core, step=1.0):
        self.step = step
        self.columns = int(die[2] / step) + 1
        self.rows = int(die[3] / step) + 1
        self.area = {region: [[0.0] * self.columns for _ in range(self.rows)] for region in REGIONS}
        self.blocked = [[1.0] * self.columns for _ in range(self.rows)]
        for row in range(self.rows):
            for column in range(self.columns):
                if core[0] <= column * step and (column + 1) * step <= core[2] and \
                        core[1] <= row * step and (row + 1) * step <= core[3]:
                    self.blocked[row][column] = 0.0

    def add_cell(self, region, x, y, area):
        column = min(int(x / self.step), self.columns - 1)
        row = min(int(y / self.step), self.rows - 1)
        self.area[region][row][column] += area

    def block(self, x0, y0, x1, y1):
        for row in range(max(int(y0 / self.step), 0), min(int(y1 / self.step) + 1, self.rows)):
            for column in range(max(int(x0 / self.step), 0), min(int(x1 / self.step) + 1, self.columns)):
                self.blocked[row][column] = 1.0

    def sums(self, grid):
        table = [[0.0] * (self.columns + 1) for _ in range(self.rows + 1)]
        for row in range(self.rows):
            running = 0.0
            for column in range(self.columns):
                running += grid[row][column]
                table[row + 1][column + 1] = table[row][column + 1] + running
        return table

    def place(self, region, width, height):
        """Lower left corner and whether the name is turned upright, which suits the narrow channels."""
        own = self.sums(self.area[region])
        every = self.sums([[sum(self.area[name][row][column] for name in REGIONS) for column in range(self.columns)]
                           for row in range(self.rows)])
        blocked = self.sums(self.blocked)
        best = None
        for upright, (across, up) in enumerate(((width, height), (height, width))):
            span_x = max(int(across / self.step + 0.999), 1)
            span_y = max(int(up / self.step + 0.999), 1)
            for row in range(self.rows - span_y + 1):
                for column in range(self.columns - span_x + 1):
                    def total(table):
                        return (table[row + span_y][column + span_x] - table[row][column + span_x]
                                - table[row + span_y][column] + table[row][column])
                    mine = total(own)
                    score = 3 * mine - 2 * total(every) - self.step * self.step * total(blocked) - 0.5 * upright * mine
                    if best is None or score > best[0]:
                        best = (score, column * self.step, row * self.step, across, up, bool(upright))
        _, x, y, across, up, upright = best
        self.block(x, y, x + across, y + up)
        return x, y, upright


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--regions", required=True, help="JSON written by region_areas.py --budget --json")
    parser.add_argument("--title", required=True, help="source of the figures, after the design's name")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1800, help="pixels, at least 1,600 for the labels to be read")
    args = parser.parse_args()
    if args.width < 1600:
        print(f"FAIL --width {args.width}: below 1600 pixels")
        return 1

    try:
        for path in args.lef:
            if not os.path.isfile(path):
                raise OSError(f"{path}: no such file")
        masters = read_lefs(args.lef)
        header = read_header(args.def_file)
        units, _, components = read_def(args.def_file)
        figures = read_figures(args.regions)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if len(components) != header["COMPONENTS"]:
        print(f"FAIL {args.def_file}: {len(components)} of {header['COMPONENTS']} components placed and read")
        return 1
    out_dir = os.path.dirname(os.path.abspath(args.out))
    if not os.path.isdir(out_dir):
        print(f"FAIL {out_dir}: no such folder")
        return 1

    # Memories and cells
    macros = []
    cells = []
    for name, master, x, y, orient in components:
        if master not in masters or not masters[master]["size"]:
            print(f"FAIL {master} has no LEF size")
            return 1
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outline = (x / units, y / units, x / units + width, y / units + height)
        if masters[master]["class"] == "BLOCK":
            macros.append((name, master, outline))
        elif not PHYSICAL.match(master):
            cells.append(outline)
    if len(macros) != MEMORIES:
        print(f"FAIL {args.def_file}: {len(macros)} memories, expected {MEMORIES}")
        return 1
    try:
        regions = Regions(figures["core"], macros)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    # The JSON must come from this DEF, else the labels would not match the shading
    if abs(regions.band_floor - figures["band_floor"]) > 0.01:
        print(f"FAIL {args.regions}: band floor {figures['band_floor']:.2f} um, the DEF gives {regions.band_floor:.2f} um")
        return 1
    die = tuple(value / units for value in header["DIEAREA"])
    placer = Placer(die, figures["core"])
    by_region = {region: [] for region in REGIONS}
    used = {region: 0.0 for region in REGIONS}
    for outline in cells:
        x, y = (outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2
        region = regions.of(x, y)
        area = (outline[2] - outline[0]) * (outline[3] - outline[1])
        by_region[region].append(outline)
        used[region] += area
        placer.add_cell(region, x, y, area)
    for region in REGIONS:
        if abs(used[region] - figures["regions"][region]["cells_um2"]) > TOLERANCE_UM2:
            print(f"FAIL {args.regions}: region {region} has {figures['regions'][region]['cells_um2']:.1f} um2 of "
                  f"cells, the DEF gives {used[region]:.1f} um2")
            return 1

    picture = kdb.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("regions")
    layers = {name: picture.layer(style[0], 0) for name, style in STYLES.items()}

    def label(string, x, y, size, centred=False, upright=False):
        trans = kdb.Trans(kdb.Trans.R90 if upright else kdb.Trans.R0, um(x), um(y))
        shape = kdb.Text(string, trans)
        shape.size = um(size)
        shape.halign = kdb.HAlign.HAlignCenter if centred else kdb.HAlign.HAlignLeft
        shape.valign = kdb.VAlign.VAlignCenter if centred else kdb.VAlign.VAlignBottom
        top.shapes(layers["text"]).insert(shape)

    top.shapes(layers["die"]).insert(box(*die))
    for region, outlines in by_region.items():
        shapes = top.shapes(layers[region])
        for outline in outlines:
            shapes.insert(box(*outline))

    # Memories, halos and names
    for name, _, (x0, y0, x1, y1) in macros:
        top.shapes(layers["halo"]).insert(box(x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO))
        top.shapes(layers["memory"]).insert(box(x0, y0, x1, y1))
        placer.block(x0, y0, x1, y1)
        string = short_name(name)
        size = min(TEXT_SIZE, 0.9 * (x1 - x0) / text_width(string, 1.0))
        label(string, (x0 + x1) / 2, (y0 + y1) / 2, size, centred=True)

    # Region names on the die, each on a dark plate framed in its colour
    pad = 0.8
    for region in REGIONS:
        width = text_width(region, TEXT_SIZE) + 2 * pad
        height = TEXT_SIZE + 2 * pad
        x, y, upright = placer.place(region, width + 2 * pad, height + 2 * pad)
        if upright:
            width, height = height, width
        x, y = x + pad, y + pad
        plate = kdb.Region(box(x, y, x + width, y + height))
        frame = kdb.Region(box(x - pad, y - pad, x + width + pad, y + height + pad)) - plate
        top.shapes(layers["backing"]).insert(plate)
        top.shapes(layers[region]).insert(frame)
        label(region, x + width / 2, y + height / 2, TEXT_SIZE, centred=True, upright=upright)

    # Figures under the die, one column per region under a bar of its colour
    column = die[2] / len(REGIONS)
    line = 1.6 * TEXT_SIZE
    bar = 0.6 * TEXT_SIZE
    legend_top = die[1] - MARGIN
    for number, region in enumerate(REGIONS):
        entry = figures["regions"][region]
        lines = [region, f"budget {entry['budget_um2']:,.0f} um2", f"cells {entry['cells_um2']:,.0f} um2",
                 f"free {entry['free_um2']:,.0f} um2", f"fill {entry['fill_pct']:.1f} %"]
        x = die[0] + number * column + 1.0
        size = min(TEXT_SIZE, (column - 3.0) / max(text_width(string, 1.0) for string in lines))
        top.shapes(layers[region]).insert(box(x, legend_top - bar, x + column - 2.0, legend_top))
        for index, string in enumerate(lines):
            label(string, x, legend_top - bar - (index + 1) * line, size)
    legend_bottom = legend_top - bar - len(lines) * line - 0.4 * line

    title = f"{header['DESIGN']}, {args.title}"
    size = min(TITLE_SIZE, (die[2] - die[0]) / text_width(title, 1.0))
    label(title, die[0], die[3] + MARGIN, size)
    extent = (die[0] - MARGIN, legend_bottom - MARGIN, die[2] + MARGIN, die[3] + 2 * MARGIN + 1.3 * size)

    with tempfile.TemporaryDirectory() as scratch:
        gds = os.path.join(scratch, "regions.gds")
        picture.write(gds)
        view = klay.LayoutView()
        view.load_layout(gds)
        view.max_hier()
        by_layer = {style[0]: style for style in STYLES.values()}
        entry = view.begin_layers()
        while not entry.at_end():
            properties = entry.current().dup()
            _, fill, frame, dither, width = by_layer[properties.source_layer]
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = width
            view.set_layer_properties(entry, properties)
            entry.next()
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#ffffff")
        view.set_config("drawing-workers", "1")
        height = round(args.width * (extent[3] - extent[1]) / (extent[2] - extent[0]))
        view.zoom_box(kdb.DBox(*extent))

        # Saved under a scratch name beside the target and then renamed, so a failed save leaves no partial picture
        partial = tempfile.NamedTemporaryFile(dir=out_dir, prefix=".region_picture.", suffix=".png", delete=False).name
        try:
            view.save_image(partial, args.width, height)
            if os.path.getsize(partial) == 0:
                raise OSError("empty picture")
            os.replace(partial, args.out)
        except (OSError, RuntimeError) as error:
            print(f"FAIL {args.out}: {error}")
            return 1
        finally:
            if os.path.exists(partial):
                os.remove(partial)
    print(f"wrote {args.out}: {args.width} x {height} px, {len(cells)} cells in {len(REGIONS)} regions, "
          f"{len(macros)} memories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
