#!/usr/bin/env python3
"""Holds the layout settings and the placed design of amber_ofu to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
HALO = 2.0
MIN_PIN_CHANNEL = 10.0
TOP_LAYER = 7
CHAINS = 8
BUFFER = re.compile(r"^(BUF|HB|INV|CKINVDC)")
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
MACROS = {
    "cur_store0": ("fakeram_256x64", "MY"),
    "cur_store1": ("fakeram_256x64", "MY"),
    "ref_bank0": ("fakeram_256x128", "R180"),
    "ref_bank1": ("fakeram_256x128", "MX"),
    "ref_bank2": ("fakeram_256x128", "R180"),
    "ref_bank3": ("fakeram_256x128", "MX"),
    "vec_store0": ("fakeram_256x64", "R0"),
    "vec_store1": ("fakeram_256x64", "R0"),
}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass " if ok else "FAIL ") + text)
        if not ok:
            self.failures += 1


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_config(path, outline):
    """Settings of one outline: the branches of ifeq ($(OUTLINE),...) that it takes."""
    settings = {"OUTLINE": outline}
    taken = [True]
    with open(path) as config:
        for line in config:
            condition = re.match(r"^\s*ifeq\s+\(\$\(OUTLINE\),\s*(\w+)\)", line)
            if condition:
                taken.append(taken[-1] and condition.group(1) == outline)
                continue
            if re.match(r"^\s*else\b", line):
                taken[-1] = taken[-2] and not taken[-1]
                continue
            if re.match(r"^\s*endif\b", line):
                taken.pop()
                continue
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and taken[-1]:
                settings[match.group(1)] = match.group(2)
    if len(taken) != 1:
        raise ValueError(f"{path}: unbalanced ifeq and endif")
    return settings


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set(), "net_layers": set(), "sections": set()}
    with open(path) as text:
        content = text.read()
    statements = content.split(";")
    section = None
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            design["sections"].add(section)
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            x, y, columns, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + columns * step))
        elif section == "COMPONENTS" and words[0] == "-":
            name = words[1].replace("\\", "")
            entry = {"master": words[2], "placed": None, "orient": None}
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["placed"] = (int(words[i + 2]), int(words[i + 3]))
                    entry["orient"] = words[i + 5]
            design["components"][name] = entry
        elif section == "PINS" and words[0] == "-":
            entry = {"net": words[words.index("NET") + 1].replace("\\", "") if "NET" in words else None,
                     "direction": None, "layers": set(), "placed": None, "use": None}
            for i, word in enumerate(words):
                if word == "DIRECTION":
                    entry["direction"] = words[i + 1]
                elif word == "USE":
                    entry["use"] = words[i + 1]
                elif word == "LAYER":
                    entry["layers"].add(words[i + 1])
                elif word in ("PLACED", "FIXED"):
                    entry["placed"] = (int(words[i + 2]), int(words[i + 3]))
            design["pins"][words[1].replace("\\", "")] = entry
        elif section == "NETS" and words[0] == "-":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][words[1].replace("\\", "")] = [(a.replace("\\", ""), b.replace("\\", ""))
                                                         for a, b in connections]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
                design["net_layers"].add(layer)
        elif section == "SPECIALNETS" and words[0] == "-":
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
                design["special_layers"].add(layer)
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def core_box(design):
    """Core in um: the rows' extent, with the row height from their pitch."""
    rows = design["rows"]
    units = design["units"]
    heights = sorted({y for _, y, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    return (min(x for x, _, _ in rows) / units, heights[0] / units,
            max(end for _, _, end in rows) / units, (heights[-1] + pitch) / units)


def check_settings(report, settings):
    report.check(settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"routing layers end at M7 (MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')})")
    # The outline is frozen: the utilization of the netlist in it is checked on the floorplan
    core = [float(word) for word in settings.get("CORE_AREA", "").split()]
    report.check(len(core) == 4 and bool(settings.get("DIE_AREA")),
                 f"outline frozen (DIE_AREA {settings.get('DIE_AREA')}, CORE_AREA {settings.get('CORE_AREA')})")
    if len(core) == 4:
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        report.check(abs(aspect - ASPECT) < 0.01, f"core 3 wide by 2 high (CORE_AREA aspect {aspect:.3f})")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = settings.get(name)
        report.check(value is not None and float(value) >= HALO, f"macro keep-out {name} {value} um")
    report.check("DFFHQx4" in settings.get("DONT_USE_CELLS", ""),
                 "DFFHQx4, which has no scan twin, is kept out")


def check_utilization(report, floorplan, settings, synth_area):
    rule = float(settings["FLOORPLAN_UTILIZATION"])
    report.check(synth_area > 0, f"synthesized area {synth_area:.1f} um2")
    if not floorplan["rows"] or not floorplan["die"]:
        report.check(False, "floorplan DEF has rows and a die area")
        return
    x0, y0, x1, y1 = core_box(floorplan)
    width = x1 - x0
    height = y1 - y0
    utilization = 100.0 * synth_area / (width * height)
    report.check(abs(utilization - rule) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {utilization:.1f} %, the {settings['OUTLINE']} outline's rule "
                 f"{rule:g} % (core {width:.2f} x {height:.2f} um)")
    report.check(abs(width / height - ASPECT) < 0.02, f"core aspect {width / height:.3f}, wider than tall")


def macro_boxes(report, design, masters):
    units = design["units"]
    boxes = {}
    for name, entry in design["components"].items():
        master = masters.get(entry["master"])
        if not master or master["class"] != "BLOCK":
            continue
        key = next((role for role in MACROS if re.search(role[:-1] + r"_?" + role[-1] + r"\b", name)), None)
        if key is None:
            report.check(False, f"macro {name} has a known role")
            continue
        if entry["placed"] is None:
            report.check(False, f"macro {name} is placed")
            continue
        width, height = master["size"]
        if ORIENT.get(entry["orient"], "") in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = entry["placed"][0] / units, entry["placed"][1] / units
        boxes[key] = {"name": name, "master": entry["master"], "orient": ORIENT.get(entry["orient"], "?"),
                      "box": (x, y, x + width, y + height)}
    return boxes


def check_macros(report, design, masters, settings):
    if not design["rows"] or not design["die"]:
        report.check(False, "placed DEF has rows and a die area")
        return {}
    core_x0, core_y0, core_x1, _ = core_box(design)
    boxes = macro_boxes(report, design, masters)
    report.check(len(boxes) == len(MACROS), f"{len(boxes)} of {len(MACROS)} macros found")
    if len(boxes) != len(MACROS):
        return boxes
    for role, (master, orient) in MACROS.items():
        macro = boxes[role]
        report.check(macro["master"] == master and macro["orient"] == orient,
                     f"{macro['name']} is {macro['master']} in {macro['orient']}, expected {master} in {orient}")
        x0, y0, x1, _ = macro["box"]
        report.check(x0 >= core_x0 - 0.001 and x1 <= core_x1 + 0.001 and y0 >= core_y0 - 0.001,
                     f"{macro['name']} lies inside the core")
    south = ["cur_store0", "ref_bank0", "ref_bank1", "ref_bank2", "ref_bank3", "vec_store1"]
    for role in south:
        report.check(abs(boxes[role]["box"][1] - core_y0) <= 0.05,
                     f"{boxes[role]['name']} is flush with the south edge ({boxes[role]['box'][1] - core_y0:.3f} um)")
    for lower, upper in (("cur_store0", "cur_store1"), ("vec_store1", "vec_store0")):
        report.check(-0.001 <= boxes[upper]["box"][1] - boxes[lower]["box"][3] <= 0.1
                     and abs(boxes[upper]["box"][0] - boxes[lower]["box"][0]) <= 0.001,
                     f"{boxes[upper]['name']} stands on {boxes[lower]['name']}")
    order = ["cur_store0", "ref_bank0", "ref_bank1", "ref_bank2", "ref_bank3", "vec_store1"]
    gaps = [boxes[b]["box"][0] - boxes[a]["box"][2] for a, b in zip(order, order[1:])]
    west_strip = float(settings["FLOORPLAN_WEST_STRIP"])
    bank_channel = float(settings["FLOORPLAN_BANK_CHANNEL"])
    west = boxes["cur_store0"]["box"][0] - core_x0
    report.check(abs(west - west_strip) <= 0.5, f"west strip {west:.2f} um, set to {west_strip:g} um")
    report.check(gaps[0] >= MIN_PIN_CHANNEL, f"current store pin channel {gaps[0]:.2f} um")
    report.check(abs(gaps[1] - bank_channel) <= 0.05, f"channel of banks 0 and 1 {gaps[1]:.2f} um")
    report.check(-0.001 <= gaps[2] <= 0.05, f"banks 1 and 2 back to back ({gaps[2]:.3f} um)")
    report.check(abs(gaps[3] - bank_channel) <= 0.05, f"channel of banks 2 and 3 {gaps[3]:.2f} um")
    report.check(gaps[4] >= MIN_PIN_CHANNEL, f"vector store pin channel {gaps[4]:.2f} um")
    report.check(abs(boxes["vec_store1"]["box"][2] - core_x1) <= 0.05, "vector stores flush with the east edge")
    band = core_box(design)[3] - max(boxes[role]["box"][3] for role in ("ref_bank0", "ref_bank1", "ref_bank2", "ref_bank3"))
    band_floor = float(settings["FLOORPLAN_BAND_FLOOR"])
    report.check(band - HALO >= band_floor, f"band above the banks {band - HALO:.2f} um, floor {band_floor:g} um")
    return boxes


def check_halos(report, design, masters, boxes):
    units = design["units"]
    intruders = []
    for name, entry in design["components"].items():
        master = masters.get(entry["master"])
        if not master or master["class"] != "CORE" or entry["placed"] is None:
            continue
        width, height = master["size"]
        x0, y0 = entry["placed"][0] / units, entry["placed"][1] / units
        for macro in boxes.values():
            mx0, my0, mx1, my1 = macro["box"]
            if x0 < mx1 + HALO - 0.001 and x0 + width > mx0 - HALO + 0.001 \
                    and y0 < my1 + HALO - 0.001 and y0 + height > my0 - HALO + 0.001:
                intruders.append(f"{name} at {macro['name']}")
    report.check(not intruders, f"no cell within {HALO} um of a macro" +
                 (f": {len(intruders)}, such as {', '.join(intruders[:3])}" if intruders else ""))


def check_pins(report, design, boxes):
    units = design["units"]
    if not design["die"] or "PINS" not in design["sections"]:
        report.check(False, "placed DEF has pins")
        return
    x0, y0, x1, y1 = [value / units for value in design["die"]]
    vector_floor = max(boxes[role]["box"][3] for role in ("vec_store0", "vec_store1")) if boxes else y0
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["placed"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["placed"][0] / units, pin["placed"][1] / units
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        expected = "west" if name.startswith("pix_") else "east" if name.startswith("vec_") else "north"
        if side != expected:
            wrong.append(f"{name} {side}")
        elif expected == "east" and y < vector_floor:
            wrong.append(f"{name} below the vector stores")
        if any(layer_number(layer) > TOP_LAYER for layer in pin["layers"]):
            wrong.append(f"{name} on {pin['layers']}")
    report.check(not wrong, "pix_ pins west, vec_ pins east above the vector stores, the others north" +
                 (f": {', '.join(wrong[:5])}" if wrong else ""))
    supply_layers = set()
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers |= pin["layers"]
    report.check(supply_layers == {"M7"}, f"supply pins on {sorted(supply_layers)}, expected M7 alone")


def check_layers(report, design):
    high = sorted(layer for layer in design["special_layers"] | design["net_layers"] if layer_number(layer) > TOP_LAYER)
    report.check("SPECIALNETS" in design["sections"], "power grid present")
    report.check(not high, "nothing drawn above M7" + (f": {high}" if high else ""))


def check_chains(report, design, masters):
    components = design["components"]
    pins = design["pins"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            if comp == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            net_of[(comp, pin)] = net
            master = masters.get(components.get(comp, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))

    def master_of(comp):
        return components.get(comp, {}).get("master", "")

    def source(comp, pin):
        net = net_of.get((comp, pin))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            origin, origin_pin = driver[net]
            if origin == "PIN":
                return origin_pin
            name = master_of(origin)
            if name.startswith("ICG"):
                net = net_of.get((origin, "CLK"))
            elif BUFFER.match(name):
                net = net_of.get((origin, "A"))
            else:
                return origin
        return None

    def scan_loads(net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for comp, pin in loads.get(current, []):
                if comp == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((comp, pin))
                elif pin == "A" and BUFFER.match(master_of(comp)):
                    output = net_of.get((comp, "Y"))
                    if output:
                        pending.append(output)
        return found

    flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")}
    report.check(bool(flops), f"{len(flops)} scan flops")
    plain = [name for name, entry in components.items() if re.match(r"^(DFF|DHL|DLL)", entry["master"])]
    report.check(not plain, "no flop without scan" + (f": {plain[:3]}" if plain else ""))
    if "NETS" not in design["sections"]:
        report.check(False, "placed DEF has nets")
        return
    clock = {flop: source(flop, "CLK") for flop in flops}
    first_stages = {flop for flop in flops if source(flop, "D") in ("rst_core_n", "rst_ctrl_n")}
    on_chain = set()
    for index in range(CHAINS):
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        net = pins.get(port_in, {}).get("net")
        chain = []
        ending = None
        while net is not None and len(chain) <= len(flops):
            found = scan_loads(net)
            if len(found) != 1:
                ending = f"{len(found)} scan loads on net {net}"
                break
            comp, pin = found[0]
            if comp == "PIN":
                ending = pin
                break
            chain.append(comp)
            net = net_of.get((comp, "QN"))
        domains = {clock.get(flop) for flop in chain}
        expected = "clk_ctrl" if index == 0 else "clk_core"
        report.check(ending == port_out and chain,
                     f"chain {index}: {port_in} through {len(chain)} flops to {ending}")
        report.check(domains == {expected}, f"chain {index} holds {expected} flops only ({sorted(map(str, domains))})")
        report.check(not chain or chain[-1] not in first_stages,
                     f"chain {index} does not end on a synchronizer's first stage")
        repeated = on_chain.intersection(chain)
        report.check(not repeated, f"chain {index} shares no flop with another chain")
        on_chain.update(chain)
    missing = flops - on_chain
    report.check(not missing, "every scan flop is on a chain" + (f": {len(missing)} are not" if missing else ""))
    enables = [name for name, entry in components.items() if re.match(r"^(SDFH|ICG)", entry["master"])]
    open_enables = [name for name in enables if source(name, "SE") != "scan_en"]
    report.check(not open_enables, f"scan_en reaches the SE pin of {len(enables) - len(open_enables)} of "
                 f"{len(enables)} scan flops and clock gates")
    tree = {driver[net_of[(name, "SE")]][0] for name in enables if (name, "SE") in net_of
            and net_of[(name, "SE")] in driver}
    report.check(len(tree) > 1 or not enables, f"scan_en is buffered, {len(tree)} drivers at the SE pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    parser.add_argument("--outline", required=True, choices=("compact", "full"), help="outline whose settings apply")
    parser.add_argument("--synth-area", type=float, help="cell and memory area of the synthesized netlist (um2)")
    parser.add_argument("--floorplan", help="DEF after macro placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs(args.lef)
        settings = read_config(args.config, args.outline)
        check_settings(report, settings)
        report.check(settings.get("FLOORPLAN_ARRANGEMENT") == "row",
                     f"macro arrangement {settings.get('FLOORPLAN_ARRANGEMENT')}, the south row that this check knows")
        if args.floorplan:
            check_utilization(report, read_def(args.floorplan), settings, args.synth_area or 0.0)
        placed = read_def(args.placed)
        boxes = check_macros(report, placed, masters, settings)
        check_halos(report, placed, masters, boxes)
        check_pins(report, placed, boxes)
        check_layers(report, placed)
        check_chains(report, placed, masters)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        report.check(False, f"check could not run: {error!r}")
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
