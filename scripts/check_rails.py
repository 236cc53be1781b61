#!/usr/bin/env python3
"""Checks that every M1 and M2 supply rail segment of a DEF reaches an M5 strap near both of its ends."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

RAIL_LAYERS = ("M1", "M2")
STRAP_LAYER = "M5"
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
LAYER_NAME = re.compile(r"^([MV])(\d+)$")


class DefError(Exception):
    pass


def metal_level(name):
    match = LAYER_NAME.match(name)
    return int(match.group(2)) if match and match.group(1) == "M" else None


def overlaps(low_a, high_a, low_b, high_b):
    return low_a < high_b and low_b < high_a


# Reading

def statements(lines, end_marker):
    """Yields the token lists of a section's statements, each ended by ';'."""
    tokens = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == end_marker and not tokens:
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            elif word.endswith(";") and word != ";":
                tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise DefError(f"the file ends inside the {end_marker} section")


def via_shapes(tokens):
    """Returns {metal layer: (x0, y0, x1, y1)} of one VIAS entry, relative to its origin."""
    shapes = {}
    fields = defaultdict(list)
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"via {tokens[1]}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "RECT":
            layer = tokens[index]
            x0, y0, x1, y1 = (int(tokens[index + k]) for k in (2, 3, 6, 7))
            if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] != "(" \
                    or tokens[index + 8] != ")":
                raise DefError(f"via {tokens[1]}: unparsed RECT")
            if metal_level(layer) is not None:
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                old = shapes.get(layer, box)
                shapes[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]),
                                 max(old[3], box[3]))
            index += 9
            continue
        if keyword == "MASK":
            index += 1
            continue
        while index < len(tokens) and tokens[index] != "+":
            fields[keyword].append(tokens[index])
            index += 1
    if "POLYGON" in fields:
        raise DefError(f"via {tokens[1]}: POLYGON shapes are not read")
    if "VIARULE" in fields:
        try:
            bottom, _, top = fields["LAYERS"]
            cut_width, cut_height = map(int, fields["CUTSIZE"])
            space_x, space_y = map(int, fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
            rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
            offsets = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
        except (KeyError, ValueError) as error:
            raise DefError(f"via {tokens[1]}: unparsed rule-based via ({error})")
        half_width = (columns * cut_width + (columns - 1) * space_x) / 2
        half_height = (rows * cut_height + (rows - 1) * space_y) / 2
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                (top, top_x, top_y, offsets[2], offsets[3])):
            center_x = origin_x + shift_x
            center_y = origin_y + shift_y
            shapes[layer] = (center_x - half_width - enclose_x, center_y - half_height - enclose_y,
                             center_x + half_width + enclose_x, center_y + half_height + enclose_y)
    metals = sorted((layer for layer in shapes if metal_level(layer) is not None), key=metal_level)
    if len(metals) != 2 or metal_level(metals[1]) != metal_level(metals[0]) + 1:
        raise DefError(f"via {tokens[1]}: metal layers {metals}, expected two adjacent ones")
    return {"bottom": metals[0], "top": metals[1], "shapes": shapes}


class Wiring:
    def __init__(self):
        self.rails = []     # (net, layer, y, half width, x0, x1)
        self.straps = []    # (net, x0, y0, x1, y1) on M5
        self.vias = []      # (net, name, x, y)
        self.others = 0


def read_net(tokens, wiring, names):
    net = tokens[1]
    if net not in names:
        return
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"net {net}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in WIRE_KEYWORDS:
            index += 2
            if keyword == "SHIELD":
                index += 1
            index = read_wire(tokens, index, net, wiring)
            while index < len(tokens) and tokens[index] == "NEW":
                index = read_wire(tokens, index + 1, net, wiring)
        elif keyword in ("RECT", "POLYGON", "VIA"):
            raise DefError(f"net {net}: + {keyword} shapes are not read")
        else:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1


def read_wire(tokens, index, net, wiring):
    layer = tokens[index]
    if not LAYER_NAME.match(layer):
        raise DefError(f"net {net}: '{layer}' is not a layer name")
    width = int(tokens[index + 1])
    index += 2
    points = []
    while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
        index += 3
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        word = tokens[index]
        if word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"net {net}: unparsed point {' '.join(values)}")
            previous = points[-1] if points else (None, None, 0)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if x is None or y is None:
                raise DefError(f"net {net}: '*' in the first point of a wire")
            points.append((x, y, int(values[2]) if len(values) == 3 else 0))
            index = close + 1
        elif word == "DO":
            raise DefError(f"net {net}: via arrays (DO .. BY ..) are not read")
        elif word.startswith("MASK") or word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            raise DefError(f"net {net}: unparsed wiring word '{word}'")
        else:
            if not points:
                raise DefError(f"net {net}: via {word} before any point")
            wiring.vias.append((net, word, points[-1][0], points[-1][1]))
            index += 1
    if width > 0:
        for (x0, y0, ext0), (x1, y1, ext1) in zip(points, points[1:]):
            add_path(wiring, net, layer, width, x0, y0, ext0, x1, y1, ext1)
    return index


def add_path(wiring, net, layer, width, x0, y0, ext0, x1, y1, ext1):
    if (x0, y0) > (x1, y1):
        x0, y0, ext0, x1, y1, ext1 = x1, y1, ext1, x0, y0, ext0
    half = width / 2
    if y0 == y1 and layer in RAIL_LAYERS:
        wiring.rails.append((net, layer, y0, half, x0 - ext0, x1 + ext1))
    elif layer == STRAP_LAYER:
        if x0 == x1:
            wiring.straps.append((net, x0 - half, y0 - ext0, x0 + half, y1 + ext1))
        elif y0 == y1:
            wiring.straps.append((net, x0 - ext0, y0 - half, x1 + ext1, y0 + half))
        else:
            raise DefError(f"net {net}: diagonal wire on {layer}")
    else:
        wiring.others += 1


def read_def(path, names):
    opener = gzip.open if path.endswith(".gz") else open
    units = None
    vias = {}
    wiring = Wiring()
    seen = set()
    with opener(path, "rt") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "VIAS":
                seen.add("VIAS")
                for tokens in statements(lines, "VIAS"):
                    if tokens[0] != "-":
                        raise DefError(f"VIAS: unparsed entry {' '.join(tokens[:4])}")
                    vias[tokens[1]] = via_shapes(tokens)
            elif words[0] == "SPECIALNETS":
                seen.add("SPECIALNETS")
                for tokens in statements(lines, "SPECIALNETS"):
                    if tokens[0] != "-":
                        raise DefError(f"SPECIALNETS: unparsed entry {' '.join(tokens[:4])}")
                    seen.add(tokens[1])
                    read_net(tokens, wiring, names)
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                seen.add("END DESIGN")
    for section in ["VIAS", "SPECIALNETS", "END DESIGN"] + list(names):
        if section not in seen:
            raise DefError(f"{path} has no {section}")
    if units is None:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS")
    return units, vias, wiring


# Geometry

class BoxIndex:
    """Boxes binned by x so that a point query looks at a few of them only."""

    def __init__(self, boxes, bin_size):
        self.bin_size = bin_size
        self.bins = defaultdict(list)
        for box in boxes:
            for key in range(int(box[0] // bin_size), int(box[2] // bin_size) + 1):
                self.bins[key].append(box)

    def touching(self, x0, y0, x1, y1):
        found = []
        for key in range(int(x0 // self.bin_size), int(x1 // self.bin_size) + 1):
            for box in self.bins.get(key, ()):
                if overlaps(x0, x1, box[0], box[2]) and overlaps(y0, y1, box[1], box[3]):
                    found.append(box)
        return found


def placed_shape(via, layer, x, y):
    box = via["shapes"][layer]
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def find_stacks(vias, wiring, units):
    """Returns per net the points of V2-V3-V4 stacks that land on an M5 strap of the same net.

    Each via of the stack must overlap the one below it on the metal they share, so a stack joined
    only by M3 or M4 wiring is not taken.
    """
    placed = defaultdict(lambda: defaultdict(list))
    for net, name, x, y in wiring.vias:
        if name not in vias:
            raise DefError(f"net {net}: via {name} is not in the VIAS section")
        via = vias[name]
        placed[net][via["bottom"]].append((via, x, y))
    bin_size = 2 * units
    stacks = defaultdict(list)
    for net, by_layer in placed.items():
        upper = {
            layer: BoxIndex([placed_shape(via, layer, x, y) for via, x, y in by_layer.get(layer, ())], bin_size)
            for layer in ("M3", "M4")}
        straps = BoxIndex([strap[1:] for strap in wiring.straps if strap[0] == net], bin_size)
        uppers = {layer: {} for layer in ("M3", "M4")}
        for layer in ("M3", "M4"):
            for via, x, y in by_layer.get(layer, ()):
                uppers[layer][placed_shape(via, layer, x, y)] = placed_shape(via, via["top"], x, y)
        for via, x, y in by_layer.get("M2", ()):
            if via["top"] != "M3":
                continue
            reach = [placed_shape(via, "M3", x, y)]
            for layer in ("M3", "M4"):
                reach = [uppers[layer][box] for shape in reach for box in upper[layer].touching(*shape)]
                if not reach:
                    break
            if reach and any(straps.touching(*shape) for shape in reach):
                stacks[net].append(placed_shape(via, "M2", x, y))
    return stacks


def rail_segments(wiring):
    pieces = defaultdict(list)
    for net, layer, y, half, x0, x1 in wiring.rails:
        pieces[(net, layer, y, half)].append((x0, x1))
    segments = []
    for (net, layer, y, half), spans in pieces.items():
        spans.sort()
        start, end = spans[0]
        for x0, x1 in spans[1:]:
            if x0 <= end:
                end = max(end, x1)
            else:
                segments.append({"net": net, "layer": layer, "y": y, "half": half, "x0": start, "x1": end})
                start, end = x0, x1
        segments.append({"net": net, "layer": layer, "y": y, "half": half, "x0": start, "x1": end})
    return segments


def on_segment(box, segment):
    return overlaps(box[1], box[3], segment["y"] - segment["half"], segment["y"] + segment["half"]) \
        and overlaps(box[0], box[2], segment["x0"], segment["x1"])


def path_length(end, cut_low, cut_high, stack):
    """Length from an M1 end to an M2 stack through a V1 cut between cut_low and cut_high."""
    low, high = min(end, stack), max(end, stack)
    if high >= cut_low and low <= cut_high:
        return high - low
    cut = cut_low if cut_low > high else cut_high
    return abs(end - cut) + abs(cut - stack)


def measure(segments, stacks, vias, wiring, units):
    """Gives each segment its ends' distances to the nearest stack, and the stack next to each end."""
    by_row = defaultdict(list)
    for segment in segments:
        by_row[(segment["net"], segment["layer"], segment["y"])].append(segment)
    stack_index = {net: BoxIndex(boxes, 5 * units) for net, boxes in stacks.items()}
    for segment in segments:
        segment["stacks"] = []
        if segment["layer"] == "M2" and segment["net"] in stack_index:
            boxes = stack_index[segment["net"]].touching(
                segment["x0"], segment["y"] - segment["half"], segment["x1"], segment["y"] + segment["half"])
            segment["stacks"] = sorted({min(max((box[0] + box[2]) / 2, segment["x0"]), segment["x1"])
                                        for box in boxes})
        if segment["stacks"]:
            segment["west"] = (segment["stacks"][0] - segment["x0"], segment["stacks"][0])
            segment["east"] = (segment["x1"] - segment["stacks"][-1], segment["stacks"][-1])

    # M1 through the V1 arrays onto M2
    v1_cuts = defaultdict(list)
    for net, name, x, y in wiring.vias:
        via = vias[name]
        if via["bottom"] == "M1" and via["top"] == "M2":
            v1_cuts[net].append(placed_shape(via, "M1", x, y))
    v1_index = {net: BoxIndex(boxes, 5 * units) for net, boxes in v1_cuts.items()}
    for segment in segments:
        if segment["layer"] != "M1":
            continue
        routes = []
        for box in v1_index.get(segment["net"], BoxIndex([], 1)).touching(
                segment["x0"], segment["y"] - segment["half"], segment["x1"], segment["y"] + segment["half"]):
            for upper in by_row.get((segment["net"], "M2", segment["y"]), ()):
                low = max(box[0], segment["x0"], upper["x0"])
                high = min(box[2], segment["x1"], upper["x1"])
                if low < high:
                    routes.extend((low, high, stack) for stack in upper["stacks"])
        segment["stacks"] = sorted({stack for _, _, stack in routes})
        if routes:
            segment["west"] = min((path_length(segment["x0"], low, high, stack), stack) for low, high, stack in routes)
            segment["east"] = min((path_length(segment["x1"], low, high, stack), stack) for low, high, stack in routes)


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=5.4, help="largest distance in um from an end to a stack")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    try:
        units, vias, wiring = read_def(arguments.def_file, set(arguments.nets))
        if not any(via["bottom"] == "M2" and via["top"] == "M3" for via in vias.values()):
            raise DefError("the VIAS section defines no via from M2 to M3")
        stacks = find_stacks(vias, wiring, units)
        segments = rail_segments(wiring)
        for net in arguments.nets:
            for layer in RAIL_LAYERS:
                if not any(segment["net"] == net and segment["layer"] == layer for segment in segments):
                    raise DefError(f"net {net} has no {layer} rails")
        measure(segments, stacks, vias, wiring, units)
    except (DefError, ValueError, IndexError, OSError) as error:
        print(f"ERROR {error}")
        print(f"ERROR rails of {arguments.def_file} not checked")
        return 2

    def um(value):
        return f"{value / units:.3f}"

    def place(segment):
        return f"{segment['net']} {segment['layer']} y {um(segment['y'])} x {um(segment['x0'])} to {um(segment['x1'])}"

    print(f"rails of {arguments.def_file}")
    print("An M1 segment reaches a strap through the V1 arrays onto the M2 rail on the same y and then along it "
          "to a V2-V3-V4 stack onto M5, and its distance is measured along that path.")
    limit = round(arguments.limit * units)
    failures = []
    for net in arguments.nets:
        own = [segment for segment in segments if segment["net"] == net]
        counts = ", ".join(f"{layer} {sum(segment['layer'] == layer for segment in own)}" for layer in RAIL_LAYERS)
        print(f"{net}: {len(own)} segments ({counts}), {len(stacks.get(net, []))} stacks from M2 to M5")
        ends = [(segment[side][0], side, segment) for segment in own if segment["stacks"] for side in ("west", "east")]
        if ends:
            run, side, segment = max(ends, key=lambda item: item[0])
            stack = segment[side][1]
            span = (stack, segment["x1"]) if side == "east" else (segment["x0"], stack)
            print(f"  longest end run {um(run)} um: {segment['net']} {segment['layer']} y {um(segment['y'])} "
                  f"x {um(span[0])} to {um(span[1])}, {side} end")
        gaps = [(later - earlier, segment, earlier, later) for segment in own if segment["layer"] == "M2"
                for earlier, later in zip(segment["stacks"], segment["stacks"][1:])]
        if gaps:
            gap, segment, earlier, later = max(gaps, key=lambda item: item[0])
            print(f"  longest gap between stacks {um(gap)} um: {segment['net']} M2 y {um(segment['y'])} "
                  f"x {um(earlier)} to {um(later)}")
        bare = [segment for segment in own if not segment["stacks"]]
        print(f"  segments with no stack: {len(bare)}")
        for segment in bare:
            print(f"    {place(segment)}")
        for segment in own:
            if not segment["stacks"]:
                failures.append((float("inf"), f"FAIL {place(segment)}: no stack reaches it"))
                continue
            for side in ("west", "east"):
                distance, stack = segment[side]
                if distance > limit:
                    failures.append((distance, f"FAIL {place(segment)}: {side} end {um(distance)} um from the "
                                                f"stack at x {um(stack)}, limit {arguments.limit:.3f} um"))

    for _, line in sorted(failures, key=lambda item: -item[0]):
        print(line)
    checked = 2 * len(segments)
    if failures:
        print(f"FAIL rails: {len(failures)} of {checked} segment ends farther than {arguments.limit:.3f} um "
              f"from a strap via")
        return 1
    print(f"PASS rails: all {checked} segment ends within {arguments.limit:.3f} um of a strap via")
    return 0


if __name__ == "__main__":
    sys.exit(main())
