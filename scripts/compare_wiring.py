#!/usr/bin/env python3
"""Lists the nets of amber_ofu whose wiring or connections differ between two DEF files."""

import argparse
import gc
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
VALUED = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ESTCAP", "FREQUENCY", "ORIGINAL", "XTALK",
          "VOLTAGE"}
CLASSES = ("supply", "clock", "signal")


class DefError(Exception):
    pass


class Net:
    __slots__ = ("use", "pins", "wiring")

    def __init__(self):
        self.use = "SIGNAL"
        self.pins = set()
        self.wiring = set()


def parse_wiring(tokens, i, status, special, out):
    """Adds the elements of one wiring clause to out and returns the index of the token after it."""
    count = len(tokens)
    while True:
        layer = tokens[i]
        i += 1
        width = ""
        if special:
            width = f" {int(tokens[i])}"
            i += 1
        attributes = ""
        while i < count:
            token = tokens[i]
            if token == "TAPER":
                attributes += " TAPER"
                i += 1
            elif token in ("TAPERRULE", "STYLE"):
                attributes += f" {token} {tokens[i + 1]}"
                i += 2
            elif special and token == "+" and tokens[i + 1] in ("SHAPE", "STYLE"):
                attributes += f" {tokens[i + 1]} {tokens[i + 2]}"
                i += 3
            else:
                break
        head = f"{status} {layer}{attributes}"

        # points, vias and rects of one path
        previous = None
        mask = after = ""
        elements = 0
        while i < count:
            token = tokens[i]
            if token == "(":
                x, y, extension = tokens[i + 1], tokens[i + 2], tokens[i + 3]
                if extension == ")":
                    extension = ""
                    i += 4
                elif tokens[i + 4] == ")":
                    extension = f" {int(extension)}"
                    i += 5
                else:
                    raise DefError(f"bad point at {' '.join(tokens[i:i + 5])!r}")
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y), extension)
                if previous is not None:
                    first, second = (point, previous) if point < previous else (previous, point)
                    out.add(f"{head}{after}{width}{mask} {first[0]} {first[1]}{first[2]} "
                            f"{second[0]} {second[1]}{second[2]}")
                    elements += 1
                previous = point
                mask = ""
            elif token == "MASK":
                mask = f" MASK {tokens[i + 1]}"
                i += 2
            elif token == "RECT":
                if special or previous is None or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    raise DefError(f"bad RECT on {layer}")
                x1, y1, x2, y2 = (int(value) for value in tokens[i + 2:i + 6])
                out.add(f"{head}{after}{mask} RECT {previous[0] + x1} {previous[1] + y1} "
                        f"{previous[0] + x2} {previous[1] + y2}")
                elements += 1
                mask = ""
                i += 7
            elif token == "VIRTUAL":
                if previous is None or tokens[i + 1] != "(" or tokens[i + 4] != ")":
                    raise DefError(f"bad VIRTUAL point on {layer}")
                x, y = tokens[i + 2], tokens[i + 3]
                previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y), "")
                out.add(f"{head}{after} VIRTUAL {previous[0]} {previous[1]}")
                elements += 1
                i += 5
            elif token in ("NEW", "+"):
                break
            else:
                if previous is None or token in ("(", ")") or token[0] in "-0123456789":
                    raise DefError(f"unexpected {token!r} in a path on {layer}")
                via = token
                i += 1
                if i < count and tokens[i] in ORIENTS:
                    via += f" {tokens[i]}"
                    i += 1
                if special and i < count and tokens[i] == "DO":
                    via += " " + " ".join(tokens[i:i + 8])
                    i += 8
                out.add(f"{head}{after}{mask} VIA {via} {previous[0]} {previous[1]}")
                elements += 1
                # points after a via lie on the far layer of the via
                after = f" >{via.split()[0]}"
                mask = ""

        if elements == 0:
            if previous is None:
                raise DefError(f"empty path on {layer}")
            out.add(f"{head}{width} POINT {previous[0]} {previous[1]}{previous[2]}")
        if i < count and tokens[i] == "NEW":
            i += 1
            continue
        return i


def parse_net(tokens, special):
    net = Net()
    i, count = 1, len(tokens)

    # connections
    while i < count and tokens[i] != "+":
        must_join = tokens[i] == "MUSTJOIN"
        if must_join:
            i += 1
        if tokens[i] != "(":
            raise DefError(f"unexpected {tokens[i]!r} among the connections")
        close = tokens.index(")", i)
        item = tokens[i + 1:close]
        if len(item) not in (2, 4) or (len(item) == 4 and item[2:] != ["+", "SYNTHESIZED"]):
            raise DefError(f"bad connection ( {' '.join(item)} )")
        net.pins.add(("MUSTJOIN " if must_join else "") + item[0] + " " + item[1])
        i = close + 1

    # wiring and properties
    while i < count:
        if tokens[i] != "+" or i + 1 >= count:
            raise DefError(f"unexpected {tokens[i]!r}")
        key = tokens[i + 1]
        i += 2
        if key in WIRING:
            i = parse_wiring(tokens, i, key, special, net.wiring)
        elif special and key == "SHIELD":
            i = parse_wiring(tokens, i + 1, f"SHIELD {tokens[i]}", special, net.wiring)
        elif special and key == "RECT":
            if tokens[i + 1] != "(" or tokens[i + 4:i + 6] != [")", "("] or tokens[i + 8] != ")":
                raise DefError("bad + RECT")
            x1, y1, x2, y2 = (int(tokens[j]) for j in (i + 2, i + 3, i + 6, i + 7))
            net.wiring.add(f"RECT {tokens[i]} {min(x1, x2)} {min(y1, y2)} {max(x1, x2)} {max(y1, y2)}")
            i += 9
        elif key in VALUED:
            if key == "USE":
                net.use = tokens[i]
            net.wiring.add(f"{key} {tokens[i]}")
            i += 1
        elif key == "FIXEDBUMP":
            net.wiring.add(key)
        else:
            raise DefError(f"unknown keyword + {key}")
    return net


def section(text, name, path):
    start = re.search(rf"\n[ \t]*{name}[ \t]+(\d+)[ \t]*;", text)
    if not start:
        raise DefError(f"{path}: no {name} section")
    end = re.compile(rf"\n[ \t]*END[ \t]+{name}\b").search(text, start.end())
    if not end:
        raise DefError(f"{path}: {name} section has no END {name}")
    body = text[start.end():end.start()]
    stray = re.search(r"\nEND\b.*|\n[ \t]+END\b.*", body)
    if stray:
        raise DefError(f"{path}: {stray.group(0).strip()!r} inside the {name} section")
    if "#" in body:
        body = re.sub(r"(^|\s)#.*$", r"\1", body, flags=re.M)
    return int(start.group(1)), body


def parse_nets(text, name, path, components):
    expected, body = section(text, name, path)
    tokens = body.split()
    special = name == "SPECIALNETS"
    nets = {}
    i = 0
    while i < len(tokens):
        if tokens[i] != "-" or i + 1 >= len(tokens):
            raise DefError(f"{path}: {name}: expected '- netname', found {tokens[i]!r}")
        net_name = tokens[i + 1]
        try:
            end = tokens.index(";", i)
        except ValueError:
            raise DefError(f"{path}: {name}: net {net_name} has no closing ';'") from None
        try:
            net = parse_net(tokens[i + 1:end], special)
        except (DefError, IndexError, ValueError, TypeError) as error:
            reason = {IndexError: "statement ends early", TypeError: "'*' in the first point of a path",
                      ValueError: f"bad value ({error})"}.get(type(error), error)
            raise DefError(f"{path}: {name}: net {net_name}: {reason}") from None
        if net_name in nets:
            raise DefError(f"{path}: {name}: net {net_name} is written twice")

        # ( * pin ) connects that pin of every component
        for pin in [pin for pin in net.pins if pin.startswith("* ")]:
            net.pins.discard(pin)
            net.pins.update(f"{component} {pin[2:]}" for component in components)
        nets[net_name] = net
        i = end + 1
    if len(nets) != expected:
        raise DefError(f"{path}: {name} declares {expected} nets but holds {len(nets)}")
    return nets


def read_def(path):
    try:
        with open(path, encoding="latin-1") as stream:
            text = stream.read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}") from None
    design = re.search(r"^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;", text, re.M)
    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
    if not design or not units:
        raise DefError(f"{path}: no DESIGN or UNITS statement")
    if not re.search(r"\n[ \t]*END[ \t]+DESIGN\b", text):
        raise DefError(f"{path}: no END DESIGN, the file may be cut short")
    _, body = section(text, "COMPONENTS", path)
    components = re.findall(r"^[ \t]*-[ \t]+(\S+)", body, re.M)
    return {
        "design": design.group(1),
        "units": units.group(1),
        "supply": parse_nets(text, "SPECIALNETS", path, components),
        "nets": parse_nets(text, "NETS", path, components),
    }


def is_clock(*nets):
    return any(net is not None and net.use == "CLOCK" for net in nets)


def compare(start, final):
    """Returns (class, net, what, added, removed) for every difference, and the nets per class."""
    differences = []
    totals = dict.fromkeys(CLASSES, 0)
    for group in ("supply", "nets"):
        before, after = start[group], final[group]
        for name in before.keys() | after.keys():
            old, new = before.get(name), after.get(name)
            kind = "supply" if group == "supply" else "clock" if is_clock(old, new) else "signal"
            totals[kind] += 1
            if old is None:
                differences.append((kind, name, "added", new.wiring | new.pins, set()))
            elif new is None:
                differences.append((kind, name, "removed", set(), old.wiring | old.pins))
            else:
                if old.wiring != new.wiring:
                    differences.append((kind, name, "wiring", new.wiring - old.wiring, old.wiring - new.wiring))
                if old.pins != new.pins:
                    differences.append((kind, name, "pins", new.pins - old.pins, old.pins - new.pins))
    differences.sort(key=lambda item: (CLASSES.index(item[0]), item[1], item[2]))
    return differences, totals


def read_allowed(path):
    names = set()
    try:
        with open(path) as stream:
            for line in stream:
                line = re.sub(r"(^|\s)#.*", "", line).strip()
                if line:
                    names.add(line.split()[0].replace("\\", ""))
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}") from None
    return names


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of every net between two DEF files.")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--allowed", help="nets the ECO may change, one a line")
    parser.add_argument("--report", help="TSV of every difference with its elements")
    arguments = parser.parse_args()

    try:
        allowed = read_allowed(arguments.allowed) if arguments.allowed else set()
        # the collector would walk the millions of new elements again and again, for nothing
        gc.disable()
        start = read_def(arguments.start)
        final = read_def(arguments.final)
        if (start["design"], start["units"]) != (final["design"], final["units"]):
            raise DefError(f"design or units differ: {start['design']} at {start['units']} "
                           f"against {final['design']} at {final['units']}")
    except DefError as error:
        print(f"ERROR {error}")
        print("FAIL wiring: cannot compare")
        return 2

    differences, totals = compare(start, final)
    for kind, name, what, added, removed in differences:
        print(f"DIFF {kind} {name} {what} +{len(added)} -{len(removed)}")

    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("class\tnet\twhat\tadded\tremoved\n")
            for kind, name, what, added, removed in differences:
                stream.write(f"{kind}\t{name}\t{what}\t{' | '.join(sorted(added))}\t{' | '.join(sorted(removed))}\n")

    # declared nets
    differing = {}
    for kind, name, what, _, _ in differences:
        differing.setdefault((kind, name), []).append(what)
    changed = {name.replace("\\", "") for _, name in differing}
    known = {name.replace("\\", "")
             for layout in (start, final) for group in ("supply", "nets") for name in layout[group]}
    for name in sorted(allowed - changed):
        print(f"NOTE {name} declared but {'unchanged' if name in known else 'in neither DEF'}")
    undeclared = [name for _, name in differing if name.replace("\\", "") not in allowed]

    for kind in CLASSES:
        nets = [whats for (net_kind, _), whats in differing.items() if net_kind == kind]
        counts = ", ".join(f"{what} {sum(what in whats for whats in nets)}"
                           for what in ("wiring", "pins", "added", "removed"))
        print(f"SUMMARY {kind}: {totals[kind]} nets, {len(nets)} differ ({counts})")

    if undeclared:
        shown = " ".join(undeclared[:10]) + (" ..." if len(undeclared) > 10 else "")
        print(f"FAIL wiring: {len(undeclared)} of {len(differing)} differing nets not declared: {shown}")
        return 1
    print(f"PASS wiring: {len(differing)} nets differ, all declared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
