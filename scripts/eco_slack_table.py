#!/usr/bin/env python3
"""Setup and hold through each rerouted net of an ECO, beside the start layout's, from scripts/eco_net_slack.tcl."""

import argparse
import sys


def read(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if len(header) != 4 or header[0] != "net":
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: cannot read line")
            rows[fields[0]] = fields[1:]
    if not rows:
        raise ValueError(f"{path}: no nets")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in ("eco-max", "eco-min", "start-max", "start-min"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    try:
        eco_max, eco_min = read(args.eco_max), read(args.eco_min)
        start_max, start_min = read(args.start_max), read(args.start_min)
    except (OSError, ValueError) as error:
        print(f"FAIL slack: {error}")
        return 1
    if set(eco_max) != set(eco_min) or set(eco_max) != set(start_max) or set(eco_max) != set(start_min):
        print("FAIL slack: the four tables list different nets")
        return 1

    print("net\tsetup_ss_ps\tsetup_ss_start_ps\thold_ff_ps\thold_ff_start_ps\tsetup_path\thold_path")
    worst = {}
    for net in sorted(eco_max):
        row = [eco_max[net][0], start_max[net][0], eco_min[net][0], start_min[net][0]]
        if eco_max[net][0] == "absent" or eco_min[net][0] == "absent":
            print(f"FAIL slack: {net} is not in the ECO's layout")
            return 1
        setup_path = f"{eco_max[net][1]} -> {eco_max[net][2]}"
        hold_path = f"{eco_min[net][1]} -> {eco_min[net][2]}"
        print("\t".join([net] + row + [setup_path, hold_path]))
        for column, value in zip(("setup", "setup_start", "hold", "hold_start"), row):
            try:
                slack = float(value)
            except ValueError:
                continue
            if column not in worst or slack < worst[column][0]:
                worst[column] = (slack, net)
    for column in ("setup", "setup_start", "hold", "hold_start"):
        if column in worst:
            print(f"worst {column}: {worst[column][0]:.1f} ps through {worst[column][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
