#!/usr/bin/env python3
"""Spare cells of a placed or routed block against the spare map that the scan stitching writes, and the map against
the plan of the spares step."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

REGIONS = ("grid", "channel", "control", "loader", "fill")
CLOCKS = ("clk_core", "clk_ctrl")
TIES = {"tie-high": "H", "tie-low": "L"}
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
               "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "STYLES",
                    "PROPERTYDEFINITIONS", "SCANCHAINS", "SLOTS", "PINPROPERTIES"}
SHOWN = 25


# Spare map

def read_map(path):
    clusters = {}
    spares = {}
    with open(path) as spare_map:
        for number, line in enumerate(spare_map, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            try:
                if fields[0] == "cluster" and len(fields) == 9:
                    box = tuple(float(value) for value in fields[5:9])
                    if fields[2] not in REGIONS or fields[1] in clusters:
                        raise ValueError
                    clusters[fields[1]] = {"region": fields[2], "centre": (float(fields[3]), float(fields[4])),
                                           "box": box}
                elif fields[0] == "spare" and len(fields) in (12, 13):
                    name, cluster, region, kind, master, x, y, orient, clock, chain_place, tied = fields[1:12]
                    used = len(fields) == 13
                    if used and (fields[12] != "used" or kind in TIES):
                        raise ValueError
                    if cluster not in clusters or clusters[cluster]["region"] != region or name in spares:
                        raise ValueError
                    if orient not in DEF_ORIENTS:
                        raise ValueError
                    chain = None
                    if kind == "flop":
                        if clock not in CLOCKS:
                            raise ValueError
                        chain = tuple(int(value) for value in chain_place.split(":"))
                        if len(chain) != 2:
                            raise ValueError
                    pins = dict(entry.split("=") for entry in tied.split(",")) if tied != "-" else {}
                    spares[name] = {"cluster": cluster, "region": region, "kind": kind, "master": master,
                                    "location": (float(x), float(y)), "orient": orient, "clock": clock,
                                    "chain": chain, "pins": pins, "used": used}
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{where}: cannot read map line: {line.strip()}") from None
    if not clusters or not spares:
        raise ValueError(f"{path}: no clusters or no spares")
    return clusters, spares


# Plan of the spares step: its clusters and the point each was intended for

def read_plan(path):
    clusters = {}
    intended = {}
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "cluster" and len(fields) == 9:
                    if fields[1] in clusters:
                        raise ValueError
                    clusters[fields[1]] = {"region": fields[2], "box": tuple(float(value) for value in fields[5:9])}
                elif fields[0] == "intended" and len(fields) == 5:
                    if fields[2] not in REGIONS or fields[1] in intended:
                        raise ValueError
                    intended[fields[1]] = {"region": fields[2], "point": (float(fields[3]), float(fields[4]))}
                elif fields[0] != "spare":
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read plan line: {line.strip()}") from None
    if not intended:
        raise ValueError(f"{path}: no intended points, so the plan cannot be compared")
    return clusters, intended


# Libraries

def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    masters[macro] = {"size": None, "class": None, "pins": {}, "use": {}}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and pin is None and len(words) >= 2:
                    pin = words[1]
                    masters[macro]["pins"][pin] = None
                    masters[macro]["use"][pin] = "SIGNAL"
                elif pin is not None and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1]
                elif pin is not None and words[0] == "USE":
                    masters[macro]["use"][pin] = words[1]
                elif words == ["END", pin]:
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    masters[macro]["class"] = words[1]
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words == ["END", macro]:
                    macro = None
    if not masters:
        raise ValueError("no MACRO in the LEF files")
    for master in masters.values():
        master["inputs"] = [pin for pin, direction in master["pins"].items()
                            if direction == "INPUT" and master["use"][pin] not in ("POWER", "GROUND")]
        master["outputs"] = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
    return masters


# Layout

class Layout:
    def __init__(self, masters):
        self.masters = masters
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.terminal = {}
        self.branches = {}

    def master(self, inst):
        return self.masters[self.components[inst]["master"]]

    def is_driver(self, terminal):
        inst, pin = terminal
        if inst == "PIN":
            return self.ports.get(pin) == "INPUT"
        return self.master(inst)["pins"].get(pin) == "OUTPUT"

    def drivers(self, net):
        return [terminal for terminal in self.nets.get(net, ()) if self.is_driver(terminal)]

    def net_of(self, inst, pin):
        return self.terminal.get((inst, pin))

    # Back from a net through buffers and inverters to the first other driver: (inst, pin) or ("PIN", port),
    # or None where a net has no single driver. Repair puts inverter pairs on scan nets as well as buffers,
    # and takes clock inverters (CKINVDC) for them too.
    def source(self, net):
        path = []
        for _ in range(256):
            drivers = self.drivers(net) if net else []
            if len(drivers) != 1:
                return None, path
            inst, pin = drivers[0]
            if inst == "PIN" or not REPEATER.match(self.components[inst]["master"]):
                return drivers[0], path
            inputs = self.master(inst)["inputs"]
            if len(inputs) != 1:
                return drivers[0], path
            path.append(inst)
            net = self.net_of(inst, inputs[0])
        return None, path

    def inversions(self, path):
        return sum(1 for inst in path if INVERTER.match(self.components[inst]["master"]))

    # Clock branch and port of a flop: back from its CLK through buffers and inverters (the clock tree's too) to
    # the nearest clock gate, which names the branch, and on through the gates to the port. A flop reached from
    # the port without a gate is on the port's free branch. None where the trace meets any other cell.
    def clock_branch(self, inst):
        if inst not in self.branches:
            self.branches[inst] = self.trace_clock(inst)
        return self.branches[inst]

    def trace_clock(self, inst):
        branch = None
        net = self.net_of(inst, "CLK")
        for _ in range(64):
            driver, _ = self.source(net)
            if driver is None:
                return None
            cell, pin = driver
            if cell == "PIN":
                return branch or f"free {pin}", pin
            if not CLOCK_GATE.match(self.components[cell]["master"]):
                return None
            branch = branch or cell
            net = self.net_of(cell, "CLK")
        return None

    def centre(self, inst):
        component = self.components[inst]
        if component["location"] is None:
            return None
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["location"][0] / self.units + width / 2, component["location"][1] / self.units + height / 2)

    # Forward from a net through buffers and inverters, to every load beyond them
    def loads(self, net):
        ends = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for terminal in self.nets[current]:
                if self.is_driver(terminal):
                    continue
                inst, pin = terminal
                if inst != "PIN" and REPEATER.match(self.components[inst]["master"]):
                    outputs = [self.net_of(inst, output) for output in self.master(inst)["outputs"]]
                    if len(outputs) == 1 and outputs[0]:
                        stack.append(outputs[0])
                        continue
                ends.append(terminal)
        return ends


def check_statement(tokens, where):
    if tokens[0] != "-" or len(tokens) < 2 or tokens[-1] != ";":
        raise ValueError(f"{where}: cannot read statement {' '.join(tokens[:6])}")


def add_component(layout, tokens, where):
    check_statement(tokens, where)
    if len(tokens) < 4:
        raise ValueError(f"{where}: component without a master")
    name, master = tokens[1], tokens[2]
    entry = {"master": master, "status": "UNPLACED", "location": None, "orient": None}
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("PLACED", "FIXED", "COVER", "FIRM"):
            words = tokens[index + 1:index + 7]
            if len(words) < 6 or words[1] != "(" or words[4] != ")":
                raise ValueError(f"{where}: cannot read the placement of {name}")
            entry["status"] = words[0]
            entry["location"] = (int(words[2]), int(words[3]))
            entry["orient"] = words[5]
    if name in layout.components:
        raise ValueError(f"{where}: component {name} twice")
    layout.components[name] = entry


def add_port(layout, tokens, where):
    check_statement(tokens, where)
    direction = None
    for index, token in enumerate(tokens[:-1]):
        if token == "DIRECTION" and tokens[index - 1] == "+":
            direction = tokens[index + 1]
            break
    layout.ports[tokens[1]] = direction


def read_def(path, masters):
    layout = Layout(masters)
    declared = {}
    section = None
    tokens = []
    net = None
    connection = None
    in_options = False
    ended = False
    with open(path) as design:
        for number, line in enumerate(design, 1):
            stripped = line.strip()
            if section == "NETS":
                # Wiring and options follow the connections and run to the closing semicolon, so their lines
                # are only scanned for it.
                if in_options:
                    if stripped.endswith(";"):
                        in_options = False
                        net = None
                    elif stripped.startswith("- "):
                        raise ValueError(f"{path}:{number}: net {net} is not closed")
                    continue
                if not stripped:
                    continue
                words = stripped.split()
                if net is None:
                    if words == ["END", "NETS"]:
                        section = None
                        continue
                    if words[0] != "-" or len(words) < 2:
                        raise ValueError(f"{path}:{number}: cannot read net line: {stripped[:80]}")
                    net = words[1]
                    if net in layout.nets:
                        raise ValueError(f"{path}:{number}: net {net} twice")
                    layout.nets[net] = []
                    words = words[2:]
                for word in words:
                    if connection is not None:
                        if word != ")":
                            connection.append(word)
                            continue
                        if len(connection) < 2 or connection[2:] not in ([], ["+", "SYNTHESIZED"]) \
                                or "*" in connection[:2]:
                            raise ValueError(f"{path}:{number}: cannot read connection ( {' '.join(connection)} )")
                        terminal = (connection[0], connection[1])
                        if terminal in layout.terminal:
                            raise ValueError(f"{path}:{number}: {' '.join(terminal)} is on two nets")
                        layout.nets[net].append(terminal)
                        layout.terminal[terminal] = net
                        connection = None
                    elif word == "(":
                        connection = []
                    elif word == "+":
                        in_options = not stripped.endswith(";")
                        if not in_options:
                            net = None
                        break
                    elif word == ";":
                        net = None
                        break
                    else:
                        raise ValueError(f"{path}:{number}: cannot read net {net} at {word}")
                continue

            if section in SKIPPED_SECTIONS:
                if stripped.split()[:2] == ["END", section]:
                    section = None
                continue

            if section in ("COMPONENTS", "PINS"):
                words = stripped.split()
                if words == ["END", section]:
                    if tokens:
                        raise ValueError(f"{path}:{number}: {section} ends inside a statement")
                    section = None
                    continue
                tokens.extend(words)
                if tokens and tokens[-1] == ";":
                    if section == "COMPONENTS":
                        add_component(layout, tokens, f"{path}:{number}")
                    else:
                        add_port(layout, tokens, f"{path}:{number}")
                    tokens = []
                continue

            words = stripped.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in SKIPPED_SECTIONS:
                section = words[0]
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
                section = words[0]
                declared[section] = int(words[1])
            elif words == ["END", "DESIGN"]:
                ended = True
            elif words[-1] == ";":
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
            else:
                raise ValueError(f"{path}:{number}: cannot read line: {stripped[:80]}")

    if not ended or section is not None:
        raise ValueError(f"{path}: ends before END DESIGN")
    if layout.units is None:
        raise ValueError(f"{path}: no UNITS line")
    found = {"COMPONENTS": layout.components, "PINS": layout.ports, "NETS": layout.nets}
    for name, items in found.items():
        if declared.get(name) != len(items):
            raise ValueError(f"{path}: {name} declares {declared.get(name)} and holds {len(items)}")

    unknown = sorted({entry["master"] for entry in layout.components.values()} - set(masters))
    if unknown:
        raise ValueError(f"{path}: masters not in the LEF files: {', '.join(unknown[:8])}")
    for net, terminals in layout.nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                if pin not in layout.ports:
                    raise ValueError(f"{path}: net {net} names port {pin}, which is not in PINS")
            elif inst not in layout.components:
                raise ValueError(f"{path}: net {net} names {inst}, which is not a component")
            elif pin not in layout.master(inst)["pins"]:
                raise ValueError(f"{path}: net {net} names pin {pin}, which {inst} has not")
    return layout


# Checks

def um(value):
    return f"{value:.3f}"


def check_placement(layout, spares):
    failures = []
    for name, spare in spares.items():
        component = layout.components.get(name)
        if component is None:
            failures.append(f"{name} is not in the DEF")
            continue
        if component["master"] != spare["master"]:
            failures.append(f"{name} resized: {spare['master']} in the map, {component['master']} in the DEF")
        x, y = (round(value * layout.units) for value in spare["location"])
        orient = DEF_ORIENTS[spare["orient"]]
        if component["location"] != (x, y) or component["orient"] != orient:
            where = "unplaced" if component["location"] is None else \
                f"({um(component['location'][0] / layout.units)}, {um(component['location'][1] / layout.units)}) " \
                f"{component['orient']}"
            failures.append(f"{name} moved: ({um(x / layout.units)}, {um(y / layout.units)}) {orient} in the map, "
                            f"{where} in the DEF")
        if component["status"] != "FIXED":
            failures.append(f"{name} is {component['status']}, not FIXED")
    for name in layout.components:
        if name.startswith("spare_c") and name not in spares:
            failures.append(f"{name} is not in the map")
    return f"{len(spares)} spares in the DEF, unsized, unmoved and FIXED", failures


def cluster_ties(spares):
    ties = defaultdict(dict)
    for name, spare in spares.items():
        if spare["kind"] in TIES:
            pin = TIES[spare["kind"]]
            ties[spare["cluster"]][spare["pins"].get(pin)] = (name, pin)
    return ties


def tie_failure(layout, spare, name, pin, net, ties):
    own = ties.get(spare["cluster"], {})
    if net not in own:
        return f"{name} {pin} is tied to {net} in the map, not to a tie of its own cluster {spare['cluster']}"
    tie, output = own[net]
    actual = layout.net_of(name, pin)
    if actual != net:
        return f"{name} {pin} is on {actual or 'no net'}, not {net}"
    if layout.net_of(tie, output) != net:
        return f"{name} {pin}: {net} is not driven by {tie} {output}"
    return None


# A spare that an ECO has used: every pin on a net of the design, none left on a tie
def used_failures(layout, spare, name, pins):
    failures = []
    for pin in pins:
        net = layout.net_of(name, pin)
        if net is None or len(layout.nets[net]) < 2:
            failures.append(f"{name} is marked used, but its {pin} is on {net or 'no net'} with nothing else")
        elif net in spare["pins"].values() or net.endswith(("_tie_low", "_tie_high")):
            failures.append(f"{name} is marked used, but its {pin} is still on the tie {net}")
    return failures


def check_gates(layout, spares):
    ties = cluster_ties(spares)
    failures = []
    count = 0
    for name, spare in spares.items():
        if spare["kind"] in TIES or spare["kind"] == "flop" or name not in layout.components:
            continue
        count += 1
        master = layout.master(name)
        if spare["used"]:
            failures.extend(used_failures(layout, spare, name, master["inputs"] + master["outputs"]))
            continue
        if set(spare["pins"]) != set(master["inputs"]):
            failures.append(f"{name}: the map ties {', '.join(sorted(spare['pins']))}, "
                            f"the master's inputs are {', '.join(master['inputs'])}")
        for pin in master["inputs"]:
            failure = tie_failure(layout, spare, name, pin, spare["pins"].get(pin), ties)
            if failure:
                failures.append(failure)
        for pin in master["outputs"]:
            net = layout.net_of(name, pin)
            if net and len(layout.nets[net]) > 1:
                others = [" ".join(terminal) for terminal in layout.nets[net] if terminal != (name, pin)]
                failures.append(f"{name} {pin} drives {net}: {', '.join(others[:4])}")
    used = sum(1 for spare in spares.values() if spare["used"] and spare["kind"] not in TIES and spare["kind"] != "flop")
    return f"{count} spare gates, {count - used} with every input on their own cluster's tie and no load, " \
        f"{used} used with every pin on the design's nets", failures


def check_ties(layout, spares):
    failures = []
    count = 0
    for name, spare in spares.items():
        if spare["kind"] not in TIES or name not in layout.components:
            continue
        count += 1
        pin = TIES[spare["kind"]]
        net = layout.net_of(name, pin)
        if net is None or net != spare["pins"].get(pin):
            failures.append(f"{name} {pin} is on {net or 'no net'}, not {spare['pins'].get(pin)}")
            continue
        for inst, other in layout.nets[net]:
            if inst == "PIN":
                failures.append(f"{net} reaches port {other}")
            elif inst not in spares or spares[inst]["cluster"] != spare["cluster"]:
                failures.append(f"{net} reaches {inst} {other}, which is not a spare of cluster {spare['cluster']}")
    return f"{count} tie nets hold only their own cluster's spares", failures


def trace_chains(layout):
    places = {}
    lengths = {}
    failures = []
    outs = sorted((int(SCAN_OUT.match(port).group(1)), port) for port in layout.ports if SCAN_OUT.match(port))
    if not outs:
        failures.append("no scan_out port")
    inverting = 0
    for index, port in outs:
        order = []
        on_chain = set()
        net = layout.net_of("PIN", port)
        complete = False
        while True:
            driver, path = layout.source(net)
            inverting += layout.inversions(path) % 2
            if driver is None:
                failures.append(f"chain {index}: net {net} has no single driver, {len(order)} flops from scan_out")
                break
            inst, pin = driver
            if inst == "PIN":
                complete = pin == f"scan_in[{index}]"
                if not complete:
                    failures.append(f"chain {index} starts at port {pin}")
                break
            if pin != "QN" or "SI" not in layout.master(inst)["pins"]:
                failures.append(f"chain {index} reaches {inst} {pin}, which is not a scan flop's QN")
                break
            if inst in places or inst in on_chain:
                failures.append(f"chain {index} reaches {inst} a second time")
                break
            order.append(inst)
            on_chain.add(inst)
            net = layout.net_of(inst, "SI")
        if complete:
            for place, inst in enumerate(reversed(order), 1):
                places[inst] = (index, place)
            lengths[index] = len(order)
    inputs = sum(1 for port in layout.ports if port.startswith("scan_in["))
    if len(lengths) != inputs:
        failures.append(f"{len(lengths)} chains traced, for {inputs} scan_in ports")
    off_chain = sorted(name for name, component in layout.components.items()
                       if "SI" in layout.masters[component["master"]]["pins"] and name not in places)
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain: {', '.join(off_chain[:4])}")
    summary = f"{len(lengths)} chains traced from scan_out to scan_in"
    if lengths:
        summary += f", {min(lengths.values())} to {max(lengths.values())} flops, {len(places)} in all, " \
            f"{inverting} hops through an odd number of inverters"
    return places, summary, failures


def check_flops(layout, spares, places):
    ties = cluster_ties(spares)
    failures = []
    count = 0
    for name, spare in spares.items():
        if spare["kind"] != "flop" or name not in layout.components:
            continue
        count += 1
        chain, place = spare["chain"]
        if spare["used"]:
            failures.extend(used_failures(layout, spare, name, ["D", "QN"]))
        else:
            failure = tie_failure(layout, spare, name, "D", spare["pins"].get("D"), ties)
            low = [tie for tie in ties.get(spare["cluster"], {}).values() if tie[1] == "L"]
            if failure:
                failures.append(failure)
            elif not low or layout.net_of(*low[0]) != layout.net_of(name, "D"):
                failures.append(f"{name} D is not on the tie-low net of cluster {spare['cluster']}")

        driver, path = layout.source(layout.net_of(name, "CLK"))
        if driver is None:
            failures.append(f"{name} CLK has no single driver, {len(path)} cells back")
        elif driver[0] != "PIN" and CLOCK_GATE.match(layout.components[driver[0]]["master"]):
            failures.append(f"{name} CLK is gated by {driver[0]}")
        elif driver != ("PIN", spare["clock"]):
            failures.append(f"{name} CLK comes from {' '.join(driver)}, not port {spare['clock']}")
        elif layout.inversions(path) % 2:
            failures.append(f"{name} CLK is inverted from {spare['clock']}")

        driver, path = layout.source(layout.net_of(name, "SE"))
        if driver != ("PIN", "scan_en"):
            failures.append(f"{name} SE comes from {' '.join(driver) if driver else 'no single driver'}, "
                            f"not port scan_en")
        elif layout.inversions(path) % 2:
            failures.append(f"{name} SE is inverted from scan_en")

        driver, _ = layout.source(layout.net_of(name, "SI"))
        if driver is None or not (driver == ("PIN", f"scan_in[{chain}]") or (
                driver[0] not in ("PIN", name) and driver[1] == "QN" and "SI" in layout.master(driver[0])["pins"])):
            failures.append(f"{name} SI comes from {' '.join(driver) if driver else 'no single driver'}, "
                            f"not another scan flop's QN or port scan_in[{chain}]")

        net = layout.net_of(name, "QN")
        ends = layout.loads(net) if net else []
        scan = [end for end in ends if end == ("PIN", f"scan_out[{chain}]") or (
            end[0] != "PIN" and end[1] == "SI" and places.get(end[0], (None,))[0] == chain)]
        # A used flop's QN also drives the new logic; its scan hop stays as it was.
        if len(scan) != 1 or (len(ends) != 1 and not spare["used"]):
            shown = ", ".join(" ".join(end) for end in ends[:4]) or "nothing"
            failures.append(f"{name} QN reaches {shown}, not one SI or scan_out of chain {chain}")

        if places.get(name) != (chain, place):
            actual = f"{places[name][0]}:{places[name][1]}" if name in places else "no chain"
            failures.append(f"{name} is at {actual} on the chains, {chain}:{place} in the map")
    used = sum(1 for spare in spares.values() if spare["used"] and spare["kind"] == "flop")
    return f"{count} spare flops ({count - used} tied low, {used} used), clocked ungated from their port, on " \
        f"scan_en and on their chain's place", failures


# Chain rules for the spare flops
# Chain 0 holds the clk_ctrl flops and no others. The clk_core spare flops are spread over the core chains, counts
# within one of each other, and the core chains' lengths are within one too. A clk_core spare never splits a gated
# run (its two neighbours on one clock gate's branch), and none of its hops is longer than the longest hop between
# two functional flops of its chain.

def chain_orders(places):
    orders = defaultdict(dict)
    for inst, (chain, place) in places.items():
        orders[chain][place] = inst
    return {chain: [order[place] for place in sorted(order)] for chain, order in orders.items()}


def check_chain_rules(layout, spares, places):
    failures = []
    orders = chain_orders(places)
    core_chains = sorted(chain for chain in orders if chain != 0)
    if 0 not in orders or not core_chains:
        failures.append(f"chains traced: {', '.join(map(str, sorted(orders))) or 'none'}, not chain 0 and core chains")
        return "", failures

    wrong = defaultdict(list)
    for inst, (chain, _) in sorted(places.items()):
        traced = layout.clock_branch(inst)
        if traced is None:
            wrong["no clock port"].append(inst)
        elif (traced[1] == "clk_ctrl") != (chain == 0):
            wrong[f"{traced[1]} on chain {chain}"].append(inst)
    for what, insts in wrong.items():
        failures.append(f"{len(insts)} flops with {what}: {', '.join(insts[:4])}")

    core_spares = {name for name, spare in spares.items() if spare["kind"] == "flop" and spare["clock"] == "clk_core"}
    counts = [sum(1 for inst in orders[chain] if inst in core_spares) for chain in core_chains]
    listed = ", ".join(map(str, counts))
    if max(counts) - min(counts) > 1:
        failures.append(f"clk_core spare flops on chains {core_chains[0]} to {core_chains[-1]}: {listed}, "
                        f"{max(counts) - min(counts)} apart")
    off = sorted(name for name in core_spares if places.get(name, (None,))[0] not in core_chains)
    if off:
        failures.append(f"{len(off)} clk_core spare flops on no core chain: {', '.join(off[:4])}")
    lengths = [len(orders[chain]) for chain in core_chains]
    if max(lengths) - min(lengths) > 1:
        failures.append(f"core chains of {min(lengths)} to {max(lengths)} flops, more than one apart")
    return f"chain 0 holds the {len(orders[0])} clk_ctrl flops; clk_core spare flops on chains {core_chains[0]} " \
        f"to {core_chains[-1]}: {listed}; core chains of {min(lengths)} to {max(lengths)} flops", failures


def check_runs(layout, spares, places):
    failures = []
    orders = chain_orders(places)
    core_spares = {name for name, spare in spares.items() if spare["kind"] == "flop" and spare["clock"] == "clk_core"}
    crossings = 0
    at_change = 0
    for chain, order in sorted(orders.items()):
        branches = []
        for inst in order:
            traced = layout.clock_branch(inst)
            if traced is None:
                failures.append(f"chain {chain}: the clock of {inst} reaches no clock gate or port")
            branches.append(traced[0] if traced else None)
        crossings += sum(1 for a, b in zip(branches, branches[1:]) if a != b)
        for place, inst in enumerate(order):
            if inst not in core_spares or place == 0 or place == len(order) - 1:
                continue
            before, after = branches[place - 1], branches[place + 1]
            if before is not None and before == after and not before.startswith("free "):
                failures.append(f"{inst} at {chain}:{place + 1} splits the gated run of {before}, between "
                                f"{order[place - 1]} and {order[place + 1]}")
            elif before != after:
                at_change += 1
    return f"{len(core_spares)} clk_core spare flops, none inside a gated run, {at_change} with neighbours on two clock " \
        f"branches; {crossings} hops between clock branches", failures


def check_hops(layout, spares, places):
    failures = []
    core_spares = {name for name, spare in spares.items() if spare["kind"] == "flop" and spare["clock"] == "clk_core"}
    ctrl_spares = {name for name, spare in spares.items() if spare["kind"] == "flop" and spare["clock"] == "clk_ctrl"}
    figures = []
    for chain, order in sorted(chain_orders(places).items()):
        centres = [layout.centre(inst) for inst in order]
        unplaced = [inst for inst, centre in zip(order, centres) if centre is None]
        if unplaced:
            failures.append(f"chain {chain}: {len(unplaced)} flops not placed, {', '.join(unplaced[:4])}")
            continue
        hops = [(abs(a[0] - b[0]) + abs(a[1] - b[1]), first, second)
                for a, b, first, second in zip(centres, centres[1:], order, order[1:])]
        own_spares = core_spares if chain else ctrl_spares
        functional = max((hop[0] for hop in hops if hop[1] not in spares and hop[2] not in spares), default=0.0)
        to_spares = [hop for hop in hops if hop[1] in own_spares or hop[2] in own_spares]
        longest = max((hop[0] for hop in to_spares), default=0.0)
        figures.append(f"{chain} {longest:.1f}/{functional:.1f}")
        if chain == 0:
            continue
        for length, first, second in to_spares:
            if length > functional:
                failures.append(f"chain {chain}: {first} to {second} {length:.1f} um, longer than the chain's "
                                f"longest functional hop {functional:.1f} um")
    return "longest hop to or from a spare flop / longest functional hop (um) by chain: " + ", ".join(figures) + \
        "; chain 0 is the clk_ctrl chain and is listed only", failures


def box_distance(x, y, box):
    x0, y0, x1, y1 = box
    return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)


def register_distances(layout, clusters, spares):
    boxes = [(cluster, entry["box"]) for cluster, entry in clusters.items()]
    distances = []
    unplaced = []
    for name, component in layout.components.items():
        if name in spares or not REGISTER.match(component["master"]):
            continue
        if component["location"] is None:
            unplaced.append(name)
            continue
        x, y = layout.centre(name)
        distance, cluster = min((box_distance(x, y, box), cluster) for cluster, box in boxes)
        distances.append((distance, name, cluster))
    return distances, unplaced


def check_reach(layout, clusters, spares, reach):
    distances, unplaced = register_distances(layout, clusters, spares)
    failures = [f"{name} is not placed" for name in unplaced]
    if not distances:
        failures.append("no register in the DEF")
        return "", failures
    distance, name, cluster = max(distances)
    region = clusters[cluster]["region"]
    summary = f"largest distance {distance:.2f} um, register {name}, cluster {cluster} ({region}), " \
        f"limit {reach:g} um, {len(distances)} registers"
    over = sum(1 for entry in distances if entry[0] > reach)
    if over:
        failures.insert(0, f"{over} registers beyond {reach:g} um, the farthest {name} at {distance:.2f} um "
                           f"from cluster {cluster} ({region})")
    return summary, failures


# Every intended cluster placed in the plan, and every planned cluster in the map with its region and box
def check_plan(clusters, spares, plan):
    planned, intended = plan
    failures = []
    for cluster, entry in sorted(intended.items(), key=lambda item: int(item[0])):
        if cluster not in planned or planned[cluster]["region"] != entry["region"]:
            failures.append(f"cluster {cluster} ({entry['region']}) was intended at ({um(entry['point'][0])}, "
                            f"{um(entry['point'][1])}) and is not in the plan")
    for cluster, entry in sorted(planned.items(), key=lambda item: int(item[0])):
        if cluster not in clusters:
            failures.append(f"cluster {cluster} ({entry['region']}) of the plan is not in the map")
        elif clusters[cluster]["region"] != entry["region"] or \
                any(abs(a - b) > 0.0005 for a, b in zip(clusters[cluster]["box"], entry["box"])):
            failures.append(f"cluster {cluster} is {entry['region']} at {entry['box']} in the plan, "
                            f"{clusters[cluster]['region']} at {clusters[cluster]['box']} in the map")
    for cluster in sorted(set(clusters) - set(planned), key=int):
        failures.append(f"cluster {cluster} ({clusters[cluster]['region']}) of the map is not in the plan")
    members = Counter(spare["cluster"] for spare in spares.values())
    for cluster in sorted(set(clusters) - set(members), key=int):
        failures.append(f"cluster {cluster} ({clusters[cluster]['region']}) has no spares in the map")
    shifts = [(box_distance(*intended[cluster]["point"], planned[cluster]["box"]), cluster)
              for cluster in intended if cluster in planned]
    shift, cluster = max(shifts, default=(0.0, "none"))
    return f"{len(intended)} clusters intended, {len(planned)} in the plan, {len(clusters)} in the map; largest " \
        f"distance from an intended point to its cluster {shift:.2f} um (cluster {cluster})", failures


# Groups of registers with clusters of their own (the control and the loader's framing registers): each needs a
# cluster of its own region and a number of clusters within reach of one of its registers.
def is_gate(kind):
    return kind != "flop" and kind not in TIES and not kind.startswith("buf")


def check_dense(layout, clusters, spares, groups, reach, least):
    failures = []
    figures = []
    gates = Counter(spare["cluster"] for spare in spares.values() if is_gate(spare["kind"]))
    for region, pattern in groups:
        near = re.compile(pattern)
        points = [layout.centre(name) for name, component in layout.components.items()
                  if name not in spares and near.search(name) and REGISTER.match(component["master"])]
        if not points:
            failures.append(f"no register matches {pattern}")
            continue
        if None in points:
            failures.append(f"{points.count(None)} of the {len(points)} {region} registers are not placed")
            continue
        within = [cluster for cluster, entry in clusters.items()
                  if min(box_distance(x, y, entry["box"]) for x, y in points) <= reach]
        own = sum(1 for cluster in within if clusters[cluster]["region"] == region)
        figures.append(f"{region} {len(within)} clusters ({own} {region}), {sum(gates[cluster] for cluster in within)} "
                       f"gates within {reach:g} um of {len(points)} registers")
        if not own:
            failures.append(f"no {region} cluster within {reach:g} um of the {len(points)} registers "
                            f"matching {pattern}")
        if len(within) < least:
            failures.append(f"{len(within)} clusters within {reach:g} um of the {len(points)} {region} registers, "
                            f"fewer than {least}")
    return "; ".join(figures), failures


def report_counts(layout, clusters, spares):
    by_region = Counter(entry["region"] for entry in clusters.values())
    print("clusters by region: " + ", ".join(f"{region} {by_region[region]}" for region in REGIONS)
          + f" ({len(clusters)})")
    kinds = Counter(spare["kind"] for spare in spares.values())
    print("spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.items()) + f" ({len(spares)})")
    regions = Counter(spare["region"] for spare in spares.values())
    print("spares by region: " + ", ".join(f"{region} {regions[region]}" for region in REGIONS))
    area = 0.0
    for name, spare in spares.items():
        master = layout.components[name]["master"] if name in layout.components else spare["master"]
        size = layout.masters.get(master, {}).get("size")
        if size is None:
            raise ValueError(f"no LEF size for {master}")
        area += size[0] * size[1]
    print(f"spare area: {area:.1f} um2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="spare map (spare_map.tsv)")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed block")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEF files")
    parser.add_argument("--reach-um", type=float, default=20.0, help="largest register distance to a cluster")
    parser.add_argument("--plan", help="plan of the spares step, with each cluster's intended point")
    parser.add_argument("--dense", nargs="+", default=[], metavar="REGION=PATTERN",
                        help="registers (by instance name) that need clusters of their own region within reach")
    parser.add_argument("--dense-min-clusters", type=int, default=1,
                        help="clusters within reach of each group of --dense registers")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        groups = []
        for entry in args.dense:
            region, _, pattern = entry.partition("=")
            if region not in REGIONS or not pattern:
                raise ValueError(f"--dense {entry}: not a region and a pattern")
            groups.append((region, pattern))
        masters = read_lefs(args.lef)
        clusters, spares = read_map(args.map)
        plan = read_plan(args.plan) if args.plan else None
        layout = read_def(args.def_file, masters)
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1
    print(f"read {args.def_file}: {len(layout.components)} components, {len(layout.nets)} nets "
          f"in {time.monotonic() - start:.1f} s")

    places, chain_summary, chain_failures = trace_chains(layout)
    rule_summary, rule_failures = check_chain_rules(layout, spares, places)
    items = [
        ("placement", *check_placement(layout, spares)),
        ("gates", *check_gates(layout, spares)),
        ("ties", *check_ties(layout, spares)),
        ("chains", f"{chain_summary}; {rule_summary}", chain_failures + rule_failures),
        ("runs", *check_runs(layout, spares, places)),
        ("hops", *check_hops(layout, spares, places)),
        ("flops", *check_flops(layout, spares, places)),
        ("reach", *check_reach(layout, clusters, spares, args.reach_um)),
    ]
    if plan:
        items.append(("plan", *check_plan(clusters, spares, plan)))
    if groups:
        items.append(("dense", *check_dense(layout, clusters, spares, groups, args.reach_um, args.dense_min_clusters)))
    failed = 0
    for item, summary, failures in items:
        if not failures:
            print(f"pass {item}: {summary}")
            continue
        failed += 1
        for failure in failures[:SHOWN]:
            print(f"FAIL {item}: {failure}")
        if len(failures) > SHOWN:
            print(f"FAIL {item}: {len(failures) - SHOWN} more")

    try:
        report_counts(layout, clusters, spares)
    except ValueError as error:
        print(f"FAIL counts: {error}")
        failed += 1
    skipped = [item for item, given in (("plan", plan), ("dense", groups)) if not given]
    if skipped:
        print(f"not checked: {', '.join(skipped)} (no --plan or --dense given)")
    print(f"{len(items)} items checked, {failed} failed, in {time.monotonic() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
