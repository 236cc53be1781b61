#!/usr/bin/env python3
"""Spare check case: the clk_core spare flops bunched on chains 6 and 7, as release 2.0 stitched them.

Every clk_core spare flop on chains 1 to 5 trades places with the nearest ungated functional flop of chains 6
and 7, so each chain keeps its length and only the spare counts change. Each changed place's scan input goes onto
the net that fed the place, and the scan path to the next place (its scan input, or the first repeater on the way)
onto the output net of the flop now there. The check must reject the result with a chains FAIL.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
import check_spares  # noqa: E402

TARGET_CHAINS = (6, 7)
RESET_PORTS = ("rst_core_n", "rst_ctrl_n")


def scan_load(layout, inst, next_terminal):
    """The terminal on the output net of inst that carries its scan path alone to next_terminal, or None where
    repair has put a buffer on the way that drives functional loads too."""
    net = layout.net_of(inst, "QN")
    if net is None:
        raise ValueError(f"{inst} QN is on no net")
    for terminal in layout.nets[net]:
        if layout.is_driver(terminal):
            continue
        if terminal == next_terminal:
            return terminal
        cell, pin = terminal
        if cell != "PIN" and check_spares.REPEATER.match(layout.components[cell]["master"]):
            outputs = [layout.net_of(cell, output) for output in layout.master(cell)["outputs"]]
            if len(outputs) == 1 and outputs[0] and layout.loads(outputs[0]) == [next_terminal]:
                return terminal
    return None


def rewiring(layout, orders, new_orders):
    """Terminals to move, each with the net it goes to, for the chains to run in their new orders.

    A place whose flop changed takes its scan input from the net that fed the place. Where the flop before
    it changed, the scan path to it moves to that flop's output net: the first repeater on the way where the
    path has its own, else the scan input itself, which then skips a repeater shared with functional loads.
    """
    moves = {}
    for chain, order in orders.items():
        new_order = new_orders[chain]
        for place in range(len(order) + 1):
            before = place > 0 and order[place - 1] != new_order[place - 1]
            here = place < len(order) and order[place] != new_order[place]
            tail = (order[place], "SI") if place < len(order) else ("PIN", f"scan_out[{chain}]")
            new_tail = (new_order[place], "SI") if place < len(order) else tail
            if here:
                moves[new_tail] = layout.net_of(*tail)
            if not before:
                continue
            target = layout.net_of(new_order[place - 1], "QN")
            head = scan_load(layout, order[place - 1], tail)
            if head is not None and head != tail:
                moves[head] = target
            elif new_tail[0] != "PIN":
                moves[new_tail] = target
            else:
                raise ValueError(f"no scan-only path from {order[place - 1]} QN to {tail[1]}")
    return moves


def is_synchronizer(layout, inst):
    driver, _ = layout.source(layout.net_of(inst, "D"))
    if driver is None or driver[0] == "PIN":
        return driver is not None and driver[1] in RESET_PORTS
    first, _ = layout.source(layout.net_of(driver[0], "D")) if layout.net_of(driver[0], "D") else (None, None)
    return first is not None and first[0] == "PIN" and first[1] in RESET_PORTS


def write_def(def_path, layout, moves, out_path):
    changed = {}
    for net, terminals in layout.nets.items():
        kept = [terminal for terminal in terminals if moves.get(terminal, net) == net]
        added = [terminal for terminal, target in moves.items() if target == net and terminal not in terminals]
        if len(kept) != len(terminals) or added:
            changed[net] = kept + added
    section = None
    header = None
    with open(def_path) as design, open(out_path, "w") as out:
        for line in design:
            words = line.split()
            if words[:1] == ["NETS"] and len(words) == 3:
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            if section != "NETS" or (header is None and words[:1] != ["-"]):
                out.write(line)
                continue

            # Connections run to the first '+' or ';', and a changed net's head is written anew
            if header is None:
                header = []
            header.append(line)
            if "+" not in words and ";" not in words:
                continue
            tokens = "".join(header).split()
            if tokens[1] in changed:
                rest = next(index for index, token in enumerate(tokens) if token in ("+", ";"))
                connections = " ".join(f"( {inst} {pin} )" for inst, pin in changed.pop(tokens[1]))
                out.write(f"    - {tokens[1]} {connections} {' '.join(tokens[rest:])}\n")
            else:
                out.write("".join(header))
            header = None
    if changed:
        raise ValueError(f"{def_path}: nets not found: {', '.join(sorted(changed)[:4])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--map", required=True, help="spare map of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="placed block, stitched by flow/scan_stitch.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEF files")
    parser.add_argument("--out-map", required=True, help="spare map of the case")
    parser.add_argument("--out-def", required=True, help="layout of the case")
    args = parser.parse_args()
    try:
        masters = check_spares.read_lefs(args.lef)
        _, spares = check_spares.read_map(args.map)
        layout = check_spares.read_def(args.def_file, masters)
        places, _, failures = check_spares.trace_chains(layout)
        if failures:
            raise ValueError(f"{args.def_file}: chains do not trace ({failures[0]})")
        orders = check_spares.chain_orders(places)

        core_spares = [name for name, spare in spares.items() if spare["kind"] == "flop" and spare["clock"] == "clk_core"]
        moving = sorted(name for name in core_spares if places[name][0] not in TARGET_CHAINS + (0,))
        pool = [inst for chain in TARGET_CHAINS for inst in orders.get(chain, [])
                if inst not in spares and layout.clock_branch(inst) == ("free clk_core", "clk_core")
                and not is_synchronizer(layout, inst)]
        if not moving or len(pool) < len(moving):
            raise ValueError(f"{len(moving)} spare flops to move and {len(pool)} ungated flops on chains 6 and 7")

        # Each spare in turn takes the place of the nearest ungated flop not yet taken
        pairs = []
        taken = set()
        for spare in moving:
            x, y = layout.centre(spare)
            distance, partner = min((abs(layout.centre(inst)[0] - x) + abs(layout.centre(inst)[1] - y), inst)
                                    for inst in pool if inst not in taken)
            taken.add(partner)
            pairs.append((spare, partner, distance))
        new_orders = {chain: list(order) for chain, order in orders.items()}
        for spare, partner, _ in pairs:
            (spare_chain, spare_place), (partner_chain, partner_place) = places[spare], places[partner]
            new_orders[spare_chain][spare_place - 1] = partner
            new_orders[partner_chain][partner_place - 1] = spare
        write_def(args.def_file, layout, rewiring(layout, orders, new_orders), args.out_def)

        new_places = {spare: places[partner] for spare, partner, _ in pairs}
        with open(args.map) as spare_map, open(args.out_map, "w") as out:
            for line in spare_map:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "spare" and fields[1] in new_places:
                    fields[10] = "{}:{}".format(*new_places[fields[1]])
                    line = "\t".join(fields) + "\n"
                out.write(line)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"scan_spares_bunched.py: {error}")

    counts = {chain: 0 for chain in sorted(orders) if chain}
    for name in core_spares:
        counts[new_places.get(name, places[name])[0]] += 1
    print(f"bunched: {len(pairs)} clk_core spare flops moved onto chains 6 and 7, spares by chain "
          f"{', '.join(f'{chain} {count}' for chain, count in counts.items())}, farthest partner "
          f"{max(distance for _, _, distance in pairs):.1f} um, in {args.out_def} and {args.out_map}")


if __name__ == "__main__":
    main()
