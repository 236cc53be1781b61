#!/usr/bin/env python3
"""Compares the flattened layers of two GDS files of amber_ofu and fails where a base layer changed."""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DEFAULT_MAP = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "KLayout", "asap7.lyp")
WORKERS = 4

# Layer classes by the layer's name in the kit's map, first match wins. Every name in the map must match one.
CLASSES = [
    ("metal", r"M[1-9]|V[1-9]",
     "metal and via masks of the router. M1 is also drawn in the cells, but a change on M1 or above "
     "is a metal-mask change"),
    ("base", r"n?well|pwell|fin|active|sdt|nselect|pselect",
     "front end drawn in the cells: wells, fins, diffusion, source-drain trench and implants"),
    ("base", r"gate|dummy|gcut",
     "gates, dummy gates and gate cuts drawn in the cells"),
    ("base", r"slvt|lvt|sramvt",
     "threshold-voltage layers drawn in the cells, so a change swaps a cell's flavour"),
    ("base", r"lig|lisd|v0",
     "middle of line: local interconnect to gate and to source-drain, and the V0 cut from it to M1. "
     "They are drawn only inside the cells and are never routed"),
    ("base", r"boundary|sramdrc|p_sub",
     "cell boundary, SRAM rule marker and substrate pin text of the cells"),
    ("base", r"text|comp",
     "component outlines of the placed cells (TEXT in the layer properties, COMP in the LEF/DEF map)"),
    ("base", r"die ?area",
     "die outline, which the floorplan fixes"),
]
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
LAYER_NAME = re.compile(r"^\s*(\d+)\s*/\s*(\d+)\s+(.*?)\s*$")
LAYER_SOURCE = re.compile(r"^(\d+)/(\d+)(?:@\d+)?$")
LEFDEF_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")

START = FINAL = None


class CheckError(Exception):
    pass


def classify(name):
    for group, (layer_class, pattern, reason) in enumerate(CLASSES):
        if re.fullmatch(pattern, name, re.I):
            return layer_class, group
    return None, None


def split_name(text):
    words = text.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return text, ""


def read_layer_map(path):
    """Returns {(layer, datatype): (name, purpose, source)} from the layer properties and the technology beside them."""
    entries = {}
    for properties in ElementTree.parse(path).iter("properties"):
        source = (properties.findtext("source") or "").strip()
        match = LAYER_SOURCE.match(source)
        if not match:
            continue
        key = (int(match[1]), int(match[2]))
        label = (properties.findtext("name") or "").strip()
        if not label:
            entries.setdefault(key, None)
            continue
        named = LAYER_NAME.match(label)
        if not named:
            raise CheckError(f"{path}: layer name '{label}' of {source} has no layer/datatype")
        if (int(named[1]), int(named[2])) != key:
            raise CheckError(f"{path}: layer name '{label}' disagrees with its source {source}")
        name, purpose = split_name(named[3])
        entries[key] = (name, purpose, os.path.basename(path))

    # names the layer properties leave empty, from the LEF/DEF layer map of the technology
    technology = os.path.splitext(path)[0] + ".lyt"
    if os.path.exists(technology):
        layer_map = ElementTree.parse(technology).findtext("reader-options/lefdef/layer-map") or ""
        for entry in LEFDEF_ENTRY.finditer(layer_map):
            key = (int(entry[2]), int(entry[3]))
            if entries.get(key) is None:
                name, _, purpose = entry[1].partition(".")
                entries[key] = (name, purpose.lower() or "drawing", os.path.basename(technology))
    return {key: value for key, value in entries.items() if value is not None}


def read_gds(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{path} has no cell {top}")
    return layout, cell


def flat_texts(layout, cell, index):
    texts = collections.Counter()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def flat_layer(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), collections.Counter()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    return db.Region(iterator), flat_texts(layout, cell, index)


def compare_layer(key):
    start_region, start_texts = flat_layer(*START, key)
    final_region, final_texts = flat_layer(*FINAL, key)
    difference = start_region ^ final_region
    text_changes = sum(((start_texts - final_texts) + (final_texts - start_texts)).values())
    box = difference.bbox()
    return key, {
        "polygons": difference.count(),
        "area": difference.area(),
        "bbox": None if box.empty() else (box.left, box.bottom, box.right, box.top),
        "texts": (sum(start_texts.values()), sum(final_texts.values())),
        "text_changes": text_changes,
    }


def used_layers(layout):
    keys = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def empty_placements(layout, top):
    """Placements of the empty child cells (the memories' GDS views), whose moves no layer would show."""
    placements = collections.Counter()
    for instance in top.each_inst():
        child = instance.cell
        if child.bbox().empty():
            for element in instance.cell_inst.each_trans():
                placements[(child.name, str(element))] += 1
    return placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the released layout")
    parser.add_argument("--final", required=True, help="GDS of the ECO layout")
    parser.add_argument("--top", default="amber_ofu")
    parser.add_argument("--layer-map", default=DEFAULT_MAP, help="KLayout layer properties of the kit (.lyp)")
    parser.add_argument("--report", help="table of every layer as TSV")
    arguments = parser.parse_args()

    global START, FINAL
    clock = time.monotonic()
    layer_map = read_layer_map(arguments.layer_map)
    START = read_gds(arguments.start, arguments.top)
    FINAL = read_gds(arguments.final, arguments.top)
    if START[0].dbu != FINAL[0].dbu:
        raise CheckError(f"database units differ: {START[0].dbu} and {FINAL[0].dbu}")
    dbu = START[0].dbu
    read_seconds = time.monotonic() - clock

    # classes of the map
    unclassified = sorted(f"{key[0]}/{key[1]} {name}" for key, (name, _, _) in layer_map.items()
                          if classify(name)[0] is None)
    print(f"Layer map: {arguments.layer_map} ({len(layer_map)} layers)")
    for group, (layer_class, pattern, reason) in enumerate(CLASSES):
        names = sorted({name for name, _, _ in layer_map.values() if classify(name)[1] == group})
        print(f"  {layer_class:5} {', '.join(names) or '(none in the map)'}: {reason}")

    # per-layer XOR of the flattened top cells
    keys = sorted(used_layers(START[0]) | used_layers(FINAL[0]))
    if not keys:
        raise CheckError(f"{arguments.start} and {arguments.final} hold no shapes")
    workers = min(WORKERS, len(keys))
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        results = dict(pool.map(compare_layer, keys, chunksize=1))
    compare_seconds = time.monotonic() - clock - read_seconds

    rows = []
    base_changed = []
    unnamed = []
    changed = 0
    for key in keys:
        result = results[key]
        name, purpose, _ = layer_map.get(key, ("-", "", ""))
        layer_class = classify(name)[0] if key in layer_map else "unnamed"
        if key not in layer_map:
            unnamed.append(f"{key[0]}/{key[1]}")
        shapes_changed = result["polygons"] > 0
        texts_changed = result["text_changes"] > 0
        if shapes_changed or texts_changed:
            changed += 1
            if layer_class == "base":
                base_changed.append(f"{key[0]}/{key[1]} {name} {purpose}".strip())
        bbox = "-" if result["bbox"] is None else "(" + " ".join(f"{value * dbu:.3f}" for value in result["bbox"]) + ")"
        rows.append({
            "layer": f"{key[0]}/{key[1]}",
            "name": f"{name} {purpose}".strip(),
            "class": layer_class or "unclassified",
            "changed": "yes" if shapes_changed or texts_changed else "no",
            "xor_area_um2": f"{result['area'] * dbu * dbu:.6f}",
            "xor_polygons": str(result["polygons"]),
            "xor_bbox_um": bbox,
            "texts": "-" if result["texts"] == (0, 0) else f"{result['texts'][0]}/{result['texts'][1]}",
            "text_changes": str(result["text_changes"]),
        })

    # shapes table, then the text layers
    columns = ["layer", "name", "class", "changed", "xor_area_um2", "xor_polygons", "text_changes", "xor_bbox_um"]
    widths = {column: max(len(column), *(len(row[column]) for row in rows)) for column in columns}
    print()
    print("  ".join(column.ljust(widths[column]) for column in columns))
    for row in rows:
        print("  ".join(row[column].ljust(widths[column]) for column in columns))
    text_rows = [row for row in rows if row["texts"] != "-"]
    print()
    print("Texts (start/final count, changed texts by string and position)")
    for row in text_rows:
        print(f"  {row['layer']:8} {row['name']:16} {row['class']:6} {row['texts']:>13} {row['text_changes']:>6} changed")

    # memories and other empty cells
    start_places = empty_placements(*START)
    final_places = empty_placements(*FINAL)
    moved_places = sorted({name for name, _ in (start_places - final_places) + (final_places - start_places)})
    print()
    print(f"Empty cells placed in {arguments.top}: {sum(start_places.values())} placements in the start, "
          f"compared by cell and transformation, {len(moved_places)} cells differ"
          + (f": {', '.join(moved_places)}" if moved_places else ""))

    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\t".join(columns + ["texts"]) + "\n")
            for row in rows:
                report.write("\t".join(row[column] for column in columns + ["texts"]) + "\n")

    print(f"Read {read_seconds:.1f} s, compared {len(keys)} layers in {compare_seconds:.1f} s on {workers} processes")
    failures = []
    if unclassified:
        failures.append(f"map layers not classified: {', '.join(unclassified)}")
    if unnamed:
        failures.append(f"layers the map does not name: {', '.join(unnamed)}")
    if base_changed:
        failures.append(f"base layer {', '.join(base_changed)} changed")
    if moved_places:
        failures.append(f"empty cell {', '.join(moved_places)} placed differently")
    if failures:
        print(f"FAIL gds layers: {'; '.join(failures)}")
        return 1
    print(f"PASS gds layers: {changed} changed, all metal or via")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, RuntimeError, OSError, ElementTree.ParseError) as error:
        print(f"FAIL gds layers: {error}")
        sys.exit(1)
