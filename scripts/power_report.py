#!/usr/bin/env python3
"""Workload power report of a signed-off level."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Memories and their fixed figures of the specification (mW)
MACROS = {
    "u_ref_bank0.u_macro": "fakeram_256x128", "u_ref_bank1.u_macro": "fakeram_256x128",
    "u_ref_bank2.u_macro": "fakeram_256x128", "u_ref_bank3.u_macro": "fakeram_256x128",
    "u_cur_store0.u_macro": "fakeram_256x64", "u_cur_store1.u_macro": "fakeram_256x64",
    "u_vec_store0.u_macro": "fakeram_256x64", "u_vec_store1.u_macro": "fakeram_256x64",
}
FIXED_MW = {"fakeram_256x128": 3.0, "fakeram_256x64": 2.0}

FIGURES = ("power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw",
           "leakage_power_mw", "bench_tile_cycles", "period_clk_core_ns")
TOLERANCE_MW = 0.05

# Cells that the layout flow added at the top level, by kind
TOP_KINDS = [
    (r"^(clkbuf_|clk_ctrl_balance\d)", "clock tree"),
    (r"^hold(_fork)?\d+$", "hold buffers"),
    (r"^(rebuffer|load_slew|remap)\d+$", "repair cells"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^scan_(enable_leaf|enable_branch|out_buffer)_\d+$", "scan buffers"),
    (r"^spare_", "spare cells"),
    (r"^FILLER_", "fill and decap"),
    (r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_", "taps and end caps"),
]
SUFFIX = re.compile(r"\$_([A-Z]+)_[A-Z0-9]+_$")
FLOP_CELL = re.compile(r"^(SDF[HL]|DFF[HL]|ASYNC_DFF)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class ReportError(Exception):
    pass


def read_figures(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    except (ValueError, KeyError):
        raise ReportError(f"{path}: no figures to read")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise ReportError(f"{path}: no figure {name}")
    return figures


def read_lines(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not text:
        raise ReportError(f"{path}: empty file")
    lines = text.split("\n")
    if lines[-1]:
        raise ReportError(f"{path}: last line {len(lines)} is cut short: {lines[-1][:60]}")
    return lines[:-1]


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_lines(path)
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise ReportError(f"{path}: unexpected header: {lines[0][:80]}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power = [float(value) for value in fields[2:]]
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read line: {line[:80]}")
        if abs(sum(power[:3]) - power[3]) > 1e-6 * abs(power[3]) + 1e-15:
            raise ReportError(f"{path}:{number}: total_w is not the sum of its parts")
        instances[fields[0]] = (fields[1], *power)

    missing = [name for name, cell in MACROS.items() if instances.get(name, ("",))[0] != cell]
    extra = [name for name, row in instances.items() if row[0].startswith("fakeram") and name not in MACROS]
    if missing:
        raise ReportError(f"{path}: no row for the memories {', '.join(missing)}")
    if extra:
        raise ReportError(f"{path}: memories that the design does not have: {', '.join(extra)}")
    if len(instances) <= len(MACROS):
        raise ReportError(f"{path}: {len(instances)} instances, no standard cells")
    return instances


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    lines = read_lines(path)
    activity = {}
    count = 0
    for line in lines:
        match = ACTIVITY_LINE.match(line)
        if not match:
            break
        count += 1
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise ReportError(f"{path}:{count}: cannot read line: {line[:80]}")

    # The file ends in the loop that applies the activity to the pins and ports.
    tail = lines[count:]
    if not activity:
        raise ReportError(f"{path}: no pin activity")
    if not tail:
        raise ReportError(f"{path}: ends before the loop that applies the activity")
    if not tail[0].startswith("foreach "):
        raise ReportError(f"{path}:{count + 1}: cannot read line: {tail[0][:80]}")
    if sum(line.count("{") - line.count("}") for line in tail) != 0 or tail[-1] != "}":
        raise ReportError(f"{path}: the loop that applies the activity is cut short")
    for name in ("clk_core", "clk_ctrl"):
        if name not in activity:
            raise ReportError(f"{path}: no activity for the port {name}")
    return activity


def unit_of(name, cell):
    if cell.startswith("fakeram"):
        return "memory abstracts"
    if cell.startswith(("TIEHI", "TIELO")) and not name.startswith("spare_"):
        return "tie cells"
    hierarchy = re.match(r"^(\w+)(\[\d+\])*\.", name)
    if hierarchy:
        unit = hierarchy.group(1)
        return "lanes" if unit == "g_lane" else unit + ("[*]" if hierarchy.group(2) else "")
    for pattern, kind in TOP_KINDS:
        if re.search(pattern, name):
            return kind
    if re.match(r"^_\d+_$", name) or SUFFIX.search(name):
        return "top-level logic"
    raise ReportError(f"no rule places the instance {name} ({cell})")


def power_by_group(figures, instances, out, failures):
    abstract = sum(row[4] for name, row in instances.items() if name in MACROS) * 1e3
    fixed = sum(FIXED_MW[cell] for cell in MACROS.values())
    cell_leakage = sum(row[3] for name, row in instances.items() if name not in MACROS) * 1e3
    macro_leakage = sum(row[3] for name, row in instances.items() if name in MACROS) * 1e3
    rows = [
        ("fixed memory figure", fixed),
        ("memory abstracts", abstract),
        ("sequential", figures["sequential_power_mw"]),
        ("combinational", figures["combinational_power_mw"]),
        ("clock network", figures["clock_power_mw"]),
    ]
    total = sum(value for _, value in rows)

    out.append("Power by group")
    out.append(f"  {'group':28} {'mW':>9}")
    for label, value in rows:
        out.append(f"  {label:28} {value:9.3f}")
    out.append(f"  {'total':28} {total:9.3f}")
    out.append(f"  {'standard-cell leakage':28} {cell_leakage:9.3f}  (already in the three cell groups)")
    out.append("")

    # Sign-off's cell groups carry their own leakage, so leakage is shown but not added again.
    checks = [
        ("power_mw", figures["power_mw"], total, "the groups add up to"),
        ("macro_power_mw", figures["macro_power_mw"], fixed + abstract, "fixed figure plus abstracts give"),
        ("leakage_power_mw", figures["leakage_power_mw"], cell_leakage + macro_leakage, "instances.tsv gives"),
    ]
    for name, figure, ours, text in checks:
        line = f"{name} {figure:.3f}, {text} {ours:.3f} (difference {figure - ours:+.3f} mW)"
        if abs(figure - ours) > TOLERANCE_MW:
            failures.append(f"FAIL {line}, beyond {TOLERANCE_MW} mW")
            out.append(failures[-1])
        else:
            out.append(f"  {line}")
    out.append("")


def power_by_unit(instances, out):
    units = defaultdict(lambda: [0, 0.0])
    for name, (cell, *_, total) in instances.items():
        unit = units[unit_of(name, cell)]
        unit[0] += 1
        unit[1] += total * 1e3
    flow_kinds = {kind for _, kind in TOP_KINDS} | {"tie cells"}
    fixed = sum(FIXED_MW[cell] for cell in MACROS.values())
    total = sum(power for _, power in units.values()) + fixed

    out.append("Power by unit")
    out.append(f"  {'unit':22} {'cells':>7} {'mW':>9} {'share':>7}")
    units["fixed memory figure"] = ["", fixed]
    design = sorted((unit for unit in units if unit not in flow_kinds and "memory" not in unit),
                    key=lambda unit: -units[unit][1])
    added = sorted((unit for unit in units if unit in flow_kinds), key=lambda unit: -units[unit][1])
    memories = ["memory abstracts", "fixed memory figure"]
    for heading, rows in (("design units", design), ("added by the layout flow", added), ("memories", memories)):
        out.append(f"  {heading}:")
        for unit in rows:
            count, power = units[unit]
            out.append(f"    {unit:20} {count:>7} {power:9.3f} {100 * power / total:6.1f}%")
    out.append(f"  {'total':22} {len(instances):7d} {total:9.3f}")
    out.append("")


def macros(instances, activity, core_hz, out):
    out.append("Memories")
    out.append(f"  {'macro':22} {'cell':16} {'mW':>7} {'fixed mW':>9} {'CE share':>9} {'clock edges/cycle':>18}")
    for name, cell in MACROS.items():
        for pin in ("ce_in", "clk"):
            if f"{name}.{pin}" not in activity:
                raise ReportError(f"activity.tcl has no activity for {name}.{pin}")
        duty = activity[f"{name}.ce_in"][1]
        edges = activity[f"{name}.clk"][0] / 2 / core_hz
        out.append(f"  {name:22} {cell:16} {instances[name][4] * 1e3:7.3f} {FIXED_MW[cell]:9.1f} "
                   f"{duty:9.3f} {edges:18.3f}")
    out.append("")


def energy(figures, period_ps, out):
    cycles = figures["bench_tile_cycles"]
    tile_ns = cycles * period_ps / 1e3
    cells = figures["power_mw"] - figures["macro_power_mw"]
    out.append("Energy per tile")
    out.append(f"  {cycles:.0f} cycles at {period_ps:g} ps ({tile_ns:.1f} ns)")
    out.append(f"  total           {figures['power_mw'] * tile_ns / 1e3:9.2f} nJ")
    out.append(f"  standard cells  {cells * tile_ns / 1e3:9.2f} nJ")
    out.append("")


def standard_cells(figures, bound, out, failures):
    cells = figures["power_mw"] - figures["macro_power_mw"]
    out.append("Standard cells")
    if bound is None:
        out.append(f"  power_mw less macro_power_mw: {cells:.3f} mW, no bound given")
    elif cells > bound:
        line = f"FAIL standard cells draw {cells:.3f} mW, above the bound of {bound:g} mW"
        out.append(line)
        failures.append(line)
    else:
        out.append(f"  power_mw less macro_power_mw: {cells:.3f} mW, within the bound of {bound:g} mW")
    out.append("")


def gate_cost(instances):
    """Mean internal power of the ICGx1 cells, or of the smallest clock gate present when there is none."""
    gates = defaultdict(list)
    for cell, internal, *_ in instances.values():
        drive = re.match(r"^ICGx(\d+)", cell)
        if drive:
            gates[int(drive.group(1))].append(internal)
    if not gates:
        raise ReportError("instances.tsv has no clock gate to price a new one")
    drive = 1 if 1 in gates else min(gates)
    return sum(gates[drive]) / len(gates[drive]), drive, len(gates[drive])


def ungated_groups(instances, activity, out):
    clocks = {name: activity[name] for name in ("clk_core", "clk_ctrl")}
    groups = defaultdict(list)
    unsuffixed = 0
    for name, (cell, internal, *_) in instances.items():
        if not FLOP_CELL.match(cell):
            continue
        suffix = SUFFIX.search(name)
        if not suffix:
            unsuffixed += 1
            continue
        group = re.sub(r"(\[\d+\])+$", "", name[:suffix.start()])
        output = next((f"{name}.{pin}" for pin in ("QN", "Q") if f"{name}.{pin}" in activity), None)
        if f"{name}.CLK" not in activity or output is None:
            raise ReportError(f"activity.tcl has no clock or output activity for the flop {name}")
        enable = suffix.group(1).endswith("E")
        groups[group].append((enable, *activity[f"{name}.CLK"], activity[output][0], internal))

    cost, drive, count = gate_cost(instances)
    listed = []
    for group, flops in groups.items():
        if len(flops) < 8 or not all(enable for enable, *_ in flops):
            continue
        clock = None
        for name, (rate, duty) in clocks.items():
            if all(abs(clock_rate - rate) <= 1e-3 * rate and abs(clock_duty - duty) <= 0.01
                   for _, clock_rate, clock_duty, *_ in flops):
                clock = name
        if clock is None:
            continue
        cycle_hz = clocks[clock][0] / 2
        low = 1.0 - max(toggles / cycle_hz for *_, toggles, _ in flops)
        if low <= 0.5:
            continue
        internal = sum(power for *_, power in flops) * 1e6
        listed.append((internal * low - cost * 1e6, group, clock, len(flops), low, internal))

    if drive == 1:
        priced = f"the mean internal power of the {count} ICGx1 cells in instances.tsv"
    else:
        priced = (f"the mean internal power of the {count} ICGx{drive} cells in instances.tsv, "
                  f"as the layout has no ICGx1")
    out += [
        "Ungated register groups",
        "  A group is the flops of one register, with the bit indices and the synthesizer's suffix stripped.",
        "  Listed are the groups of at least 8 flops, all of a type with an enable ($_DFFE_ and the like),",
        "  whose CLK pins toggle at the rate and duty of their clock port (clk_core or clk_ctrl), and whose",
        "  enable may be low in more than half of the workload's cycles.",
        "  The enable is not a net of the final netlist, so its low share is estimated from the activity.",
        "  A flop's QN can toggle at most once in each enabled cycle, so the enabled share is at least the",
        "  highest QN toggles per clock cycle among the group's bits. The low share given is one less that,",
        "  an upper bound: a register whose data seldom changes is listed even if its enable is mostly high.",
        "  The flop power is the whole internal power of the group's flops, which is mostly their clock pins'.",
        "  The saving is that power times the low share, less the cost of one ICGx1_ASAP7_75t_R gate,",
        f"  taken as {priced} ({cost * 1e6:.3f} uW).",
        f"  {unsuffixed} flops without the synthesizer's suffix (spare flops) are not grouped.",
    ]
    out.append(f"  {'group':48} {'clock':8} {'flops':>5} {'low share':>9} {'flops uW':>9} {'saving uW':>10}")
    for saving, group, clock, flops, low, internal in sorted(listed, reverse=True):
        out.append(f"  {group:48} {clock:8} {flops:5d} {low:9.3f} {internal:9.2f} {saving:10.2f}")
    savings = sum(row[0] for row in listed)
    out.append(f"  {len(listed)} groups, {sum(row[3] for row in listed)} flops, "
               f"estimated saving at most {savings:.1f} uW ({savings / 1e3:.3f} mW)")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off folder of a level, such as build/signoff/amber_ofu_lp")
    parser.add_argument("--period-ps", type=float, help="core clock period; default the folder's own")
    parser.add_argument("--level-name", help="default: the folder's name")
    parser.add_argument("--std-cell-bound-mw", type=float, help="largest power_mw less macro_power_mw")
    parser.add_argument("--out", type=Path, help="also write the report to this file")
    args = parser.parse_args()

    out = []
    failures = []
    level = args.level_name or args.folder.name
    try:
        figures = read_figures(args.folder)
        period_ps = figures["period_clk_core_ns"] * 1e3
        if args.period_ps is not None:
            if abs(args.period_ps - period_ps) > 1e-3 * period_ps:
                raise ReportError(f"the folder was signed off at {period_ps:g} ps, not {args.period_ps:g} ps")
            period_ps = args.period_ps
        out.append(f"Workload power of {level} at {period_ps:g} ps, from {args.folder}")
        out.append("")
        instances = read_instances(args.folder)
        activity = read_activity(args.folder)
        power_by_group(figures, instances, out, failures)
        power_by_unit(instances, out)
        macros(instances, activity, 1e12 / period_ps, out)
        energy(figures, period_ps, out)
        standard_cells(figures, args.std_cell_bound_mw, out, failures)
        ungated_groups(instances, activity, out)
    except ReportError as error:
        failures.append(f"FAIL {error}")
        out.append(failures[-1])

    out.append(f"POWER REPORT {'FAIL' if failures else 'PASS'}")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
