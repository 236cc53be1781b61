#!/usr/bin/env python3
"""Picture of a metal-only ECO on a routed block: the spares it uses and the nets it reroutes, over the cells and
memories, drawn with KLayout's Python module from the DEF."""

import argparse
import math
import os
import re
import struct
import sys
import time

import klayout.db as kdb
import klayout.lay as klay

from check_spares import read_def, read_lefs
from spare_picture import read_die

MIN_WIDTH_PX = 1600
MIN_SPARE_UM = 1.0
MIN_SPARE_PX = 12
MIN_WIRE_PX = 4
TEXT_PX = 18
LABEL_PX = 24
# KLayout's font 2 is a stroke font. Its characters advance about 0.8 text heights on average and up to 1.1
# (capitals), so widths are estimated with 0.9.
TEXT_FONT = 2
TEXT_ADVANCE = 0.9
MARGIN_UM = 10.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LAYER_GROUPS = {"M1": "M1-M2", "M2": "M1-M2", "M3": "M3-M4", "M4": "M3-M4", "M5": "M5-M6", "M6": "M5-M6",
                "M7": "M7-M9", "M8": "M7-M9", "M9": "M7-M9"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# (layer, fill colour, frame colour, dither pattern: 0 solid, 1 hollow), in drawing order
STYLES = {
    "cell": (1, 0x1e2a3a, 0x3a4c64, 0),
    "memory": (2, 0x5a5a5a, 0x9a9a9a, 0),
    "die": (3, 0x000000, 0xffffff, 1),
    "spare": (4, 0xff2020, 0xffffff, 0),
    "M1-M2": (10, 0x40ff40, 0x40ff40, 0),
    "M3-M4": (11, 0x20c0ff, 0x20c0ff, 0),
    "M5-M6": (12, 0xffd000, 0xffd000, 0),
    "M7-M9": (13, 0xc080ff, 0xc080ff, 0),
    "via": (14, 0xffffff, 0xffffff, 0),
    "text": (20, 0xffffff, 0xffffff, 0),
}
LEGEND = (("memory", "memory"), ("cell", "standard cell"), ("spare", "used spare"), ("M1-M2", "M1-M2"),
          ("M3-M4", "M3-M4"), ("M5-M6", "M5-M6"), ("M7-M9", "M7-M9"), ("via", "via"))


# Lists

def unescape(name):
    return name.replace("\\", "")


def read_used(path):
    used = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t", 1)
            name = fields[0].strip()
            role = fields[1].strip() if len(fields) > 1 else ""
            if not name or len(name.split()) != 1:
                raise ValueError(f"{path}:{number}: cannot read used spare line: {line.strip()}")
            used.append((name, role))
    return used


def read_nets(path):
    nets = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            if len(line.split()) != 1:
                raise ValueError(f"{path}:{number}: cannot read net line: {line.strip()}")
            nets.append(line.strip())
    return nets


def match_names(listed, declared, kind):
    by_plain = {}
    for name in declared:
        by_plain.setdefault(unescape(name), name)
    found = []
    failures = []
    seen = set()
    for name in listed:
        actual = name if name in declared else by_plain.get(unescape(name))
        if actual is None:
            failures.append(f"{kind} {name} is not in the DEF")
        elif actual in seen:
            failures.append(f"{kind} {name} is listed twice")
        else:
            seen.add(actual)
            found.append(actual)
    return found, failures


# Wires

def read_layer_widths(paths):
    widths = {}
    for path in paths:
        layer = None
        routing = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2:
                    layer, routing = words[1], False
                elif layer is None:
                    continue
                elif words[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                elif routing and words[0] == "WIDTH" and len(words) >= 3 and words[2] == ";" \
                        and layer not in widths:
                    widths[layer] = float(words[1])
                elif words == ["END", layer]:
                    layer = None
    missing = sorted(set(LAYER_GROUPS) - set(widths))
    if missing:
        raise ValueError(f"no routing width in the LEF files for {', '.join(missing)}")
    return widths


def read_wiring(path, wanted):
    """Statements of the wanted nets, and the widths of the non-default rules, from a second pass over the DEF."""
    statements = {}
    rules = {}
    section = None
    rule = None
    current = None
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("NETS ") or stripped.startswith("NONDEFAULTRULES "):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue
            words = stripped.split()
            if section == "NONDEFAULTRULES":
                if words[:1] == ["-"] and len(words) >= 2:
                    rule = rules.setdefault(words[1], {})
                elif rule is not None and words[:2] == ["+", "LAYER"] and len(words) >= 5 and words[3] == "WIDTH":
                    rule[words[2]] = int(words[4])
                continue
            if current is None:
                if words[:1] == ["-"] and len(words) >= 2 and words[1] in wanted:
                    current = words[1]
                    statements[current] = words[2:]
                    if stripped.endswith(";"):
                        current = None
                continue
            statements[current].extend(words)
            if stripped.endswith(";"):
                current = None
    return statements, rules


def parse_wiring(net, tokens, units, widths, rules):
    """Wire paths (layer, points, width, end extensions), patches (layer, box) and via points of one net's routing,
    in DEF units."""
    rule = None
    for index, token in enumerate(tokens[:-1]):
        if token == "+" and tokens[index + 1] == "NONDEFAULTRULE":
            rule = rules.get(tokens[index + 2])
            if rule is None:
                raise ValueError(f"net {net}: rule {tokens[index + 2]} is not in NONDEFAULTRULES")
    starts = [index + 2 for index, token in enumerate(tokens[:-1])
              if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER")]
    wires = []
    vias = []
    rects = []
    for start in starts:
        index = start
        while True:
            layer = tokens[index]
            if layer not in widths:
                raise ValueError(f"net {net}: unknown routing layer {layer}")
            index += 1
            width = round(widths[layer] * units)
            if rule and layer in rule:
                width = rule[layer]
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    width = round(widths[layer] * units)
                    index += 1
                else:
                    index += 2
            points = []
            extensions = []
            last = None
            after_via = False
            while tokens[index] not in ("NEW", ";", "+"):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3) or after_via:
                        raise ValueError(f"net {net}: cannot read point ( {' '.join(values)} ) on {layer}")
                    x = last[0] if values[0] == "*" and last else int(values[0])
                    y = last[1] if values[1] == "*" and last else int(values[1])
                    last = (x, y)
                    points.append(last)
                    extensions.append(int(values[2]) if len(values) == 3 else width // 2)
                    index = close + 1
                elif token == "MASK":
                    index += 2
                elif token == "RECT":
                    values = tokens[index + 2:index + 6]
                    if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise ValueError(f"net {net}: cannot read RECT on {layer}")
                    dx0, dy0, dx1, dy1 = (int(value) for value in values)
                    rects.append((layer, kdb.Box(last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
                    index += 7
                elif token == "VIRTUAL":
                    values = tokens[index + 2:index + 4]
                    if last is None or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                        raise ValueError(f"net {net}: cannot read VIRTUAL on {layer}")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if len(points) > 1:
                        wires.append((layer, points, width, extensions))
                    last = (x, y)
                    points = [last]
                    extensions = [width // 2]
                    index += 5
                else:
                    if last is None:
                        raise ValueError(f"net {net}: via {token} before any point")
                    # A point after a via would go on in the via's other layer, which is not looked up, so it
                    # fails as an unreadable point.
                    vias.append(last)
                    after_via = True
                    index += 1
                    if tokens[index] in ORIENTS:
                        index += 1
            if len(points) > 1:
                wires.append((layer, points, width, extensions))
            if tokens[index] != "NEW":
                break
            index += 1
    return wires, rects, vias


# Drawing

def nice_length(span):
    raw = span / 6
    power = 10 ** math.floor(math.log10(raw))
    return max(step * power for step in (1, 2, 5) if step * power <= raw)


def png_size(path):
    with open(path, "rb") as png:
        header = png.read(24)
    if header[:8] != b"\x89PNG\r\n\x1a\n" or header[12:16] != b"IHDR":
        raise ValueError(f"{path} is not a PNG file")
    return struct.unpack(">II", header[16:24])


def cell_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["location"][0] / units
    y = component["location"][1] / units
    return kdb.DBox(x, y, x + width, y + height)


def spare_box(box, least=MIN_SPARE_UM):
    half_w = max(box.width(), least) / 2
    half_h = max(box.height(), least) / 2
    centre = box.center()
    return kdb.DBox(centre.x - half_w, centre.y - half_h, centre.x + half_w, centre.y + half_h)


class Picture:
    def __init__(self, view, width):
        self.view = view
        self.width = width
        self.scale = view.width() / width
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("eco")
        self.layers = {name: self.layout.layer(style[0], 0) for name, style in STYLES.items()}
        self.text_height = TEXT_PX * self.scale

    def box(self, name, box):
        self.top.shapes(self.layers[name]).insert(box.to_itype(self.layout.dbu))

    def text(self, string, x, y, height=None):
        height = height or self.text_height
        # The font draws one pixel strokes, so each text is drawn twice a pixel apart to make it bold.
        for shift in (0, self.scale):
            text = kdb.DText(string, kdb.DTrans(kdb.DVector(x + shift, y)))
            text.size = height
            text.font = TEXT_FONT
            text.halign = kdb.HAlign.HAlignLeft
            text.valign = kdb.VAlign.VAlignBottom
            self.top.shapes(self.layers["text"]).insert(text)
        return kdb.DBox(x, y, x + len(string) * TEXT_ADVANCE * height, y + height)

    def save(self, path, bottom):
        target = kdb.DBox(self.view.left, bottom, self.view.right, self.view.top)
        height = round(target.height() / self.scale)
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        by_layer = {style[0]: style for style in STYLES.values()}
        entry = view.begin_layers()
        while not entry.at_end():
            properties = entry.current().dup()
            _, fill, frame, dither = by_layer[properties.source_layer]
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            # A frame on the text layer would mark each text's origin with a dot.
            properties.width = 0 if properties.source_layer == STYLES["text"][0] else 1
            view.set_layer_properties(entry, properties)
            entry.next()
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.zoom_box(target)
        view.save_image_with_options(path, self.width, height, 1, 1, 1, target, False)


def draw(args, layout, masters, die, view, title, used, wires, out):
    picture = Picture(view, args.width)
    units = layout.units
    dbu = picture.layout.dbu

    # Die, memories and cells
    picture.box("die", kdb.DBox(*die))
    used_names = {name for name, _ in used}
    for name, component in layout.components.items():
        if component["location"] is None or name in used_names:
            continue
        master = component["master"]
        if PHYSICAL.match(master):
            continue
        box = cell_box(component, masters, units)
        if not box.overlaps(view):
            continue
        picture.box("memory" if masters[master]["class"] == "BLOCK" else "cell", box)

    # Rerouted nets, at least MIN_WIRE_PX wide
    least = round(MIN_WIRE_PX * picture.scale / dbu)
    shown_nets = 0
    for net, (paths, rects, vias) in wires.items():
        inside = False
        for layer, points, width, extensions in paths:
            drawn = max(width, least)
            grow = (drawn - width) // 2
            path = kdb.Path([kdb.Point(*point) for point in points], drawn,
                            extensions[0] + grow, extensions[-1] + grow)
            inside |= path.bbox().to_dtype(dbu).overlaps(view)
            picture.top.shapes(picture.layers[LAYER_GROUPS[layer]]).insert(path)
        for layer, rect in rects:
            picture.top.shapes(picture.layers[LAYER_GROUPS[layer]]).insert(rect.enlarged(least // 2))
        for x, y in vias:
            picture.top.shapes(picture.layers["via"]).insert(kdb.Box(kdb.Point(x, y), kdb.Point(x, y))
                                                             .enlarged(round(least * 0.6)))
        shown_nets += inside

    # Used spares, numbered as in the legend
    taken = []
    shown_spares = 0
    spare_size = max(MIN_SPARE_UM, MIN_SPARE_PX * picture.scale)
    for number, (name, _) in enumerate(used, 1):
        real = cell_box(layout.components[name], masters, units)
        box = spare_box(real, spare_size)
        picture.box("spare", box)
        if not box.overlaps(view):
            continue
        shown_spares += 1
        label = str(number)
        size = LABEL_PX * picture.scale
        label_w = len(label) * TEXT_ADVANCE * size
        for row in range(12):
            level = row // 2
            if row % 2 == 0:
                y = box.top + (0.3 + 1.3 * level) * size
            else:
                y = box.bottom - (1.3 + 1.3 * level) * size
            spot = kdb.DBox(box.center().x - label_w / 2, y, box.center().x + label_w / 2, y + size)
            if not any(spot.enlarged(0.2 * size, 0.2 * size).overlaps(other) for other in taken):
                break
        taken.append(spot)
        picture.text(label, spot.left, spot.bottom, size)
        if level:
            ends = (box.top, spot.bottom) if row % 2 == 0 else (box.bottom, spot.top)
            leader = kdb.DPath([kdb.DPoint(box.center().x, end) for end in ends], size * 0.08)
            picture.top.shapes(picture.layers["text"]).insert(leader.to_itype(dbu))

    # Legend below the picture
    size = picture.text_height
    line = 1.7 * size
    left = view.left + size
    y = view.bottom - 1.5 * line
    picture.text(title, left, y)
    bar = nice_length(view.width())
    right = view.right - size
    picture.box("text", kdb.DBox(right - bar, y + 0.35 * size, right, y + 0.65 * size))
    scale_label = f"{bar:g} um"
    picture.text(scale_label, right - bar - (len(scale_label) * TEXT_ADVANCE + 1) * size, y)
    y -= line
    x = left
    for style, label in LEGEND:
        if (style == "spare" and not used) or (style in LAYER_GROUPS.values() or style == "via") and not wires:
            continue
        picture.box(style, kdb.DBox(x, y, x + size, y + size))
        x = picture.text(label, x + 1.4 * size, y).right + 1.5 * size
    notes = []
    if args.used:
        notes.append(f"{len(used)} used spares, {shown_spares} in view.")
    if args.nets:
        notes.append(f"{len(wires)} rerouted nets, {shown_nets} in view.")
    if used:
        notes.append(f"Spares are drawn at least {spare_size:.1f} um wide.")
    if wires:
        notes.append(f"Wires are drawn at least {least * dbu:.2f} um wide.")
    notes.append("Fill, decap and tap cells are not drawn.")
    entries = [f"{number} {unescape(name)}" + (f" ({role})" if role else "")
               for number, (name, role) in enumerate(used, 1)]
    columns = int((view.width() - 2 * size) / (TEXT_ADVANCE * size))
    for row in wrap(" ".join(notes).split(" "), " ", columns) + wrap(entries, "    ", columns):
        y -= line
        picture.text(row, left, y)
    picture.save(out, y - 0.8 * line)
    return shown_spares, shown_nets


def wrap(items, gap, columns):
    rows = []
    row = ""
    for item in items:
        if row and len(row) + len(gap) + len(item) > columns:
            rows.append(row)
            row = ""
        row = f"{row}{gap}{item}" if row else item
    return rows + [row] if row else rows


def parse_area(text):
    words = re.split(r"[\s,:]+", text.strip())
    label = ""
    if len(words) == 5:
        label, words = words[0], words[1:]
    try:
        x0, y0, x1, y1 = (float(word) for word in words)
    except ValueError:
        raise argparse.ArgumentTypeError(f"area is 'x0 y0 x1 y1' or 'name:x0,y0,x1,y1' in um: {text}")
    if x1 <= x0 or y1 <= y0:
        raise argparse.ArgumentTypeError(f"area {text} is empty")
    return label, kdb.DBox(x0, y0, x1, y1)


def suffixed(path, number):
    stem, extension = os.path.splitext(path)
    return f"{stem}_{number}{extension or '.png'}"


def layout_name(path):
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                return words[1]
            if words[:1] == ["COMPONENTS"]:
                break
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed block")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEF files")
    parser.add_argument("--used", help="used spares, one a line, with an optional tab and new role")
    parser.add_argument("--nets", help="rerouted nets, one a line")
    place = parser.add_mutually_exclusive_group()
    place.add_argument("--area", action="append", type=parse_area, default=[],
                       help="'[name] x0 y0 x1 y1' or 'name:x0,y0,x1,y1' in um; given twice or more, the pictures are "
                            "OUT_1, OUT_2 and so on")
    place.add_argument("--whole", action="store_true", help="the whole block")
    parser.add_argument("--width", type=int, default=1800, help=f"pixels, at least {MIN_WIDTH_PX}")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()
    if args.width < MIN_WIDTH_PX:
        parser.error(f"--width {args.width} is below {MIN_WIDTH_PX} pixels")
    if not args.whole and not args.area and not (args.used or args.nets):
        parser.error("the default area needs --used or --nets")
    start = time.monotonic()

    try:
        masters = read_lefs(args.lef)
        widths = read_layer_widths(args.lef)
        used_list = read_used(args.used) if args.used else []
        net_list = read_nets(args.nets) if args.nets else []
        layout = read_def(args.def_file, masters)
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1
    die = read_die(args.def_file, layout.units)
    failures = []
    if die is None:
        failures.append(f"{args.def_file}: no DIEAREA rectangle")
    for path, items in ((args.used, used_list), (args.nets, net_list)):
        if path and not items:
            failures.append(f"{path} lists nothing")

    roles = dict(used_list)
    names, missing = match_names([name for name, _ in used_list], layout.components, "instance")
    failures += missing
    used = [(name, roles.get(name, roles.get(unescape(name), ""))) for name in names]
    for name, _ in used:
        if layout.components[name]["location"] is None:
            failures.append(f"instance {name} is not placed")
    nets, missing = match_names(net_list, layout.nets, "net")
    failures += missing

    wires = {}
    if nets:
        try:
            statements, rules = read_wiring(args.def_file, set(nets))
            for net in nets:
                wires[net] = parse_wiring(net, statements.get(net, [";"]), layout.units, widths, rules)
                if not wires[net][0] and not wires[net][1]:
                    failures.append(f"net {net} has no routed wires in the DEF")
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"wiring: {error}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"read {args.def_file}: {len(layout.components)} components, {len(used)} used spares, "
          f"{len(wires)} rerouted nets in {time.monotonic() - start:.1f} s")

    die_box = kdb.DBox(*die)
    design = os.path.basename(args.def_file)
    if args.whole:
        views = [("whole block", die_box.enlarged(die_box.width() * 0.01, die_box.width() * 0.01))]
    elif args.area:
        views = args.area
    else:
        around = kdb.DBox()
        for name, _ in used:
            around += spare_box(cell_box(layout.components[name], masters, layout.units))
        for paths, _, _ in wires.values():
            for _, points, _, _ in paths:
                for x, y in points:
                    around += kdb.DPoint(x / layout.units, y / layout.units)
        views = [("ECO", around.enlarged(MARGIN_UM, MARGIN_UM) & die_box)]

    outside = [view for _, view in views if not view.overlaps(die_box)]
    if outside:
        for view in outside:
            print(f"FAIL area {view} is outside the die {die_box}")
        return 1

    for number, (label, view) in enumerate(views, 1):
        out = suffixed(args.out, number) if len(views) > 1 else args.out
        title = f"{layout_name(args.def_file)} {design}   {label or f'area {number}'}: " \
                f"x {view.left:.1f} to {view.right:.1f}, y {view.bottom:.1f} to {view.top:.1f} um"
        shown_spares, shown_nets = draw(args, layout, masters, die, view, title, used, wires, out)
        width, height = png_size(out)
        if width < MIN_WIDTH_PX:
            print(f"FAIL {out}: {width} pixels wide")
            return 1
        print(f"wrote {out}: {width} x {height} px, {shown_spares} used spares and {shown_nets} rerouted nets "
              f"in view")
    print(f"done in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
