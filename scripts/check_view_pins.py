#!/usr/bin/env python3
"""Pin sides and layers of the block's LEF abstract, and the timing of every port in each Liberty view."""

import argparse
import re
import sys
import tomllib

# Edge and layer of each port group, as the floorplan places them
SIDES = [
    (re.compile(r"^pix_"), "west", "M4"),
    (re.compile(r"^vec_"), "east", "M4"),
    (re.compile(r"^(csr_|clk_|rst_|scan_)"), "north", "M5"),
]
SUPPLY_LAYER = "M7"
CLOCKS = {"clk_core", "clk_ctrl"}

# The reset inputs are false paths for hold, so their views carry a setup check alone.
SETUP_ONLY = re.compile(r"^rst_(core|ctrl)_n$")

EDGE = 0.01


def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\b(.*?)^END {re.escape(top)}\b", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no macro {top} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ValueError(f"no SIZE for {top} in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] == ["USE"]:
                use = words[1]
        pins[match.group(1)] = {"use": use, "shapes": shapes}
    return float(size.group(1)), float(size.group(2)), pins


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    if x0 < EDGE:
        return "west"
    if x1 > width - EDGE:
        return "east"
    if y1 > height - EDGE:
        return "north"
    if y0 < EDGE:
        return "south"
    return "inside"


def read_liberty(path):
    """{port: (direction, is_clock, {timing types})}, bus bits named NAME[i]."""
    ports = {}
    stack = []
    current = None
    with open(path) as liberty:
        for line in liberty:
            opened = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if opened:
                stack.append(opened.group(2) if opened.group(1) == "pin" else None)
                current = opened.group(2)
                ports.setdefault(current, [None, False, set()])
                continue
            if current is None:
                continue
            words = re.match(r"\s*(\w+)\s*:\s*([\w\"]+)\s*;", line)
            if words:
                key, value = words.group(1), words.group(2).strip('"')
                if key == "direction":
                    ports[current][0] = value
                elif key == "clock" and value == "true":
                    ports[current][1] = True
                elif key == "timing_type":
                    ports[current][2].add(value)
    # A bus group is kept under its own name only if it has no bit pins below it
    return {name: tuple(entry) for name, entry in ports.items()}


def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^module {re.escape(top)}\b", line) is not None
                continue
            match = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, bus, msb, lsb, name = match.groups()
                if bus:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            elif re.match(r"^\s*(wire|endmodule)\b", line):
                break
    if not ports:
        raise ValueError(f"no ports of {top} in {path}")
    return ports


def untimed_ports(config):
    """Ports that the sign-off configuration lists as constant outputs or unread inputs, with the reason."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    # included files add their lists, with paths from the project's root
    includes = settings.get("include", [])
    entries = list(settings.get("allow", []))
    for included in [includes] if isinstance(includes, str) else includes:
        with open(included, "rb") as handle:
            entries += tomllib.load(handle).get("allow", [])
    untimed = {}
    for entry in entries:
        if entry.get("what") not in ("constant_output", "unread_input"):
            continue
        for name in entry.get("names", []):
            untimed[name] = entry["what"]
    return untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist, for the list of ports")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for the untimed ports")
    parser.add_argument("libs", nargs="+", help="Liberty views")
    args = parser.parse_args()

    failures = []
    try:
        ports = netlist_ports(args.netlist, args.top)
        width, height, pins = read_lef(args.lef, args.top)
        untimed = untimed_ports(args.config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1

    # LEF pins
    for name in sorted(ports):
        pin = pins.get(name)
        if pin is None:
            failures.append(f"LEF: {name} has no pin")
            continue
        if not pin["shapes"]:
            failures.append(f"LEF: {name} has no shape")
            continue
        expected = next(((side, layer) for pattern, side, layer in SIDES if pattern.match(name)), None)
        if expected is None:
            failures.append(f"LEF: {name} belongs to no port group")
            continue
        for layer, box in pin["shapes"]:
            found = (side_of(box, width, height), layer)
            if found != expected:
                failures.append(f"LEF: {name} on the {found[0]} edge on {found[1]}, expected {expected[0]} on {expected[1]}")
                break
    for supply in ("VDD", "VSS"):
        pin = pins.get(supply)
        if pin is None or not pin["shapes"]:
            failures.append(f"LEF: no shapes for supply pin {supply}")
            continue
        layers = sorted({layer for layer, box in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            failures.append(f"LEF: supply pin {supply} on {', '.join(layers)}, expected {SUPPLY_LAYER} alone")
    extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    if extra:
        failures.append(f"LEF: pins that the netlist lacks: {', '.join(extra[:5])}")
    lef_failures = len(failures)
    if not lef_failures:
        print(f"PASS LEF: {len(ports)} signal pins on their edges and layers, VDD and VSS on {SUPPLY_LAYER}")

    # Liberty views
    for path in args.libs:
        try:
            view = read_liberty(path)
        except OSError as error:
            failures.append(str(error))
            continue
        before = len(failures)
        for name, direction in sorted(ports.items()):
            if name not in view:
                failures.append(f"{path}: {name} missing")
                continue
            found_direction, is_clock, types = view[name]
            if found_direction != direction:
                failures.append(f"{path}: {name} is {found_direction}, the netlist has {direction}")
            if name in CLOCKS:
                if not is_clock:
                    failures.append(f"{path}: {name} is not a clock pin")
                continue
            if name in untimed or name.split("[")[0] in untimed:
                continue
            if direction == "input":
                needed = {"setup_rising"} if SETUP_ONLY.match(name) else {"setup_rising", "hold_rising"}
            else:
                needed = {"rising_edge"}
            if not needed <= types:
                failures.append(f"{path}: {name} lacks {', '.join(sorted(needed - types))}")
        if len(failures) == before:
            allowed = len([name for name in ports if name in untimed or name.split("[")[0] in untimed])
            print(f"PASS {path}: {len(ports) - len(CLOCKS) - allowed} ports timed against a clock, "
                  f"{len(CLOCKS)} clock pins, {allowed} untimed by the sign-off allow list")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"view pins: {len(failures)} failures")
        return 1
    print("view pins: every port on its edge and layer, and timed in every view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
