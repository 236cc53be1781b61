#!/usr/bin/env python3
"""Picture of a placed or routed block's spare clusters over its registers and memories, drawn with KLayout's
Python module from the DEF and the spare map. Clusters are coloured by region and drawn at least 3 um wide."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

from check_spares import REGISTER, read_def, read_lefs, read_map

# (layer, fill colour, frame colour, dither pattern: 0 solid, 1 hollow)
STYLES = {
    "die": (1, 0x000000, 0xffffff, 1),
    "memory": (2, 0x505050, 0xa0a0a0, 0),
    "register": (3, 0x2060a0, 0x2060a0, 0),
    "grid": (10, 0x30d030, 0x30d030, 0),
    "channel": (11, 0xffd000, 0xffd000, 0),
    "control": (12, 0xff3030, 0xff3030, 0),
    "loader": (13, 0xff40ff, 0xff40ff, 0),
    "fill": (14, 0xffffff, 0xffffff, 0),
}
MIN_CLUSTER_UM = 3.0


def read_die(path, units):
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                return tuple(int(value) / units for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    clusters, spares = read_map(args.map)
    layout = read_def(args.def_file, masters)
    die = read_die(args.def_file, layout.units)
    if die is None:
        print(f"FAIL {args.def_file}: no DIEAREA rectangle")
        return 1

    picture = kdb.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("spares")
    layers = {name: picture.layer(style[0], 0) for name, style in STYLES.items()}

    def box(x0, y0, x1, y1):
        return kdb.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))

    top.shapes(layers["die"]).insert(box(*die))
    counts = {"memory": 0, "register": 0}
    for name, component in layout.components.items():
        if component["location"] is None or name in spares:
            continue
        master = component["master"]
        width, height = masters[master]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = component["location"][0] / layout.units
        y = component["location"][1] / layout.units
        if master.startswith("fakeram"):
            top.shapes(layers["memory"]).insert(box(x, y, x + width, y + height))
            counts["memory"] += 1
        elif REGISTER.match(master):
            top.shapes(layers["register"]).insert(box(x, y, x + width, y + height))
            counts["register"] += 1
    for entry in clusters.values():
        x0, y0, x1, y1 = entry["box"]
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        half_w = max(x1 - x0, MIN_CLUSTER_UM) / 2
        half_h = max(y1 - y0, MIN_CLUSTER_UM) / 2
        top.shapes(layers[entry["region"]]).insert(box(cx - half_w, cy - half_h, cx + half_w, cy + half_h))
    if not counts["memory"] or not counts["register"]:
        print(f"FAIL {args.def_file}: {counts['memory']} memories, {counts['register']} registers")
        return 1

    with tempfile.TemporaryDirectory() as scratch:
        gds = os.path.join(scratch, "spares.gds")
        picture.write(gds)
        view = klay.LayoutView()
        view.load_layout(gds)
        view.max_hier()
        by_layer = {style[0]: style for style in STYLES.values()}
        entry = view.begin_layers()
        while not entry.at_end():
            properties = entry.current().dup()
            _, fill, frame, dither = by_layer[properties.source_layer]
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            view.set_layer_properties(entry, properties)
            entry.next()
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.zoom_fit()
        x0, y0, x1, y1 = die
        view.save_image(args.out, args.width, round(args.width * (y1 - y0) / (x1 - x0)))
    print(f"wrote {args.out}: {len(clusters)} clusters over {counts['register']} registers and "
          f"{counts['memory']} memories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
