#!/usr/bin/env python3
"""Compare the LEF abstracts of two speed grades: size, every pin's direction, use and shapes, supplies included."""

import argparse
import re
import sys


def read_macro(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\b(.*?)^END {re.escape(top)}\b", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no macro {top} in {path}")
    body = macro.group(1)
    header = {}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        header[key] = " ".join(found.group(1).split()) if found else None
    if header["SIZE"] is None:
        raise ValueError(f"no SIZE for {top} in {path}")

    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        attributes = {}
        shapes = set()
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("DIRECTION", "USE", "SHAPE"):
                attributes[words[0]] = " ".join(words[1:])
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.add((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] in ("POLYGON", "VIA"):
                shapes.add((layer, words[0], tuple(words[1:])))
        if not shapes:
            raise ValueError(f"pin {match.group(1)} has no shapes in {path}")
        pins[match.group(1)] = (attributes, shapes)
    if not pins:
        raise ValueError(f"no pins for {top} in {path}")

    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return header, pins, obstructions.group(1).split() if obstructions else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("reference")
    parser.add_argument("other")
    args = parser.parse_args()

    try:
        reference = read_macro(args.reference, args.top)
        other = read_macro(args.other, args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    for key, value in reference[0].items():
        if other[0][key] != value:
            failures.append(f"{key} is {other[0][key]} in {args.other}, {value} in {args.reference}")
    reference_pins, other_pins = reference[1], other[1]
    for name in sorted(set(reference_pins) - set(other_pins)):
        failures.append(f"pin {name} is missing from {args.other}")
    for name in sorted(set(other_pins) - set(reference_pins)):
        failures.append(f"pin {name} is not in {args.reference}")
    supplies = 0
    for name in sorted(set(reference_pins) & set(other_pins)):
        reference_attributes, reference_shapes = reference_pins[name]
        other_attributes, other_shapes = other_pins[name]
        if reference_attributes != other_attributes:
            failures.append(f"pin {name} is {other_attributes} in {args.other}, {reference_attributes} in {args.reference}")
        if reference_shapes != other_shapes:
            moved = sorted(other_shapes ^ reference_shapes)[:2]
            failures.append(f"pin {name} shapes differ ({len(reference_shapes ^ other_shapes)} not in both, such as {moved})")
        if reference_attributes.get("USE") in ("POWER", "GROUND"):
            supplies += 1

    for failure in failures:
        print(f"FAIL {failure}")
    if reference[2] != other[2]:
        print("NOTE the obstructions differ, which the top does not route against")
    if failures:
        print(f"abstracts: {len(failures)} differences")
        return 1
    print(f"PASS size {reference[0]['SIZE']}, {len(reference_pins)} pins ({supplies} supplies) with equal shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
