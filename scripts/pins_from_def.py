#!/usr/bin/env python3
"""Write place_pin commands for the signal pins of a routed DEF, so that a new layout keeps their positions."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: pins_from_def.py ROUTED.def PINS.tcl")
        return 1
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        print(f"FAIL no units or no PINS section in {sys.argv[1]}")
        return 1
    scale = float(units.group(1))
    lines = []
    signals = 0
    for entry in section.group(2).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if not shape or not place:
            print(f"FAIL pin {name.group(1)} has no layer, no placement or an orientation other than N")
            return 1
        layer, x0, y0, x1, y1 = shape.group(1), *map(int, shape.groups()[1:])
        x, y = map(int, place.groups())
        centre_x = (x + (x0 + x1) / 2) / scale
        centre_y = (y + (y0 + y1) / 2) / scale
        lines.append(f"place_pin -pin_name {{{name.group(1)}}} -layer {layer} -location {{{centre_x:g} {centre_y:g}}} "
                     f"-pin_size {{{(x1 - x0) / scale:g} {(y1 - y0) / scale:g}}}")
        signals += 1
    if not signals:
        print("FAIL no signal pins")
        return 1
    with open(sys.argv[2], "w") as out:
        out.write(f"# Pin positions of release 1.0, made by scripts/pins_from_def.py from its routed DEF ({signals} pins)\n")
        out.write("\n".join(lines) + "\n")
    print(f"{signals} signal pins written to {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
