#!/usr/bin/env python3
"""Setup endpoints of a sign-off timing table by path family: count below zero and below a near bound, worst slack, TNS."""

import argparse
import re
import sys

# Families, first match wins: (name, endpoint pattern, startpoint pattern)
FAMILIES = [
    ("clock-gate enable", r"\.u_icg/(ENA|SE)$", r""),
    ("memory read", r"", r"^u_(ref_bank|cur_store|vec_store)\d\.u_macro/"),
    ("memory write and address", r"^u_(ref_bank|cur_store|vec_store)\d\.u_macro/", r""),
    ("input port", r"", r"^[a-z_]+(\[\d+\])?$"),
    ("output port", r"^[a-z_]+(\[\d+\])?$", r""),
    ("census into lane key", r"^g_lane\[\d+\]\.u_lane\.key", r"^u_census\."),
    ("lane, other", r"^g_lane\[", r""),
    ("lane into select", r"^u_select\.", r"^g_lane\["),
    ("select", r"^u_select\.", r""),
    ("decimator mean", r"^u_decimator\.(ref|cur)_level[12]_pixel", r""),
    ("decimator, other", r"^u_decimator\.", r""),
    ("census, other", r"^u_census\.", r""),
    ("median", r"^u_median\.", r""),
    ("fetch", r"^u_fetch\.", r""),
    ("loader", r"^u_loader\.", r""),
    ("scheduler", r"^u_scheduler\.", r""),
    ("output", r"^u_output\.", r""),
    ("control registers", r"^u_csr\.", r""),
    ("reset synchronizers", r"^u_(core|ctrl)_reset\.", r""),
]


def family(endpoint, startpoint):
    for name, end_pattern, start_pattern in FAMILIES:
        if end_pattern and not re.search(end_pattern, endpoint):
            continue
        if start_pattern and not re.search(start_pattern, startpoint):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sta.tsv of one mode and corner")
    parser.add_argument("--near-ps", type=float, default=20.0)
    args = parser.parse_args()

    rows = {}
    total = 0
    with open(args.table) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                print(f"FAIL unparsed row: {line.strip()}")
                return 1
            slack = float(fields[4]) * 1000
            name = family(fields[5], fields[6])
            entry = rows.setdefault(name, {"failing": 0, "near": 0, "worst": None, "tns": 0.0, "endpoints": 0})
            entry["endpoints"] += 1
            total += 1
            if entry["worst"] is None or slack < entry["worst"]:
                entry["worst"] = slack
            if slack < 0:
                entry["failing"] += 1
                entry["tns"] += slack
            if slack < args.near_ps:
                entry["near"] += 1
    if not total:
        print(f"FAIL no setup rows in {args.table}")
        return 1

    print(f"{'family':<28} {'endpoints':>9} {'failing':>7} {'< ' + format(args.near_ps, 'g') + ' ps':>8} {'worst ps':>9} {'TNS ps':>8}")
    for name, entry in sorted(rows.items(), key=lambda item: item[1]["worst"]):
        print(f"{name:<28} {entry['endpoints']:>9} {entry['failing']:>7} {entry['near']:>8} {entry['worst']:>9.1f} {entry['tns']:>8.1f}")
    print(f"{'all':<28} {total:>9} {sum(e['failing'] for e in rows.values()):>7} {sum(e['near'] for e in rows.values()):>8} "
          f"{min(e['worst'] for e in rows.values()):>9.1f} {sum(e['tns'] for e in rows.values()):>8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
