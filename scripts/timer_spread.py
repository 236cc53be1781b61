#!/usr/bin/env python3
"""Endpoint slacks of the router's timer against sign-off's, as the router's optimism (router minus sign-off)."""

import argparse
import hashlib
import json
import math
import re
import sys
import time
from pathlib import Path

MODES = ("func", "shift")
CHECKS = {"setup": ("max", "SS", "slow"), "hold": ("min", "FF", "fast")}
KINDS = ("port", "memory", "clock_gate", "flop", "other")
ROUTER_HEADER = ["mode", "check", "scene", "endpoint", "kind", "slack_ps", "startpoint"]
PAIRS_HEADER = ["mode", "check", "group", "endpoint", "router_ps", "signoff_ps", "optimism_ps", "router_start",
                "signoff_start"]
GROUPS = (
    ("all endpoints", None),
    ("memory pins", "memory"),
    ("flop D", "flop D"),
    ("flop SI", "flop SI"),
    ("clock-gate enables", "clock_gate"),
    ("output ports", "port"),
    ("other pins", "other"),
)


class Unreadable(Exception):
    pass


def plain_name(name):
    """A name without the escapes of either tool (u_a.b\\[3\\]/D is u_a.b[3]/D)."""
    return re.sub(r"\\(.)", r"\1", name)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is no number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is no finite number")
    return value


def add_endpoint(table, name, entry, where):
    key = plain_name(name)
    if key in table:
        raise Unreadable(f"{where}: endpoint {name} is listed twice (or as {table[key]['name']})")
    table[key] = dict(entry, name=name)


def read_signoff(path, side):
    """Endpoint slacks of one side (max or min) of sign-off's table, in ps."""
    ends = {}
    worst = None
    with open(path, encoding="utf-8") as table:
        for line_number, line in enumerate(table, start=1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise Unreadable(f"{where}: cannot read line {line.rstrip()!r}")
                if fields[1] == side:
                    worst = number(fields[2], where) * 1000.0
                continue
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5] or not fields[6]:
                raise Unreadable(f"{where}: cannot read line {line.rstrip()!r}")
            check = {"max": "setup", "min": "hold"}[fields[1]]
            output = fields[2] == f"output {check}"
            if fields[2] != check and not output or fields[3] != ("1" if output else "0"):
                raise Unreadable(f"{where}: check {fields[2]!r} with flag {fields[3]!r} on a {fields[1]} line")
            slack = number(fields[4], where) * 1000.0
            if fields[1] == side:
                add_endpoint(ends, fields[5], {"slack": slack, "start": fields[6], "output": output}, where)
    if not ends:
        raise Unreadable(f"{path}: no {side} slack lines")
    if worst is None:
        raise Unreadable(f"{path}: no worst {side} line")
    lowest = min(end["slack"] for end in ends.values())
    if abs(lowest - worst) > 0.001:
        raise Unreadable(f"{path}: worst {side} slack is {worst:.3f} ps, the lowest of its {len(ends)} endpoints "
                         f"{lowest:.3f} ps")
    return ends


def read_router(path):
    """{(mode, check): {endpoint: entry}} from timer_spread.tcl's table."""
    sections = {(mode, check): {} for mode in MODES for check in CHECKS}
    with open(path, encoding="utf-8") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ROUTER_HEADER:
            raise Unreadable(f"{path}: header {header}, expected {ROUTER_HEADER}")
        for line_number, line in enumerate(table, start=2):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(ROUTER_HEADER):
                raise Unreadable(f"{where}: cannot read line {line.rstrip()!r}")
            mode, check, scene, name, kind, slack, start = fields
            if (mode, check) not in sections or scene != f"{mode}_{CHECKS[check][2]}" or kind not in KINDS \
                    or not name or not start:
                raise Unreadable(f"{where}: cannot read line {line.rstrip()!r}")
            add_endpoint(sections[(mode, check)], name,
                         {"slack": number(slack, where), "start": start, "kind": kind}, where)
    for (mode, check), ends in sections.items():
        if not ends:
            raise Unreadable(f"{path}: no {mode} {check} endpoints")
    return sections


def group_of(end):
    if end["kind"] != "flop":
        return end["kind"]
    pin = end["name"].rsplit("/", 1)[-1]
    return f"flop {pin}" if pin in ("D", "SI") else "other"


def percentile(values, share):
    """Linear between the two nearest ranks, as numpy's default."""
    ordered = sorted(values)
    place = share * (len(ordered) - 1)
    low = math.floor(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def spread_row(label, ends):
    if not ends:
        return f"{label:26} {0:6d}" + " " * 49 + "  -"
    optimism = [end["optimism"] for end in ends]
    top = max(ends, key=lambda end: (end["optimism"], end["name"]))
    return (f"{label:26} {len(ends):6d} {max(optimism):8.1f} {min(optimism):8.1f} {percentile(optimism, 0.5):8.1f} "
            f"{percentile(optimism, 0.95):8.1f} {percentile(optimism, 0.99):8.1f}  {top['name']} "
            f"({top['router']:.1f} against {top['signoff']:.1f} ps)")


def compare(mode, check, router, signoff, near, lines, pairs):
    """Lines of the report for one mode and check; returns the number of unmatched endpoints."""
    unmatched = 0
    for missing, there, here in ((sorted(set(signoff) - set(router)), "sign-off", "the router"),
                                 (sorted(set(router) - set(signoff)), "the router", "sign-off")):
        unmatched += len(missing)
        for key in missing[:20]:
            lines.append(f"FAIL {mode} {check}: endpoint {key} is timed by {there} and not by {here}")
        if len(missing) > 20:
            lines.append(f"FAIL {mode} {check}: {len(missing) - 20} more endpoints timed by {there} only")

    ends = []
    for key in sorted(set(router) & set(signoff)):
        ours, theirs = router[key], signoff[key]
        if (ours["kind"] == "port") != theirs["output"]:
            lines.append(f"FAIL {mode} {check}: {key} is an output port in one timer only")
            unmatched += 1
            continue
        end = {"name": key, "kind": ours["kind"], "router": ours["slack"], "signoff": theirs["slack"],
               "optimism": ours["slack"] - theirs["slack"], "same_start": ours["start"] == theirs["start"]}
        end["group"] = group_of(end)
        ends.append(end)
        pairs.append([mode, check, end["group"], key, f"{end['router']:.3f}", f"{end['signoff']:.3f}",
                      f"{end['optimism']:.3f}", ours["start"], theirs["start"]])

    corner = CHECKS[check][1]
    same = sum(end["same_start"] for end in ends)
    lines.append(f"{mode} {check} at {corner}: {len(ends)} endpoints matched, {unmatched} unmatched, "
                 f"{same} with the same startpoint in both timers")
    lines.append("")
    lines.append(f"{'endpoints':26} {'count':>6} {'max':>8} {'min':>8} {'median':>8} {'95%':>8} {'99%':>8}  "
                 "largest optimism")
    for label, group in GROUPS:
        chosen = [end for end in ends if group in (None, end["group"])]
        if chosen or label != "other pins":
            lines.append(spread_row(label, chosen))
    lines.append(spread_row(f"sign-off below {near:g} ps", [end for end in ends if end["signoff"] < near]))
    lines.append("")
    if ends:
        by_router = min(ends, key=lambda end: (end["router"], end["name"]))
        by_signoff = min(ends, key=lambda end: (end["signoff"], end["name"]))
        lines.append(f"worst in the router: {by_router['router']:.1f} ps at {by_router['name']} "
                     f"(sign-off {by_router['signoff']:.1f} ps, start {router[by_router['name']]['start']})")
        lines.append(f"worst in sign-off:   {by_signoff['signoff']:.1f} ps at {by_signoff['name']} "
                     f"(router {by_signoff['router']:.1f} ps, start {signoff[by_signoff['name']]['start']})")
        lines.append("")
    return unmatched


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", metavar="MODE/CORNER=TABLE",
                        help="sign-off's endpoint table of a mode and corner, such as "
                        "func/SS=build/signoff/amber_ofu_lp/timing/func/SS/sta.tsv")
    parser.add_argument("--router", required=True, help="endpoint table of scripts/timer_spread.tcl")
    parser.add_argument("--level", default="", help="name of the level, for the title")
    parser.add_argument("--report", help="sign-off's report.json, whose record of the layout must match --layout")
    parser.add_argument("--layout", help="the DEF that sign-off read")
    parser.add_argument("--near", type=float, default=60.0,
                        help="sign-off slack (ps) below which an endpoint counts as near the worst")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--pairs", help="table of every matched endpoint")
    args = parser.parse_args()

    lines = [f"Router's timer against sign-off{' on ' + args.level if args.level else ''}, optimism = router minus "
             "sign-off slack (ps)", ""]
    failures = 0
    try:
        if args.report or args.layout:
            if not (args.report and args.layout):
                raise Unreadable("--report and --layout go together")
            inputs = json.loads(Path(args.report).read_text())["inputs"]
            recorded = [digest for name, digest in inputs.items() if Path(name).name == Path(args.layout).name]
            if len(recorded) != 1:
                raise Unreadable(f"{args.report} records {len(recorded)} layouts named {Path(args.layout).name}")
            digest = hashlib.sha256(Path(args.layout).read_bytes()).hexdigest()
            if digest != recorded[0]:
                raise Unreadable(f"{args.layout} is not the layout that sign-off read ({digest[:12]}, "
                                 f"recorded {recorded[0][:12]})")
            lines.append(f"layout {args.layout}, sha256 {digest[:12]} as sign-off recorded it")

        signoff_tables = {}
        for entry in args.tables:
            key, _, path = entry.partition("=")
            mode, _, corner = key.partition("/")
            if mode not in MODES or corner not in ("SS", "FF") or not path or key in signoff_tables:
                raise Unreadable(f"cannot use table {entry!r}")
            signoff_tables[key] = path
        router = read_router(args.router)
        pairs = []
        for mode in MODES:
            for check, (side, corner, _) in CHECKS.items():
                key = f"{mode}/{corner}"
                if key not in signoff_tables:
                    raise Unreadable(f"no sign-off table for {key}")
                signoff = read_signoff(signoff_tables[key], side)
                failures += compare(mode, check, router[(mode, check)], signoff, args.near, lines, pairs)
    except (OSError, KeyError, json.JSONDecodeError, Unreadable) as error:
        lines.append(f"FAIL {error}")
        failures += 1
    else:
        if args.pairs:
            with open(args.pairs, "w", encoding="utf-8") as table:
                table.write("\t".join(PAIRS_HEADER) + "\n")
                for row in pairs:
                    table.write("\t".join(row) + "\n")

    lines.append(f"run time: {time.monotonic() - started:.1f} s")
    lines.append(f"{failures} failed")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
