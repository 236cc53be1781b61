#!/usr/bin/env python3
"""Plan of release 2.1's metal-only ECO: CTRL.HALT_ON_ERROR mapped by hand-written rules onto a grade's spare cells.

The netlist of the routed release 2.0 database is simulated with random register states, and each signal that the
patch reuses is found as the net that carries exactly its function, nearest the place where it is needed. The new
gates take the nearest free spare of their kind. The plan lists every pin to reconnect, for flow/eco_spares.tcl."""

import argparse
import gzip
import math
import random
import re
import sys
from collections import defaultdict

WORDS = 1024
MASK = (1 << WORDS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(SDFH|DFF|ICG|DLL|DHL|fakeram|TIE)")
LAST_BEAT = 336


def fail(message):
    print(f"FAIL eco plan: {message}")
    sys.exit(1)


# Liberty functions of the combinational cells
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


# Netlist of the routed database
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    nets = defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins_text = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins_text):
            pin, net = pin_match.groups()
            if net is None:
                continue
            net = net.strip().lstrip("\\")
            pins[pin] = net
            nets[net].append((name, pin))
        instances[name] = (master, pins)
    return instances, nets


def read_places(path):
    places = {}
    units = 1000
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_spares(path):
    spares = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "spare":
            continue
        name, cluster, region, kind, master, x, y, _orient, clock, chain, tied = fields[1:12]
        spares[name] = {"cluster": int(cluster), "region": region, "kind": kind, "master": master,
                        "place": (float(x), float(y)), "clock": clock, "chain": chain, "tied": tied}
    return spares


class Design:
    def __init__(self, netlist, def_path, libs, seed):
        self.instances, self.nets = read_netlist(netlist)
        self.places = read_places(def_path)
        self.functions = read_functions(libs)
        self.random = random.Random(seed)
        self.values = {}
        self.simulate()

    def driver(self, net):
        for name, pin in self.nets.get(net, []):
            if pin in OUTPUT_PINS:
                return name, pin
        return None

    def loads(self, net):
        return [(name, pin) for name, pin in self.nets.get(net, []) if pin not in OUTPUT_PINS]

    def place(self, name):
        if name not in self.places:
            fail(f"{name} is not placed in the DEF")
        return self.places[name]

    # Every register output, port and memory output is random; the gates are evaluated in order.
    def simulate(self):
        compiled = {}
        pending = []
        for name, (master, pins) in self.instances.items():
            if SEQUENTIAL.match(master):
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS or master.startswith("fakeram") and pin.startswith("rd_out"):
                        if master.startswith("TIEHI"):
                            self.values[net] = MASK
                        elif master.startswith("TIELO"):
                            self.values[net] = 0
                        else:
                            self.values[net] = self.random.getrandbits(WORDS)
                continue
            cell = self.functions.get(master)
            if cell is None:
                fail(f"no Liberty function for {master} ({name})")
            for pin, text in cell.items():
                if pin in pins:
                    if text not in compiled:
                        compiled[text] = compile_function(text)
                    pending.append((name, pin, compiled[text]))
        for net in self.nets:
            if net not in self.values and self.driver(net) is None:
                self.values[net] = self.random.getrandbits(WORDS)
        while pending:
            waiting = []
            for name, pin, (names, code) in pending:
                pins = self.instances[name][1]
                inputs = {}
                for input_pin in names:
                    net = pins.get(input_pin)
                    if net is None or net not in self.values:
                        break
                    inputs[input_pin] = self.values[net]
                else:
                    self.values[pins[pin]] = eval(code, {}, inputs) & MASK
                    continue
                waiting.append((name, pin, (names, code)))
            if len(waiting) == len(pending):
                fail(f"{len(waiting)} gates could not be evaluated, a loop or an unknown input")
            pending = waiting
        self.by_value = defaultdict(list)
        for net, value in self.values.items():
            self.by_value[value].append(net)

    def register(self, pattern):
        found = [name for name, (master, _) in self.instances.items()
                 if master.startswith("SDFH") and re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"register {pattern} matches {len(found)} flops")
        return found[0]

    # A register holds the value at D, and drives QN
    def value(self, pattern):
        name = self.register(pattern)
        return ~self.values[self.instances[name][1]["QN"]] & MASK

    # The nets that carry a function, nearest a point first
    def carriers(self, value, point):
        nets = [net for net in self.by_value.get(value & MASK, []) if self.driver(net)]
        if not nets:
            return []
        def distance(net):
            name = self.driver(net)[0]
            return math.dist(self.place(name), point) if name in self.places else 1e9
        return sorted(nets, key=distance)


def bits(design, prefix, low, high):
    return [design.value(rf"{re.escape(prefix)}\[{index}\]\$_\w+") for index in range(low, high + 1)]


def equal_constant(values, constant):
    result = MASK
    for index, value in enumerate(values):
        result &= value if (constant >> index) & 1 else ~value & MASK
    return result


# Functions of the release 2.0 design that the patch reads
def functions(design):
    f = {}
    f["rst_ctrl"] = ~design.value(r"u_ctrl_reset\.second_stage\$_\w+") & MASK
    f["rst_core"] = ~design.value(r"u_core_reset\.second_stage\$_\w+") & MASK
    f["enable"] = design.value(r"u_csr\.ctrl_enable\$_\w+")
    f["irq_error"] = design.value(r"u_csr\.irq_status\[1\]\$_\w+")
    f["write_data1"] = design.value(r"u_csr\.write_data\[1\]\$_\w+")
    write_address = bits(design, "u_csr.write_address", 2, 7)
    read_address = bits(design, "u_csr.read_address", 2, 7)
    write_low_byte = design.value(r"u_csr\.write_ready\$_\w+") & design.value(r"u_csr\.write_strobe\$_\w+")
    f["write_ctrl_or_reset"] = (write_low_byte & equal_constant(write_address, 1)) | f["rst_ctrl"]
    f["read_taken"] = design.value(r"u_csr\.read_ready\$_\w+")
    f["read_address2"] = read_address[0]
    f["read_address3"] = read_address[1]
    f["read_upper_zero_a"] = equal_constant(read_address[2:4], 0)
    f["read_upper_zero_b"] = equal_constant(read_address[4:6], 0)

    # Framing of the beat in the beat registers
    take = (design.value(r"u_loader\.beat_valid_in\$_\w+") & design.value(r"u_loader\.ready_seen\$_\w+")
            & ~design.value(r"u_loader\.discard\$_\w+"))
    first_beat = ~design.value(r"u_loader\.tile_active\$_\w+")
    index_last = ~first_beat & equal_constant(bits(design, "u_loader.beat_index", 0, 8), LAST_BEAT)
    last = design.value(r"u_loader\.beat_last\$_\w+")
    f["tile_drop"] = take & ((last & ~index_last) | (~last & index_last)) & MASK
    return {name: value & MASK for name, value in f.items()}


# A reused signal: the net nearest a point that carries the function, in the polarity asked for
def reuse(design, values, name, positive, point, reasons, why):
    value = values[name] if positive else ~values[name] & MASK
    nets = design.carriers(value, point)
    if not nets:
        fail(f"no net carries {'' if positive else 'NOT '}{name}")
    net = nets[0]
    driver = design.driver(net)
    label = name if positive else f"NOT {name}"
    reasons.append((net, label, f"{driver[0]}/{driver[1]}", why))
    return net


class Plan:
    def __init__(self, design, spares, reserved):
        self.design = design
        self.spares = spares
        self.used = {}
        self.reserved = reserved
        self.connections = []
        self.cells = []
        self.outputs = {}

    def take(self, kind, point, role, clock=None):
        free = [name for name, spare in self.spares.items()
                if spare["kind"] == kind and name not in self.used and name not in self.reserved
                and (clock is None or spare["clock"] == clock)]
        if not free:
            fail(f"no free spare of kind {kind} for {role}")
        name = min(free, key=lambda spare: (math.dist(self.spares[spare]["place"], point), spare))
        self.used[name] = role
        return name

    # The gate goes nearest the centre of its input drivers and its load, the load counted twice, or on a late
    # path nearest its load alone
    def gate(self, kind, role, inputs, output, point, near_load=False):
        points = [point, point]
        if near_load:
            inputs_placed = {}
        else:
            inputs_placed = inputs
        for net in inputs_placed.values():
            source = self.outputs.get(net)
            if source:
                points.append(self.spares[source]["place"])
            elif self.design.driver(net):
                driver = self.design.driver(net)[0]
                points.append(self.spares[driver]["place"] if driver in self.spares else self.design.place(driver))
        name = self.take(kind, centre(points), role)
        self.outputs[output] = name
        for pin, net in inputs.items():
            self.connections.append((name, pin, net))
        self.connections.append((name, self.output_pin(name), output))
        self.cells.append((name, kind, role, output))
        return name

    def output_pin(self, name):
        master = self.spares[name]["master"]
        return "QN" if master.startswith("SDFH") else "Y"


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--map-out", required=True, help="the spare map with the used spares marked")
    parser.add_argument("--seed", type=int, default=21)
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.def_path, arguments.liberty, arguments.seed)
    spares = read_spares(arguments.map)
    values = functions(design)
    reasons = []
    plan = Plan(design, spares, set())

    # Anchors in the old netlist
    enable_flop = design.register(r"u_csr\.ctrl_enable\$_\w+")
    read_flop = design.register(r"u_csr\.csr_rdata\[1\]\$_\w+")
    enable_place = design.place(enable_flop)
    read_place = design.place(read_flop)
    enable_next = design.instances[enable_flop][1]["D"]
    read_next = design.instances[read_flop][1]["D"]
    loader_enable = []
    for polarity in (True, False):
        value = values["enable"] if polarity else ~values["enable"] & MASK
        for net in design.by_value.get(value, []):
            for name, pin in design.loads(net):
                if name.startswith("u_loader."):
                    if polarity:
                        fail(f"{name}/{pin} reads ENABLE in true polarity, which the rules do not cover")
                    loader_enable.append((name, pin, net))
    if not loader_enable:
        fail("no loader gate reads NOT ENABLE")
    loader_place = centre([design.place(name) for name, _, _ in loader_enable])

    # New registers: HALT_ON_ERROR beside CTRL.ENABLE, the halt flag beside the loader's first-beat gate
    halt_flop = plan.take("flop", enable_place, "HALT_ON_ERROR register", clock="clk_ctrl")
    flag_flop = plan.take("flop", loader_place, "halt flag register", clock="clk_core")
    halt_n = design.instances[halt_flop][1]["QN"]
    flag_n = design.instances[flag_flop][1]["QN"]
    plan.cells.append((halt_flop, "flop", "HALT_ON_ERROR register", halt_n))
    plan.cells.append((flag_flop, "flop", "halt flag register", flag_n))
    halt_place = spares[halt_flop]["place"]
    flag_place = spares[flag_flop]["place"]

    # HALT_ON_ERROR next state: NOT reset AND (write of CTRL ? write_data[1] : HALT_ON_ERROR)
    write_or_reset = reuse(design, values, "write_ctrl_or_reset", True, halt_place, reasons,
                           "select of the CTRL write, or the control reset, as CTRL.ENABLE's next state uses it")
    write_nor_reset = reuse(design, values, "write_ctrl_or_reset", False, halt_place, reasons,
                            "its complement, the hold term of CTRL.ENABLE's next state")
    data1_n = reuse(design, values, "write_data1", False, halt_place, reasons, "write data bit 1 from its port register")
    reset_ctrl = reuse(design, values, "rst_ctrl", True, halt_place, reasons, "the control side's synchronized reset")
    plan.gate("ao22", "HALT_ON_ERROR next, inverted",
              {"A1": write_or_reset, "A2": data1_n, "B1": write_nor_reset, "B2": halt_n},
              "eco2_halt_next_n", halt_place)
    plan.gate("nor2", "HALT_ON_ERROR next with reset", {"A": reset_ctrl, "B": "eco2_halt_next_n"},
              "eco2_halt_next", halt_place)
    plan.connections.append((halt_flop, "D", "eco2_halt_next"))

    # CTRL.ENABLE next state ANDed with NOT (HALT_ON_ERROR AND IRQ_STATUS.ERROR)
    error_n = reuse(design, values, "irq_error", False, enable_place, reasons, "IRQ_STATUS.ERROR from its register")
    plan.gate("oa22", "CTRL.ENABLE next with the halt",
              {"A1": enable_next, "A2": enable_next, "B1": halt_n, "B2": error_n}, "eco2_enable_next", enable_place)
    plan.connections.append((enable_flop, "D", "eco2_enable_next"))
    reasons.append((enable_next, "CTRL.ENABLE next state of release 2.0", "-", "now read by the new gate only"))

    # Read data bit 1: the old next state OR (CTRL selected AND read taken AND HALT_ON_ERROR)
    address2_n = reuse(design, values, "read_address2", False, read_place, reasons, "read address bit 2, inverted")
    address3_n = reuse(design, values, "read_address3", False, read_place, reasons, "read address bit 3, inverted")
    upper_low = reuse(design, values, "read_upper_zero_a", True, read_place, reasons, "read address bits 5:4 both zero")
    upper_high = reuse(design, values, "read_upper_zero_b", True, read_place, reasons, "read address bits 7:6 both zero")
    taken = reuse(design, values, "read_taken", True, read_place, reasons,
                  "the read transfer, which loads the read data register")
    plan.gate("nor2", "address bit 2 with HALT_ON_ERROR", {"A": address2_n, "B": halt_n}, "eco2_read_halt", read_place)
    plan.gate("nand2", "upper read address zero, inverted", {"A": upper_low, "B": upper_high},
              "eco2_read_upper_n", read_place)
    plan.gate("nand2", "address bit 3 zero with the read taken, inverted", {"A": address3_n, "B": taken},
              "eco2_read_taken_n", read_place)
    plan.gate("nor2", "CTRL read taken, but for bit 2", {"A": "eco2_read_upper_n", "B": "eco2_read_taken_n"},
              "eco2_read_ctrl", read_place)
    plan.gate("ao22", "read data bit 1 next",
              {"A1": "eco2_read_halt", "A2": "eco2_read_ctrl", "B1": read_next, "B2": read_next},
              "eco2_read_data1_next", read_place)
    plan.connections.append((read_flop, "D", "eco2_read_data1_next"))
    reasons.append((read_next, "read data bit 1 next state of release 2.0", "-", "now read by the new gate only"))

    # Loader: first beats held while HALT_ON_ERROR AND (tile_drop OR the halt flag)
    # The held term joins the loader's NOT ENABLE pin as NOT ENABLE OR held. tile_drop is the latest input there, so
    # it is taken from the carrier that the first-beat logic already reads and passes an LVT NAND and one AND-OR. The
    # flag's gate reads the same carrier: a later copy of it can be a weak inverter on the scheduler's paths.
    drop_nets = design.carriers(~values["tile_drop"] & MASK, loader_place)
    if not drop_nets:
        fail("no net carries NOT tile_drop")
    room_cone = set()
    for name, _, _ in loader_enable:
        frontier = [net for pin, net in design.instances[name][1].items() if pin not in OUTPUT_PINS]
        for _ in range(2):
            room_cone.update(frontier)
            frontier = [net for source in frontier if design.driver(source)
                        for pin, net in design.instances[design.driver(source)[0]][1].items()
                        if pin not in OUTPUT_PINS]
    drop_first = [net for net in drop_nets if net in room_cone]
    if not drop_first:
        fail("the first-beat logic reads no NOT tile_drop net within two gates")
    drop_n = drop_first[0]
    reasons.append((drop_n, "NOT tile_drop", f"{design.driver(drop_n)[0]}/{design.driver(drop_n)[1]}",
                    "the carrier that the first-beat room logic reads"))
    reset_core_n = reuse(design, values, "rst_core", False, flag_place, reasons, "the core's synchronized reset, inverted")
    enable_n = loader_enable[0][2]
    reasons.append((enable_n, "NOT CTRL.ENABLE", f"{design.driver(enable_n)[0]}", "the loader's enable input"))

    # The control corner can lie 100 um from the loader, so a strong spare beside the register drives the level there.
    plan.gate("buf-strong", "NOT HALT_ON_ERROR towards the loader", {"A": halt_n}, "eco2_halt_n_loader", halt_place)
    plan.gate("nand2-lvt", "tile_drop or the halt flag", {"A": drop_n, "B": flag_n}, "eco2_drop_or_flag",
              loader_place, near_load=True)
    plan.gate("inv", "HALT_ON_ERROR at the loader", {"A": "eco2_halt_n_loader"}, "eco2_halt", loader_place)
    plan.gate("ao22", "NOT ENABLE, or the first beat held",
              {"A1": "eco2_halt", "A2": "eco2_drop_or_flag", "B1": enable_n, "B2": enable_n}, "eco2_first_held",
              loader_place, near_load=True)
    for name, pin, _ in loader_enable:
        plan.connections.append((name, pin, "eco2_first_held"))

    # Halt flag: set by a drop under HALT_ON_ERROR, kept while ENABLE is seen, cleared by the core reset
    plan.gate("nor2", "drop under HALT_ON_ERROR", {"A": "eco2_halt_n_loader", "B": drop_n}, "eco2_halt_drop",
              flag_place, near_load=True)
    plan.gate("nor2", "halt flag kept while ENABLE is seen", {"A": flag_n, "B": enable_n}, "eco2_flag_keep",
              flag_place)
    plan.gate("oa22", "halt flag next",
              {"A1": "eco2_halt_drop", "A2": "eco2_flag_keep", "B1": reset_core_n, "B2": reset_core_n},
              "eco2_flag_next", flag_place, near_load=True)
    plan.connections.append((flag_flop, "D", "eco2_flag_next"))

    # Plan for the database, and the report
    with open(arguments.out, "w") as handle:
        handle.write("# Pins of release 2.1's ECO, written by scripts/eco_spares.py: instance, pin, new net\n")
        for name, pin, net in plan.connections:
            handle.write(f"connect\t{name}\t{pin}\t{net}\n")
    old_nets = {}
    for name, pin, net in plan.connections:
        master, pins = design.instances[name]
        old_nets[(name, pin)] = pins.get(pin, "")
    with open(arguments.report, "w") as handle:
        handle.write("# Spares used\tkind\tcluster\tregion\trole\toutput\tdistance to loads (um)\n")
        for name, kind, role, output in plan.cells:
            spare = spares[name]
            points = []
            for load_name, load_pin, net in plan.connections:
                if net == output and load_name != name:
                    points.append(spares[load_name]["place"] if load_name in spares else design.place(load_name))
            for load_name, load_pin in design.loads(output):
                points.append(spares[load_name]["place"] if load_name in spares else design.place(load_name))
            distance = max((math.dist(spare["place"], point) for point in points), default=0.0)
            handle.write(f"spare\t{name}\t{kind}\t{spare['cluster']}\t{spare['region']}\t{role}\t{output}\t{distance:.2f}\n")
        handle.write("# Reused nets\tfunction\tdriver\twhy\n")
        for net, label, driver, why in reasons:
            handle.write(f"reused\t{net}\t{label}\t{driver}\t{why}\n")
        handle.write("# Pins that leave a tie or a net\tinstance\tpin\told net\tnew net\n")
        for name, pin, net in plan.connections:
            handle.write(f"moved\t{name}\t{pin}\t{old_nets[(name, pin)] or '-'}\t{net}\n")
    # The map of the ECO: a used spare's line gains a last field, used
    with open(arguments.map, encoding="utf-8") as source, open(arguments.map_out, "w", encoding="utf-8") as target:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# Spare map"):
                line = line.rstrip("\n") + " Used spares marked by scripts/eco_spares.py.\n"
            elif line.startswith("# spare:"):
                line = line.rstrip("\n") + ", and used for a spare that release 2.1's ECO took\n"
            elif fields[0] == "spare" and fields[1] in plan.used:
                line = line.rstrip("\n") + "\tused\n"
            target.write(line)
    print(f"Spares used: {len(plan.cells)}")
    print(f"Pins reconnected: {len(plan.connections)}")
    print(f"Loader enable pins: {', '.join(f'{name}/{pin}' for name, pin, _ in loader_enable)}")


if __name__ == "__main__":
    main()
