#!/usr/bin/env python3
"""Hold buffers of a flat netlist, counted by the kind of path that they delay.

A hold buffer is an instance named hold<N>, or hold_fork<N> where the layout flow put it before a fork into two
memories. Hold buffers that drive one another, directly or through an
inverter, form a chain (a tree where one fans out), which starts at the input of its first hold buffer
and ends at the pins beyond its last ones. Plain buffers and inverters (repeaters, port buffers, clock buffers) are looked
through at both ends, so the source is a port, a macro or a cell output, and the sinks are ports or
pins of cells that are not buffers. Each sink is given the first family below that fits:

  memory input           the sink is a pin of a macro
  clock-gate enable      the sink is ENA or SE of an ICG
  port path              the source is an input port, or the sink an output port
  scan hop, same branch  the sink is SI, and both flops hang below the same clock gate, or both are
                         free on the same clock
  scan hop, free to gated  the sink is SI of a gated flop, launched by a free one
  scan hop, gated to free  the sink is SI of a free flop, launched by a gated one
  scan hop, between gates  the sink is SI, launched below another gate, from another clock, or from
                           a source that is not a flop
  shift neighbour        the sink is D, and the source is a flop output with only buffers or inverters
                         between
  functional             any other sink (D behind logic, a logic input)

A flop's clock branch is found by following its CLK net back through buffers and inverters to the GCLK
of an ICG (gated) or to a clock port (free). A chain whose sinks fall in more than one family is counted
once, as mixed. With a sign-off table (sta.tsv) of hold at the fast corner, the worst and median slack
of each family's endpoints are given. A sink on a logic input is followed through the logic to the
registers, ports and macros that it reaches, and these are its endpoints.

With --memories, the memory-input chains are also counted by the memories that they reach, so that a chain
before a fork into two memories is counted once, under both. With a LEF (--lef) the buffers' area is given, and
with sign-off's power table of the instances (--power) their power.
"""

import argparse
import re
import statistics
import sys
from collections import defaultdict

HOLD_NAME = re.compile(r"^hold(_fork)?\d+$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram_")
STANDARD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF)")

FAMILIES = [
    "memory input",
    "clock-gate enable",
    "port path",
    "scan hop, same branch",
    "scan hop, free to gated",
    "scan hop, gated to free",
    "scan hop, between gates",
    "shift neighbour",
    "functional",
    "mixed",
]

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<word>[A-Za-z_][\w$]*)"
    r"|(?P<symbol>[()\[\]{}.,;:=#])",
    re.S,
)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "escaped":
            yield "name", match.group()[1:]
        elif kind == "word":
            yield "name", match.group()
        elif kind == "number":
            yield "number", match.group()
        elif kind == "symbol":
            yield "symbol", match.group()
    if position != len(text):
        raise NetlistError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")


class Stream:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError("netlist ends inside a statement")
        item = self.items[self.at]
        if expected is not None and item[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {item[1]!r} at token {self.at}")
        self.at += 1
        return item

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise NetlistError(f"expected a name, found {value!r} at token {self.at - 1}")
        return value


class Netlist:
    """Ports, nets and cell pins of one flat module; each net bit is a string such as "a[3]"."""

    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.alias = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def parse_range(stream):
    stream.take("[")
    high = int(stream.take()[1])
    stream.take(":")
    low = int(stream.take()[1])
    stream.take("]")
    return high, low


def parse_expression(stream, netlist):
    kind, value = stream.peek()
    if value == "{":
        stream.take()
        parts = []
        while True:
            parts.extend(parse_expression(stream, netlist))
            if stream.take()[1] == "}":
                return parts
    if kind == "number":
        stream.take()
        return [None]
    name = stream.name()
    if stream.peek()[1] == "[":
        stream.take()
        high = int(stream.take()[1])
        if stream.peek()[1] == ":":
            stream.take()
            low = int(stream.take()[1])
            stream.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        stream.take("]")
        return [f"{name}[{high}]"]
    return netlist.bits(name)


def parse(text):
    stream = Stream(text)
    netlist = Netlist()
    stream.take("module")
    netlist.module = stream.name()
    if stream.peek()[1] == "(":
        stream.take()
        while stream.take()[1] != ")":
            pass
    stream.take(";")

    while True:
        kind, word = stream.peek()
        if word is None:
            raise NetlistError("netlist ends before endmodule")
        if word == "endmodule":
            stream.take()
            break
        if word in ("input", "output", "inout", "wire"):
            stream.take()
            span = parse_range(stream) if stream.peek()[1] == "[" else None
            while True:
                name = stream.name()
                if span:
                    netlist.ranges[name] = span
                if word != "wire":
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = word
                if stream.take()[1] == ";":
                    break
            continue
        if word == "assign":
            stream.take()
            left = parse_expression(stream, netlist)
            stream.take("=")
            right = parse_expression(stream, netlist)
            stream.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths near token {stream.at}")
            for target, source in zip(left, right):
                if target is not None and source is not None and target != source:
                    netlist.alias[target] = source
            continue
        if kind != "name":
            raise NetlistError(f"unexpected {word!r} at token {stream.at}")

        master = stream.name()
        if stream.peek()[1] == "#":
            raise NetlistError(f"parameterized instance of {master} is not supported")
        instance = stream.name()
        stream.take("(")
        pins = {}
        while stream.peek()[1] != ")":
            stream.take(".")
            pin = stream.name()
            stream.take("(")
            nets = [] if stream.peek()[1] == ")" else parse_expression(stream, netlist)
            stream.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            if stream.peek()[1] == ",":
                stream.take()
        stream.take(")")
        stream.take(";")
        if instance in netlist.cells:
            raise NetlistError(f"instance {instance} is defined twice")
        netlist.cells[instance] = (master, pins)

    if stream.peek()[1] is not None:
        raise NetlistError("text after endmodule; only one module is read")
    return netlist


def is_output(master, pin):
    base = pin.split("[")[0]
    if STANDARD_CELL.search(master):
        return base in STANDARD_OUTPUTS
    if MACRO.match(master):
        return base in MACRO_OUTPUTS
    raise NetlistError(f"cell {master} is neither an ASAP7 standard cell nor a known macro")


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            net = netlist.find(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for instance, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = netlist.find(net)
                if is_output(master, pin):
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {instance}/{pin}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.netlist.cells[instance][0]

    def net(self, instance, pin):
        net = self.netlist.cells[instance][1].get(pin)
        return None if net is None else self.netlist.find(net)

    def is_hold(self, instance):
        return instance != "port" and HOLD_NAME.match(instance) is not None

    def is_repeater(self, instance):
        return instance != "port" and not self.is_hold(instance) and REPEATER.match(self.master(instance))

    def source(self, net):
        """First driver of a net that is neither a hold buffer nor a repeater."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "port" or not (self.is_hold(instance) or self.is_repeater(instance)):
                return driver
            net = self.net(instance, "A")
        return None

    def clock_branch(self, flop):
        """(clock port, nearest clock gate or None, leaf buffer) of a flop."""
        net = self.net(flop, "CLK")
        gate = leaf = None
        for _ in range(256):
            driver = self.driver.get(net) if net is not None else None
            if driver is None:
                return None, gate, leaf
            instance, pin = driver
            if instance == "port":
                return pin, gate, leaf
            leaf = leaf or instance
            master = self.master(instance)
            if CLOCK_GATE.match(master):
                gate = gate or instance
                net = self.net(instance, "CLK")
            elif REPEATER.match(master):
                net = self.net(instance, "A")
            else:
                return None, gate or instance, leaf
        return None, gate, leaf

    def cone(self, instance, pin, limit=20000):
        """Timing endpoints reached from an input pin of a logic cell."""
        found, waiting, seen = set(), [(instance, pin)], set()
        while waiting:
            current, current_pin = waiting.pop()
            if (current, current_pin) in seen:
                continue
            seen.add((current, current_pin))
            if len(seen) > limit:
                raise NetlistError(f"fan-out cone of {instance}/{pin} exceeds {limit} pins")
            if current == "port":
                found.add(current_pin)
                continue
            master = self.master(current)
            if MACRO.match(master) or FLOP.match(master) or CLOCK_GATE.match(master):
                found.add(f"{current}/{current_pin}")
                continue
            for output, net in self.netlist.cells[current][1].items():
                if net is not None and is_output(master, output):
                    waiting.extend(self.loads.get(self.netlist.find(net), []))
        return found


def endpoint_name(instance, pin):
    return pin if instance == "port" else f"{instance}/{pin}"


def classify(graph, source, sink, branches):
    instance, pin = sink
    source_instance = source[0] if source else None
    if instance != "port" and MACRO.match(graph.master(instance)):
        return "memory input"
    if instance != "port" and CLOCK_GATE.match(graph.master(instance)) and pin in ("ENA", "SE"):
        return "clock-gate enable"
    if instance == "port" or source_instance == "port":
        return "port path"
    source_is_flop = source_instance is not None and FLOP.match(graph.master(source_instance))
    if FLOP.match(graph.master(instance)) and pin == "SI":
        if not source_is_flop:
            return "scan hop, between gates"
        launch = branches(source_instance)
        capture = branches(instance)
        if launch[:2] == capture[:2]:
            return "scan hop, same branch"
        if launch[0] == capture[0] and launch[1] is None:
            return "scan hop, free to gated"
        if launch[0] == capture[0] and capture[1] is None:
            return "scan hop, gated to free"
        return "scan hop, between gates"
    if FLOP.match(graph.master(instance)) and pin == "D" and source_is_flop:
        return "shift neighbour"
    return "functional"


def chains(graph):
    """Hold-buffer chains keyed by their root net (the input of the first hold buffer): (buffers, sinks).

    Repeaters between two hold buffers belong to the chain, so a chain may pass an inverter.
    """
    roots = set()
    for instance in graph.netlist.cells:
        if not graph.is_hold(instance):
            continue
        master = graph.master(instance)
        pins = graph.netlist.cells[instance][1]
        if not REPEATER.match(master) or set(pins) != {"A", "Y"}:
            raise NetlistError(f"hold buffer {instance} is a {master} with pins {sorted(pins)}, not a buffer")
        root = net = graph.net(instance, "A")
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = graph.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            if graph.is_hold(driver[0]):
                root = net = graph.net(driver[0], "A")
            elif graph.is_repeater(driver[0]):
                net = graph.net(driver[0], "A")
            else:
                break
        roots.add(root)

    result = {}
    for root in roots:
        buffers, sinks, waiting, seen = [], [], [(root, False)], set()
        while waiting:
            net, inside = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in graph.loads.get(net, []):
                if instance != "port" and graph.is_hold(instance):
                    buffers.append(instance)
                    waiting.append((graph.net(instance, "Y"), True))
                elif not inside:
                    continue
                elif instance != "port" and graph.is_repeater(instance):
                    waiting.append((graph.net(instance, "Y"), True))
                else:
                    sinks.append((instance, pin))
        result[root] = (buffers, sinks)
    return result


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                continue
            if len(fields) < 6:
                raise NetlistError(f"{path}:{number}: short slack row")
            slack = float(fields[4])
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise NetlistError(f"{path} has no hold (min) slack rows")
    return slacks


def memory_name(instance):
    """Memory wrapper of a macro instance, such as u_ref_bank0 for u_ref_bank0.u_macro."""
    return instance.rsplit(".", 1)[0] if instance.endswith(".u_macro") else instance


def read_areas(paths):
    areas, macro = {}, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    if not areas:
        raise NetlistError(f"no cell sizes in {' '.join(paths)}")
    return areas


def read_powers(path):
    powers = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            raise NetlistError(f"{path} has no instance and total_w columns")
        column = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise NetlistError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            powers[fields[0]] = float(fields[column])
    return powers


def write_memories(path, graph, memory_buffers, memory_pins, areas, powers):
    with open(path, "w") as out:
        out.write("memories\tbuffers\tpins\tarea_um2\tpower_uw\n")
        for memories in sorted(memory_buffers, key=lambda key: (len(key), key)):
            buffers = memory_buffers[memories]
            area = power = "-"
            if areas is not None:
                missing = [graph.master(buffer) for buffer in buffers if graph.master(buffer) not in areas]
                if missing:
                    raise NetlistError(f"no LEF size of {missing[0]}")
                area = f"{sum(areas[graph.master(buffer)] for buffer in buffers):.2f}"
            if powers is not None:
                missing = [buffer for buffer in buffers if buffer not in powers]
                if missing:
                    raise NetlistError(f"no power row of {missing[0]}")
                power = f"{sum(powers[buffer] for buffer in buffers) * 1e6:.2f}"
            out.write(f"{'+'.join(memories)}\t{len(buffers)}\t{len(memory_pins[memories])}\t{area}\t{power}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--sta", help="sign-off table (sta.tsv) of hold at the fast corner")
    parser.add_argument("--list", help="write one line per hold-buffer chain to this file")
    parser.add_argument("--memories", help="write the memory-input buffers by the memories they reach to this file")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the cells, for the buffers' area")
    parser.add_argument("--power", help="sign-off's power table of the instances (instances.tsv)")
    parser.add_argument("--max-total", type=int, help="fail above this many hold buffers in all")
    parser.add_argument("--max-memory", type=int, help="fail above this many hold buffers on memory inputs")
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            netlist = parse(source.read())
        graph = Graph(netlist)
        slacks = read_slacks(args.sta) if args.sta else None
    except (OSError, NetlistError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    holds = sum(1 for instance in netlist.cells if graph.is_hold(instance))
    if holds == 0:
        print(f"FAIL no hold buffers (instances named hold<N>) in {args.netlist}")
        return 1

    branch_cache = {}

    def branches(flop):
        if flop not in branch_cache:
            branch_cache[flop] = graph.clock_branch(flop)
        return branch_cache[flop]

    buffers_by_family = defaultdict(int)
    chains_by_family = defaultdict(int)
    memory_buffers = defaultdict(list)
    memory_pins = defaultdict(set)
    endpoints_by_family = defaultdict(set)
    listing = []
    try:
        for root, (buffers, sinks) in chains(graph).items():
            source = graph.source(root)
            if not sinks:
                raise NetlistError(f"hold chain from net {root} reaches no pin")
            families = {classify(graph, source, sink, branches) for sink in sinks}
            family = families.pop() if len(families) == 1 else "mixed"
            if family == "memory input":
                memories = tuple(sorted({memory_name(instance) for instance, pin in sinks}))
                memory_buffers[memories].extend(buffers)
                memory_pins[memories] |= {f"{instance}/{pin}" for instance, pin in sinks}
            buffers_by_family[family] += len(buffers)
            chains_by_family[family] += 1
            ends = set()
            for instance, pin in sinks:
                master = "" if instance == "port" else graph.master(instance)
                if instance == "port" or MACRO.match(master) or FLOP.match(master) or CLOCK_GATE.match(master):
                    ends.add(endpoint_name(instance, pin))
                else:
                    ends |= graph.cone(instance, pin)
            endpoints_by_family[family] |= ends
            launch = endpoint_name(*source) if source else "-"
            listing.append("\t".join([family, str(len(buffers)), launch, " ".join(sorted(ends))]))
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1

    total = sum(buffers_by_family.values())
    header = f"{'family':26} {'buffers':>8} {'chains':>7} {'endpoints':>10}"
    if slacks is not None:
        header += f" {'worst ns':>9} {'median ns':>10} {'untimed':>8}"
    print(header)
    untimed_total = 0
    for family in FAMILIES:
        row = f"{family:26} {buffers_by_family[family]:8d} {chains_by_family[family]:7d} " \
              f"{len(endpoints_by_family[family]):10d}"
        if slacks is not None:
            timed = [slacks[end] for end in endpoints_by_family[family] if end in slacks]
            untimed = len(endpoints_by_family[family]) - len(timed)
            untimed_total += untimed
            if timed:
                row += f" {min(timed):9.4f} {statistics.median(timed):10.4f} {untimed:8d}"
            else:
                row += f" {'-':>9} {'-':>10} {untimed:8d}"
        print(row)
    print(f"{'total':26} {total:8d} {len(listing):7d}")
    print(f"hold buffers in the netlist: {holds}")
    if slacks is not None:
        print(f"endpoints without a hold slack in {args.sta}: {untimed_total}")

    if args.list:
        with open(args.list, "w") as out:
            out.write("family\tbuffers\tsource\tendpoints\n")
            out.write("\n".join(listing) + "\n")

    if args.memories:
        try:
            areas = read_areas(args.lef) if args.lef else None
            powers = read_powers(args.power) if args.power else None
            write_memories(args.memories, graph, memory_buffers, memory_pins, areas, powers)
        except (OSError, NetlistError, ValueError) as error:
            print(f"FAIL {error}")
            return 1

    failed = False
    if total != holds:
        print(f"FAIL the families hold {total} buffers, the netlist {holds}")
        failed = True
    if untimed_total:
        print(f"FAIL {untimed_total} endpoints have no hold slack in {args.sta}; is it the same netlist?")
        failed = True
    if args.max_total is not None and total > args.max_total:
        print(f"FAIL {total} hold buffers in all, above the limit of {args.max_total}")
        failed = True
    if args.max_memory is not None and buffers_by_family["memory input"] > args.max_memory:
        print(f"FAIL {buffers_by_family['memory input']} hold buffers on memory inputs, above the limit of "
              f"{args.max_memory}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
