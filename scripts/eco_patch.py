#!/usr/bin/env python3
"""Finds the logic that a functional ECO must add to a routed netlist, from the resynthesized netlist.

Both netlists are simulated on the same random words, register by register and port by port. A register whose
next state differs is changed; for each changed or new register, the cone of its D pin is copied from the new
netlist up to the first nets whose value an old net already carries, and those old nets are reused.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

# Each free signal gets segments of random bits at several biases, so that wide ANDs and ORs of registers
# (a full count, say) also take both values; at an even bias they would read as constants.
SEGMENT = 512
BIASES = [("even", 1)] * 12 + [("and", 2), ("and", 3), ("and", 5), ("and", 7), ("or", 2), ("or", 3), ("or", 5), ("or", 7)]
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1


def biased_word():
    word = 0
    for index, (kind, count) in enumerate(BIASES):
        segment = random.getrandbits(SEGMENT)
        for _ in range(count - 1):
            if kind == "and":
                segment &= random.getrandbits(SEGMENT)
            else:
                segment |= random.getrandbits(SEGMENT)
        word |= segment << (index * SEGMENT)
    return word

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.kind = "logic"


def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("}", position)
                opening = text.find("{", position)
                if opening != -1 and opening < brace:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = brace + 1
            body = text[start:position]
            cell = Cell(name)
            if re.search(r"\bff\s*\(", body) or re.search(r"\blatch\s*\(", body):
                cell.kind = "register"
            if "clock_gating_integrated_cell" in body:
                cell.kind = "clock_gate"
            if re.search(r"\bis_macro_cell\s*:\s*true", body) or name.startswith("fakeram"):
                cell.kind = "macro"
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(2))
                elif direction.group(1) == "output":
                    cell.functions[pin.group(2)] = function.group(1) if function else None
            cells[name] = cell
    return cells


class Expression:
    """Liberty function to a Python expression over the dict v, with NOT as XOR with the mask."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+&|^']", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"function not understood at {self.peek()!r}")
        return result

    def disjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.conjunction()]
        while self.peek() == "^":
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction(self):
        factors = [self.factor()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.factor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def factor(self):
        token = self.take()
        if token == "!":
            result = f"(M ^ {self.factor()})"
        elif token == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        elif token and re.match(r"[A-Za-z_]", token):
            result = f"v[{token!r}]"
        else:
            raise ValueError(f"unexpected token {token!r}")
        while self.peek() == "'":
            self.take()
            result = f"(M ^ {result})"
        return result


def compile_function(text):
    return eval(f"lambda v, M: {Expression(text).parse()}")


# Netlist
class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        self.bus_width = {}
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration and declaration.group(1) in ("input", "output", "inout", "wire"):
                names = [plain(n) for n in declaration.group(5).split(",")]
                bits = []
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits.append(name)
                if declaration.group(1) == "input":
                    self.inputs += bits
                elif declaration.group(1) == "output":
                    self.outputs += bits
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.add_driver(plain(assign.group(1)), ("assign", plain(assign.group(2))))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"{path}: statement not understood: {statement[:160]}")
            master, name = match.group(1), plain(match.group(2))
            if master not in cells:
                # Fillers, decaps and taps connect nothing
                if re.match(r"^(FILLER|DECAP|TAPCELL)", master):
                    continue
                raise ValueError(f"{path}: no Liberty cell {master} for {name}")
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                if net.startswith("{"):
                    parts = [plain(p) for p in net[1:-1].split(",")]
                    for index, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{index}]"] = part
                elif net:
                    pins[pin] = plain(net)
            self.instances[name] = (master, pins)
            cell = cells[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.functions or pin in cell.functions:
                    self.add_driver(net, ("cell", name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def add_driver(self, net, driver):
        if net in self.driver:
            raise ValueError(f"net {net} has two drivers")
        self.driver[net] = driver


class Simulator:
    def __init__(self, netlist, cells, words):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.values = {}
        self.functions = {}
        self.free = []

    def free_word(self, key):
        if key not in self.words:
            self.words[key] = biased_word()
        return self.words[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            word, waiting = self.evaluate(current)
            if waiting:
                stack.extend(waiting)
            else:
                self.values[current] = word
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return MASK, []
        driver = self.netlist.driver.get(net)
        if driver is None:
            self.free.append(net)
            return self.free_word(("port", net)), []
        if driver[0] == "assign":
            source = driver[1]
            if source in self.values:
                return self.values[source], []
            return None, [source]
        _, name, pin = driver
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        if cell.kind == "register":
            word = self.free_word(("register", name))
            return (MASK ^ word if pin == "QN" else word), []
        if cell.kind in ("macro", "clock_gate"):
            return self.free_word(("pin", name, pin)), []
        function = cell.functions.get(pin)
        if function is None:
            raise ValueError(f"{master}.{pin} of {name} has no function")
        inputs = {p: pins.get(p, "1'b0") for p in cell.inputs if p in function or re.search(rf"\b{p}\b", function)}
        waiting = [n for n in inputs.values() if n not in self.values and n not in ("1'b0", "1'b1")]
        if waiting:
            return None, waiting
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(function)
        v = {p: (0 if n == "1'b0" else MASK if n == "1'b1" else self.values[n]) for p, n in inputs.items()}
        return self.functions[key](v, MASK) & MASK, []


def register_inputs(netlist, cells):
    """D nets of the registers, by instance name."""
    registers = {}
    for name, (master, pins) in netlist.instances.items():
        if cells[master].kind == "register":
            registers[name] = pins.get("D")
    return registers


def def_positions(path):
    positions = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    positions[re.sub(r"\\(.)", r"\1", match.group(1))] = (int(match.group(3)), int(match.group(4)))
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed start database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="patch file for flow/eco.tcl")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    try:
        cells = liberty_cells(args.liberty)
        old = Netlist(args.old, cells)
        new = Netlist(args.new, cells)
    except (OSError, ValueError) as error:
        sys.exit(f"eco patch: {error}")
    words = {}
    old_sim = Simulator(old, cells, words)
    new_sim = Simulator(new, cells, words)

    # Ports and macros must match before any register is compared
    problems = []
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if port not in old.outputs:
            problems.append(f"output {port} is not in the start netlist")
    for port in new.inputs:
        if port not in old.inputs:
            problems.append(f"input {port} is not in the start netlist")

    # Registers whose next state differs
    old_registers = register_inputs(old, cells)
    new_registers = register_inputs(new, cells)
    changed, added = [], []
    for name, d_net in sorted(new_registers.items()):
        if name not in old_registers:
            added.append(name)
            continue
        if new_sim.value(d_net) != old_sim.value(old_registers[name]):
            changed.append(name)
    removed_registers = sorted(set(old_registers) - set(new_registers))
    if removed_registers:
        problems.append(f"{len(removed_registers)} registers of the start netlist are gone, first {removed_registers[0]}")

    # Outputs and macro inputs must not change
    for port in new.outputs:
        if port.startswith("scan_out") or port not in old.outputs:
            continue
        if new_sim.value(port) != old_sim.value(port):
            problems.append(f"output {port} changes")
    for name, (master, pins) in new.instances.items():
        if cells[master].kind != "macro":
            continue
        old_pins = old.instances.get(name, (None, {}))[1]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in cells[master].functions or pin in cells[master].functions or base == "clk":
                continue
            if pin not in old_pins or new_sim.value(net) != old_sim.value(old_pins[pin]):
                problems.append(f"macro input {name}/{pin} changes")
    if problems:
        sys.exit("eco patch: " + "; ".join(problems[:20]))

    # Old nets by value
    old_by_value = {}
    for net in old.driver:
        if old.driver[net][0] != "cell":
            continue
        master = old.instances[old.driver[net][1]][0]
        if cells[master].kind in ("macro", "clock_gate") and not net:
            continue
        old_by_value.setdefault(old_sim.value(net), []).append(net)
    for net in old.inputs:
        old_by_value.setdefault(old_sim.value(net), []).append(net)

    positions = def_positions(args.def_file)
    depths = {}

    def depth(net):
        # Cells between the net and a register, port or macro; a shallow counterpart adds the least delay
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            driver = old.driver.get(current)
            if driver is None:
                depths[current] = 0
                stack.pop()
                continue
            if driver[0] == "assign":
                sources = [driver[1]]
            else:
                master, pins = old.instances[driver[1]]
                if cells[master].kind != "logic":
                    depths[current] = 0
                    stack.pop()
                    continue
                sources = [pins[p] for p in cells[master].inputs if p in pins and not pins[p].startswith("1'b")]
            waiting = [n for n in sources if n not in depths]
            if waiting:
                stack.extend(waiting)
            else:
                depths[current] = 1 + max((depths[n] for n in sources), default=0)
                stack.pop()
        return depths[net]

    def driver_position(net):
        driver = old.driver.get(net)
        if driver and driver[0] == "cell":
            return positions.get(driver[1])
        return None

    # Cones, cut at old nets of equal value
    copied = {}
    reused = {}
    order = []

    def choose(candidates, anchor):
        # Near the register being patched, and shallow: each cell of depth counts as 10 um of distance
        def cost(net):
            point = driver_position(net)
            if anchor is None or point is None:
                return (10000 * depth(net), net)
            return (abs(point[0] - anchor[0]) + abs(point[1] - anchor[1]) + 10000 * depth(net), net)
        return min(candidates, key=cost)

    def walk(root, anchor):
        stack = [root]
        while stack:
            net = stack.pop()
            if net in reused or net in ("1'b0", "1'b1"):
                continue
            driver = new.driver.get(net)
            if driver and driver[0] == "cell" and driver[1] in copied:
                continue
            candidates = old_by_value.get(new_sim.value(net))
            if candidates and not (driver and driver[0] == "cell" and driver[1] in added):
                reused[net] = choose(candidates, anchor)
                continue
            if driver is None or driver[0] != "cell":
                sys.exit(f"eco patch: net {net} of the new netlist has no counterpart and no cell to copy")
            name = driver[1]
            master, pins = new.instances[name]
            if cells[master].kind in ("macro", "clock_gate"):
                sys.exit(f"eco patch: cone reaches {master} {name}, which cannot be copied")
            copied[name] = master
            order.append(name)
            if cells[master].kind == "register":
                continue
            for pin in cells[master].inputs:
                if pin in pins:
                    stack.append(pins[pin])

    for name in added:
        copied[name] = new.instances[name][0]
        order.append(name)
    for name in changed:
        walk(new_registers[name], positions.get(name))
    # A new register is anchored at the median of the counterparts that its cone could use
    for name in added:
        points = []
        stack = [new_registers[name]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            candidates = old_by_value.get(new_sim.value(net))
            if candidates:
                points += [driver_position(n) for n in candidates if driver_position(n)]
                continue
            driver = new.driver.get(net)
            if driver and driver[0] == "cell" and driver[1] not in added:
                master, pins = new.instances[driver[1]]
                stack += [pins[p] for p in cells[master].inputs if p in pins]
        anchor = None
        if points:
            anchor = (sorted(p[0] for p in points)[len(points) // 2], sorted(p[1] for p in points)[len(points) // 2])
        print(f"  anchor of {name}: {anchor}")
        walk(new_registers[name], anchor)

    # Second draw
    # Every claim of equal value, of a register left as it was or of a net reused, is checked again on fresh words.
    random.seed(args.seed + 1000)
    words = {}
    old_check = Simulator(old, cells, words)
    new_check = Simulator(new, cells, words)
    for name, d_net in new_registers.items():
        if name in old_registers and name not in changed:
            if new_check.value(d_net) != old_check.value(old_registers[name]):
                sys.exit(f"eco patch: register {name} differs on the second draw; the first missed it")
    for net, old_net in reused.items():
        if new_check.value(net) != old_check.value(old_net):
            sys.exit(f"eco patch: net {net} differs from {old_net} on the second draw")

    # Patch
    new_net_names = {}

    def net_reference(net):
        if net in ("1'b0", "1'b1"):
            return f"const {net[-1]}"
        if net in reused:
            return f"old {reused[net]}"
        driver = new.driver[net]
        if driver[0] != "cell" or driver[1] not in copied:
            sys.exit(f"eco patch: net {net} is neither reused nor driven by a copied cell")
        if net not in new_net_names:
            new_net_names[net] = f"{args.prefix}net{len(new_net_names) + 1}"
        return f"new {new_net_names[net]}"

    cell_names = {}
    for index, name in enumerate(order, 1):
        cell_names[name] = name if name in added else f"{args.prefix}cell{index}"

    lines = [f"# Made by scripts/eco_patch.py from {args.old} and {args.new}"]
    for name in changed:
        lines.append(f"changed {name}")
    for name in added:
        lines.append(f"added {name}")
    for name in order:
        master, pins = new.instances[name]
        lines.append(f"cell {cell_names[name]} {master}")
        for pin in cells[master].inputs:
            if cells[master].kind == "register" and pin not in ("D",):
                continue
            if pin in pins:
                lines.append(f"pin {cell_names[name]} {pin} {net_reference(pins[pin])}")
        for pin in cells[master].functions:
            if pin in pins:
                lines.append(f"pin {cell_names[name]} {pin} {net_reference(pins[pin])}")
    for name in changed:
        lines.append(f"pin {name} D {net_reference(new_registers[name])}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # Summary
    by_master = {}
    for name in order:
        by_master[copied[name]] = by_master.get(copied[name], 0) + 1
    print(f"eco patch: {len(changed)} changed registers, {len(added)} new, {len(order)} cells to add, "
          f"{len(set(reused.values()))} old nets reused")
    for name in changed + added:
        print(f"  register {name}")
    for master, count in sorted(by_master.items()):
        print(f"  {count:4d} {master}")
    for net, old_net in sorted(reused.items()):
        print(f"  reuse {old_net} for {net}")


if __name__ == "__main__":
    main()
