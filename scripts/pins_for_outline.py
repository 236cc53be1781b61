#!/usr/bin/env python3
"""Spread release 2.0's signal pins over the edges of another outline, in the same order along each edge."""

import argparse
import re
import sys

TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
PIN_SPACING = 0.096
DEPTH = 0.042
PLACE_PIN = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (M\d) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")


def on_track(value):
    return TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH


def spread(pins, old_span, new_span):
    """Map positions from one span onto another, keeping the order and two tracks between pins."""
    old_low, old_high = old_span
    low, high = new_span
    scale = (high - low) / (old_high - old_low)
    placed = []
    previous = None
    for name, position in sorted(pins, key=lambda pin: pin[1]):
        value = on_track(low + (position - old_low) * scale)
        if previous is not None and value < previous + PIN_SPACING - 1e-6:
            value = previous + PIN_SPACING
        placed.append((name, value))
        previous = value
    if placed and placed[-1][1] > high + 1e-6:
        # Pushed past the end: pack the tail back from the end of the span
        shifted = []
        limit = on_track(high)
        if limit > high:
            limit -= TRACK_PITCH
        for name, value in reversed(placed):
            value = min(value, limit)
            shifted.append((name, value))
            limit = value - PIN_SPACING
        placed = list(reversed(shifted))
        if placed[0][1] < low - 1e-6:
            raise ValueError(f"{len(pins)} pins do not fit {low:.3f} to {high:.3f} um")
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pins", help="place_pin commands of the full-size outline (flow/pins.tcl)")
    parser.add_argument("output", help="place_pin commands for the new outline")
    parser.add_argument("--old-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--old-east", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"),
                        help="span of the east pins on the old outline")
    parser.add_argument("--west", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--east", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--north", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    args = parser.parse_args()

    old_width, old_height = args.old_die
    width, height = args.die
    edges = {"west": [], "east": [], "north": []}
    sizes = {}
    layers = {}
    with open(args.pins) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            match = PLACE_PIN.match(line.strip())
            if not match:
                print(f"FAIL unparsed line: {line.strip()}")
                return 1
            name, layer, x, y, size_x, size_y = match.groups()
            x, y = float(x), float(y)
            if abs(x - DEPTH) < 1e-3:
                edges["west"].append((name, y))
            elif abs(x - (old_width - DEPTH)) < 1e-3:
                edges["east"].append((name, y))
            elif abs(y - (old_height - DEPTH)) < 1e-3:
                edges["north"].append((name, x))
            else:
                print(f"FAIL pin {name} at {x} {y} is on no west, east or north edge")
                return 1
            sizes[name] = (size_x, size_y)
            layers[name] = layer

    try:
        placed = {
            "west": spread(edges["west"], (0.0, old_height), args.west),
            "east": spread(edges["east"], args.old_east, args.east),
            "north": spread(edges["north"], (0.0, old_width), args.north),
        }
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    lines = [f"# Pin positions of the {width:g} x {height:g} um outline, written by scripts/pins_for_outline.py from "
             "flow/pins.tcl: release 2.0's order along each edge"]
    for edge, pins in placed.items():
        for name, value in pins:
            if edge == "west":
                x, y = DEPTH, value
            elif edge == "east":
                x, y = width - DEPTH, value
            else:
                x, y = value, height - DEPTH
            size_x, size_y = sizes[name]
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layers[name]} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{size_x} {size_y}}}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{sum(len(pins) for pins in placed.values())} pins: " +
          ", ".join(f"{edge} {len(pins)} from {pins[0][1]:.3f} to {pins[-1][1]:.3f} um"
                    for edge, pins in placed.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
