#!/usr/bin/env python3
"""Share of clock edges at which each register group's load enable is high, from a VCD of the workload."""

import argparse
import csv
import re
import sys

HEADER = ["group", "clock", "reset", "flops", "enable"]

TOKEN = re.compile(r"\s*(?:(\d+)|([A-Za-z_][\w$]*(?:\[\d+\])*(?:\.[A-Za-z_][\w$]*(?:\[\d+\])*)*)"
                   r"|(&&|\|\||==|!=|<=|>=|<|>|!|\(|\)))")


class InputError(Exception):
    pass


def read_table(path):
    with open(path, newline="") as table:
        lines = [line for line in table if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines, delimiter="\t"))
    if not rows or rows[0] != HEADER:
        raise InputError(f"{path}: header is {rows[0] if rows else 'missing'}, not {HEADER}")
    groups = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER) or not row[3].isdigit():
            raise InputError(f"{path}: unreadable row {number}: {row}")
        groups.append(dict(zip(HEADER, row)))
    if not groups:
        raise InputError(f"{path}: no groups")
    return groups


# Enable expressions
# Operands are signal paths and decimal numbers, with !, <, <=, >, >=, ==, !=, && and || as in Verilog. An
# unknown bit makes a value None, and && or || still decide on one known operand.

def tokenize(text):
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"cannot read enable '{text}' at '{text[position:]}'")
        number, name, operator = match.groups()
        if number is not None:
            tokens.append(("number", int(number)))
        elif name is not None:
            tokens.append(("signal", name))
        else:
            tokens.append(("operator", operator))
        position = match.end()
    return tokens


class Parser:
    LEVELS = [("||",), ("&&",), ("==", "!="), ("<", "<=", ">", ">=")]

    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.signals = []

    def parse(self):
        tree = self.binary(0)
        if self.position != len(self.tokens):
            raise InputError(f"cannot read enable '{self.text}': extra '{self.tokens[self.position][1]}'")
        return tree

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def binary(self, level):
        if level == len(self.LEVELS):
            return self.unary()
        tree = self.binary(level + 1)
        while self.peek()[0] == "operator" and self.peek()[1] in self.LEVELS[level]:
            operator = self.peek()[1]
            self.position += 1
            tree = (operator, tree, self.binary(level + 1))
        return tree

    def unary(self):
        kind, value = self.peek()
        self.position += 1
        if kind == "operator" and value == "!":
            return ("!", self.unary())
        if kind == "operator" and value == "(":
            tree = self.binary(0)
            if self.peek() != ("operator", ")"):
                raise InputError(f"cannot read enable '{self.text}': missing ')'")
            self.position += 1
            return tree
        if kind == "number":
            return ("number", value)
        if kind == "signal":
            self.signals.append(value)
            return ("signal", value)
        raise InputError(f"cannot read enable '{self.text}': " + (f"unexpected '{value}'" if kind else "it ends early"))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "number":
        return tree[1]
    if kind == "signal":
        return values[tree[1]]
    if kind == "!":
        operand = evaluate(tree[1], values)
        return None if operand is None else int(operand == 0)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "&&":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "||":
        if (left is not None and left != 0) or (right is not None and right != 0):
            return 1
        return None if left is None or right is None else 0
    if left is None or right is None:
        return None
    return int({"==": left == right, "!=": left != right, "<": left < right, "<=": left <= right,
                ">": left > right, ">=": left >= right}[kind])


# VCD

class Signal:
    def __init__(self, code, bit):
        self.code = code
        self.bit = bit


def read_header(vcd, top):
    """Variables below the top scope by path, as (code, width, lowest index), and the line after the header."""
    variables = {}
    scopes = []
    words = []
    for line in vcd:
        words.extend(line.split())
        if not words or words[-1] != "$end":
            continue
        command = words[0]
        if command == "$scope":
            scopes.append(words[2])
        elif command == "$upscope":
            scopes.pop()
        elif command == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            lowest = 0
            if len(words) > 6 and re.fullmatch(r"\[-?\d+(:-?\d+)?\]", words[5]):
                lowest = min(int(index) for index in words[5][1:-1].split(":"))
            path = ".".join(scopes + [name])
            if path.startswith(top + "."):
                variables[path[len(top) + 1:]] = (code, width, lowest)
        elif command == "$enddefinitions":
            return variables
        words = []
    raise InputError("the VCD ends inside its header")


def find_signal(variables, path):
    if path in variables:
        return Signal(variables[path][0], None)
    match = re.fullmatch(r"(.*)\[(\d+)\]", path)
    if match and match.group(1) in variables:
        code, width, lowest = variables[match.group(1)]
        bit = int(match.group(2)) - lowest
        if 0 <= bit < width:
            return Signal(code, bit)
    raise InputError(f"signal {path} is not in the VCD")


def to_value(bits, bit):
    if bit is not None:
        bits = bits[-1 - bit] if bit < len(bits) else bits[0] if bits[0] in "xz" else "0"
    if any(character not in "01" for character in bits):
        return None
    return int(bits, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="VCD of the workload run")
    parser.add_argument("table", help="groups with their clock, reset, flop count and load enable")
    parser.add_argument("--top", default="amber_ofu_tb.dut", help="scope of the design in the VCD")
    args = parser.parse_args()

    try:
        groups = read_table(args.table)
        for group in groups:
            expression = Parser(group["enable"])
            group["tree"] = expression.parse()
            group["signals"] = expression.signals
        with open(args.vcd) as vcd:
            variables = read_header(vcd, args.top)
            if not variables:
                raise InputError(f"{args.vcd}: no variables below {args.top}")

            # Each path is read through its own code and bit, and a clock's domain is its clock and reset.
            paths = {}
            for group in groups:
                for path in [group["clock"], group["reset"]] + group["signals"]:
                    paths.setdefault(path, find_signal(variables, path))
            domains = sorted({(group["clock"], group["reset"]) for group in groups})
            codes = {signal.code for signal in paths.values()}
            state = {code: "x" for code in codes}
            edges = {domain: 0 for domain in domains}
            high = {group["group"]: 0 for group in groups}
            unknown = {group["group"]: 0 for group in groups}
            changes = {}
            times = 0

            # The values that a rising edge samples are those before its time step.
            def close_step():
                rising = [domain for domain in domains
                          if state[paths[domain[0]].code] == "0" and changes.get(paths[domain[0]].code) == "1"]
                for domain in rising:
                    if to_value(state[paths[domain[1]].code], paths[domain[1]].bit) != 0:
                        continue
                    edges[domain] += 1
                    values = {path: to_value(state[signal.code], signal.bit) for path, signal in paths.items()}
                    for group in groups:
                        if (group["clock"], group["reset"]) != domain:
                            continue
                        enable = evaluate(group["tree"], values)
                        if enable is None:
                            unknown[group["group"]] += 1
                        elif enable:
                            high[group["group"]] += 1
                state.update(changes)
                changes.clear()

            for line in vcd:
                character = line[:1]
                if character == "#":
                    close_step()
                    times += 1
                elif character in "01xzXZ":
                    code = line[1:].strip()
                    if code in codes:
                        changes[code] = character.lower()
                elif character in "bB":
                    bits, code = line[1:].split()
                    if code in codes:
                        changes[code] = bits.lower()
            close_step()
    except (OSError, InputError) as error:
        print(f"FAIL {error}")
        return 1

    if times == 0:
        print(f"FAIL {args.vcd}: no value changes")
        return 1
    failures = 0
    for domain in domains:
        if edges[domain] == 0:
            print(f"FAIL no rising edge of {domain[0]} with {domain[1]} low")
            failures += 1
    if failures:
        return 1

    print(f"{'group':32} {'clock':8} {'flops':>5} {'edges':>6} {'high':>6} {'share':>6}  enable")
    for group in groups:
        name = group["group"]
        count = edges[(group["clock"], group["reset"])]
        print(f"{name:32} {group['clock']:8} {group['flops']:>5} {count:6d} {high[name]:6d} "
              f"{high[name] / count:6.3f}  {group['enable']}")
        if unknown[name]:
            print(f"FAIL {name}: enable unknown at {unknown[name]} edges")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
