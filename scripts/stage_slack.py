#!/usr/bin/env python3
"""Worst setup slack of each search pipeline stage (20 lanes) in a sign-off timing table."""

import re
import sys

# Stages by the endpoints that capture them: (cycles, stage, endpoint patterns)
#
# Macro pins are shared with the loader, the median and the output, so the
# worst path at a pin can belong to another user. The address and enable pins
# of vector store 1 are counted once, under the predictor read.
D_PIN = r"\$_\w+/D$"
STAGES = [
    ("-3", "Predictor read from vector store 1",
     [r"^u_vec_store1\.u_macro/(addr_in\[\d+\]|ce_in|we_in)$"]),
    ("-2", "Predictor word registered",
     [r"^u_fetch\.predictor_word\[\d+\]" + D_PIN]),
    ("-1", "Window origin and bank addresses registered",
     [r"^u_fetch\.(read_address|read_step|bank_read|group_[a-z_]+)(\[\d+\])*" + D_PIN]),
    ("0 to 4", "Row-pair reads from the four reference banks",
     [r"^u_ref_bank\d\.u_macro/(addr_in\[\d+\]|ce_in|we_in)$"]),
    ("1 to 5", "Read words registered",
     [r"^u_fetch\.g_bank\[\d\]\.word_data\[\d+\]" + D_PIN]),
    ("2 to 6", "Aligned rows registered",
     [r"^u_census\.window_pair\[\d\]\[\d+\]" + D_PIN]),
    ("4", "Current block cut from a strip",
     [r"^u_census\.block\[\d+\]" + D_PIN]),
    ("5", "Current census registered",
     [r"^u_census\.g_pixel\[\d\]\.current\[\d+\]" + D_PIN]),
    ("5 to 7", "Reference census rows registered",
     [r"^u_census\.g_pixel\[\d\]\.queue\[\d+\]\[\d+\]" + D_PIN]),
    ("6 to 10", "Lanes, first stage",
     [r"^g_lane\[\d+\]\.u_lane\.key(\[\d+\]|_real|_first)" + D_PIN]),
    ("7 to 11", "Lanes, second stage",
     [r"^g_lane\[\d+\]\.u_lane\.best_key\[\d+\]" + D_PIN]),
    ("12", "Minimum, first step (3 and 2 lanes)",
     [r"^u_select\.g_two_steps\.partial\[\d\]\[\d\]\[\d+\]" + D_PIN]),
    ("13", "Minimum, second step and offset",
     [r"^u_select\.winner\[\d\]\[\d+\]" + D_PIN]),
    ("14", "Vector word assembled",
     [r"^u_select\.(write_word|write_address)\[\d+\]" + D_PIN]),
    ("15", "Word written to vector store 0 or 1",
     [r"^u_vec_store0\.u_macro/(addr_in\[\d+\]|wd_in\[\d+\]|ce_in|we_in)$",
      r"^u_vec_store1\.u_macro/wd_in\[\d+\]$"]),
]


def main():
    if len(sys.argv) != 2:
        print("usage: stage_slack.py sta.tsv")
        return 1

    setup = {}
    with open(sys.argv[1]) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            try:
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise ValueError
                slack = float(fields[4]) * 1000
            except ValueError:
                print(f"FAIL line {number} not parsed: {line.strip()}")
                return 1
            if fields[1] == "max" and fields[2] == "setup":
                if fields[5] not in setup or slack < setup[fields[5]][0]:
                    setup[fields[5]] = (slack, fields[6])
    if not setup:
        print(f"FAIL no setup rows in {sys.argv[1]}")
        return 1

    print(f"{'cycles':<8} {'stage':<44} {'endpoints':>9} {'worst ps':>9}  {'endpoint':<50} startpoint")
    status = 0
    for cycles, stage, patterns in STAGES:
        members = [pin for pin in setup if any(re.search(pattern, pin) for pattern in patterns)]
        if not members:
            print(f"FAIL {cycles} {stage}: no endpoint matches")
            status = 1
            continue
        worst = min(members, key=setup.get)
        slack, start = setup[worst]
        print(f"{cycles:<8} {stage:<44} {len(members):>9} {slack:>9.1f}  {worst:<50} {start}")
    return status


if __name__ == "__main__":
    sys.exit(main())
