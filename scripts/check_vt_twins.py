#!/usr/bin/env python3
"""Each LVT and SLVT cell of the ASAP7 LEFs against its RVT twin: footprint, pins and pin shapes."""

import argparse
import re
import sys

SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# The flavours differ only in their threshold implants, which stand in the obstructions under layers of their own
IMPLANT = re.compile(r"^(?:R|L|SL)VT([NP])$")


def read_macros(path):
    macros = {}
    name = None
    pin = None
    layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "site": None, "symmetry": None, "class": None, "pins": {}, "obs": []}
                continue
            if name is None:
                continue
            macro = macros[name]
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                pin = None
            elif words[0] == "SIZE":
                macro["size"] = (words[1], words[3])
            elif words[0] == "SITE":
                macro["site"] = words[1]
            elif words[0] == "SYMMETRY":
                macro["symmetry"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "OBS":
                pin = "OBS"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin not in (None, "OBS"):
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin not in (None, "OBS"):
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = IMPLANT.sub(r"VT\1 implant", words[1])
            elif words[0] == "RECT":
                shape = (layer, tuple(words[1:5]))
                if pin == "OBS":
                    macro["obs"].append(shape)
                elif pin is not None:
                    macro["pins"][pin]["shapes"].append(shape)
    return macros


def compare(low, rvt):
    faults = []
    for key in ("class", "size", "site", "symmetry"):
        if low[key] != rvt[key]:
            faults.append(f"{key} {low[key]} against {rvt[key]}")
    if set(low["pins"]) != set(rvt["pins"]):
        faults.append(f"pins {sorted(low['pins'])} against {sorted(rvt['pins'])}")
        return faults
    for pin, shape in sorted(low["pins"].items()):
        twin = rvt["pins"][pin]
        if (shape["direction"], shape["use"]) != (twin["direction"], twin["use"]):
            faults.append(f"pin {pin} is {shape['direction']} {shape['use']}, RVT {twin['direction']} {twin['use']}")
        if sorted(shape["shapes"]) != sorted(twin["shapes"]):
            faults.append(f"pin {pin} shapes differ")
    if sorted(low["obs"]) != sorted(rvt["obs"]):
        faults.append("obstructions differ")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rvt", help="LEF of the RVT cells")
    parser.add_argument("others", nargs="+", help="LEFs of the LVT and SLVT cells")
    args = parser.parse_args()

    try:
        rvt = read_macros(args.rvt)
        others = {}
        for path in args.others:
            others.update(read_macros(path))
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    twins = {}
    for name in rvt:
        match = SUFFIX.match(name)
        if match and match.group(2) == "R":
            twins[match.group(1)] = name
    if not twins:
        print(f"FAIL no RVT cells in {args.rvt}")
        return 1

    checked = 0
    failures = 0
    for name, macro in sorted(others.items()):
        match = SUFFIX.match(name)
        if not match or match.group(2) == "R":
            continue
        twin = twins.get(match.group(1))
        if twin is None:
            print(f"FAIL {name} has no RVT twin")
            failures += 1
            continue
        faults = compare(macro, rvt[twin])
        checked += 1
        for fault in faults:
            print(f"FAIL {name} against {twin}: {fault}")
        failures += bool(faults)
    if checked == 0:
        print("FAIL no LVT or SLVT cells read")
        return 1
    print(f"{checked} low-Vt cells compared with their RVT twins, {failures} differ")
    if failures:
        return 1
    print("PASS every low-Vt cell has an RVT twin of the same footprint, pins and pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
