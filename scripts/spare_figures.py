#!/usr/bin/env python3
"""Figures of a block's spare cells for the run records: counts by kind and region, their share of the placed
cells, area and TT leakage, the largest register distance to a cluster, and the spares within reach of a group
of registers (by default the control registers)."""

import argparse
import re
import sys
from collections import Counter

from check_spares import REGISTER, box_distance, read_def, read_lefs, read_map, register_distances
from report_leakage import read_report

# Cells that are not logic: fill, decoupling and tap cells, and the memories
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)|^fakeram")
POWER_LINE = re.compile(r"^([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)$")
# Kinds by what a fix uses them for
USES = {"flop": "flops", "tie-high": "ties", "tie-low": "ties", "buf": "buffers", "buf-strong": "buffers",
        "buf-lvt": "buffers"}


def read_instance_power(path):
    """report_power -instances: internal, switching, leakage and total power (W) of each instance."""
    power = {}
    header = True
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if header:
                if text.startswith("----"):
                    header = False
                continue
            if not text:
                continue
            match = POWER_LINE.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read line: {text}")
            name = match.group(5)
            if name in power:
                raise ValueError(f"{path}:{number}: {name} listed twice")
            power[name] = tuple(float(match.group(index)) for index in range(1, 5))
    if header:
        raise ValueError(f"{path}: no table")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="spare map (spare_map.tsv)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed block")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEF files")
    parser.add_argument("--spare-power", required=True, help="report_power -instances of the spares at TT")
    parser.add_argument("--block-power", required=True, help="report_power of the block at TT")
    parser.add_argument("--near", nargs="+", default=[r"^u_csr\."],
                        help="groups of registers whose nearby spares are counted, one pattern a group")
    parser.add_argument("--reach-um", type=float, nargs="+", default=[20.0, 40.0])
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        clusters, spares = read_map(args.map)
        layout = read_def(args.def_file, masters)
        spare_power = read_instance_power(args.spare_power)
        block_cells_uw, _ = read_report(args.block_power)
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1

    missing = sorted(set(spares) - set(spare_power))
    extra = sorted(set(spare_power) - set(spares))
    absent = sorted(set(spares) - set(layout.components))
    if missing or extra or absent:
        for name in missing[:10]:
            print(f"FAIL power: no row for spare {name}")
        for name in extra[:10]:
            print(f"FAIL power: row for {name}, which the map does not list")
        for name in absent[:10]:
            print(f"FAIL layout: spare {name} is not in the DEF")
        return 1

    def area_of(master):
        width, height = masters[master]["size"]
        return width * height

    logic = [name for name, component in layout.components.items() if not PHYSICAL.match(component["master"])]
    logic_area = sum(area_of(layout.components[name]["master"]) for name in logic)
    spare_area = sum(area_of(layout.components[name]["master"]) for name in spares)
    leakage_uw = sum(spare_power[name][2] for name in spares) * 1e6
    internal_uw = sum(spare_power[name][0] + spare_power[name][1] for name in spares) * 1e6

    kinds = Counter(spare["kind"] for spare in spares.values())
    regions = Counter(entry["region"] for entry in clusters.values())
    print(f"clusters: {len(clusters)} (" + ", ".join(f"{region} {count}" for region, count in regions.items()) + ")")
    print("spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.items()) + f" ({len(spares)})")
    by_region = Counter(spare["region"] for spare in spares.values())
    print("spares by region: " + ", ".join(f"{region} {count}" for region, count in by_region.items()))
    print(f"share of cells: {len(spares)} of {len(logic)} placed cells without fill, decap, taps and memories "
          f"({100.0 * len(spares) / len(logic):.2f} %)")
    print(f"share of area: {spare_area:.1f} of {logic_area:.1f} um2 ({100.0 * spare_area / logic_area:.2f} %)")
    print(f"TT leakage: {leakage_uw:.3f} uW of {block_cells_uw:.2f} uW of the standard cells "
          f"({100.0 * leakage_uw / block_cells_uw:.2f} %)")
    print(f"TT internal and switching power at the default activity: {internal_uw:.1f} uW, "
          f"{sum(spare_power[name][0] for name, spare in spares.items() if spare['kind'] == 'flop') * 1e6:.1f} uW "
          f"of it in the clock pins of the spare flops")

    distances, unplaced = register_distances(layout, clusters, spares)
    if unplaced or not distances:
        print(f"FAIL reach: {len(unplaced)} registers unplaced, {len(distances)} placed")
        return 1
    distance, name, cluster = max(distances)
    print(f"largest register distance: {distance:.2f} um, {name}, cluster {cluster} "
          f"({clusters[cluster]['region']}), over {len(distances)} registers")

    for pattern in args.near:
        near = re.compile(pattern)
        points = []
        for inst, component in layout.components.items():
            if inst in spares or not near.search(inst) or not REGISTER.match(component["master"]):
                continue
            width, height = masters[component["master"]]["size"]
            points.append((component["location"][0] / layout.units + width / 2,
                           component["location"][1] / layout.units + height / 2))
        if not points:
            print(f"FAIL near: no register matches {pattern}")
            return 1

        # Spares that an ECO used are counted apart from those left.
        for reach in args.reach_um:
            within = {cluster for cluster, entry in clusters.items()
                      if min(box_distance(x, y, entry["box"]) for x, y in points) <= reach}
            left = Counter(USES.get(spare["kind"], "gates") for spare in spares.values()
                           if spare["cluster"] in within and not spare["used"])
            used = sum(1 for spare in spares.values() if spare["cluster"] in within and spare["used"])
            print(f"within {reach:g} um of the {len(points)} registers matching {pattern}: {len(within)} clusters, "
                  + ", ".join(f"{use} {left[use]}" for use in ("gates", "buffers", "flops", "ties"))
                  + (f", besides {used} used" if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
