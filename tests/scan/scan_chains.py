#!/usr/bin/env python3
"""Traces the scan chains of a netlist of amber_ofu and writes the inputs of the scan shift testbench."""

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
REPORT_LINE = re.compile(r"Chain (\d+): (\d+) flops(?:, (inverting|non-inverting))?")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.driver = {}
        self.alias = {}
        self.scan_width = 0
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            width = re.match(r"^output\s+\[(\d+):0\]\s+scan_out$", statement)
            if width:
                self.scan_width = int(width.group(1)) + 1
                continue
            if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire"):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.alias[plain(assign.group(1))] = plain(assign.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"{path}: statement not understood: {statement[:120]}")
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net and not net.startswith("{"):
                    self.driver[net] = (name, pin)

    def cells(self):
        return {cell for cell, _ in self.instances.values()}

    def trace(self, chain):
        """Follows scan_out back to scan_in through flops (QN to SI), buffers and inverters.

        Gives the flops from scan_out on, the count of inverters and what stopped the trace, if anything.
        """
        net = f"scan_out[{chain}]"
        flops = []
        inverters = 0
        seen = set()
        while True:
            while net in self.alias:
                net = self.alias[net]
            if net == f"scan_in[{chain}]":
                return flops, inverters, ""
            if net in seen:
                return flops, inverters, f"loop at {net}"
            seen.add(net)
            if net not in self.driver:
                return flops, inverters, f"net {net} has no driver"
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            if cell.startswith("SDFH"):
                flops.append(name)
                net = pins.get("SI", "")
            elif cell.startswith(("BUF", "HB")):
                net = pins.get("A", "")
            elif cell.startswith(("INV", "CKINVDC")):
                inverters += 1
                net = pins.get("A", "")
            else:
                return flops, inverters, f"reaches {cell} {name}"


def stitch_report(path, chains):
    """Length of each chain, and its polarity where the report gives it (an ECO's report does)."""
    lengths = {}
    polarity = {}
    for line in Path(path).read_text().splitlines():
        match = REPORT_LINE.search(line)
        if match:
            chain, flops = int(match.group(1)), int(match.group(2))
            if chain in lengths:
                raise ValueError(f"{path}: chain {chain} is reported twice")
            lengths[chain] = flops
            if match.group(3):
                polarity[chain] = int(match.group(3) == "inverting")
    if sorted(lengths) != list(range(chains)):
        raise ValueError(f"{path}: reports chains {sorted(lengths)}, the netlist has {chains}")
    if polarity and sorted(polarity) != list(range(chains)):
        raise ValueError(f"{path}: gives the polarity of chains {sorted(polarity)} only")
    return [lengths[chain] for chain in range(chains)], [polarity.get(chain) for chain in range(chains)]


def kit_ports(cell_dir):
    """Port declarations of every kit cell model, by module name."""
    ports = {}
    for path in sorted(Path(cell_dir).glob("asap7sc7p5t_*.v")):
        module = None
        for line in path.read_text().splitlines():
            header = re.match(r"^\s*module\s+(\w+)\s*\(([^)]*)\)", line)
            if header:
                module = header.group(1)
                ports[module] = {"order": [p.strip() for p in header.group(2).split(",")], "output": set()}
                continue
            if module and re.match(r"^\s*endmodule", line):
                module = None
            elif module:
                declaration = re.match(r"^\s*output\s+(.*);", line)
                if declaration:
                    ports[module]["output"].update(p.strip() for p in declaration.group(1).split(","))
    return ports


def vt_wrappers(cells, ports):
    """The kit has RVT models only, so the LVT and SLVT cells are wrapped around them."""
    lines = []
    for cell in sorted(cells):
        match = VT_SUFFIX.match(cell)
        if not match:
            continue
        base = match.group(1) + "R"
        if base not in ports:
            raise ValueError(f"no kit model for {cell} ({base})")
        order = ports[base]["order"]
        outputs = [p for p in order if p in ports[base]["output"]]
        inputs = [p for p in order if p not in ports[base]["output"]]
        lines.append(f"module {cell} ({', '.join(order)});")
        if outputs:
            lines.append(f"  output {', '.join(outputs)};")
        if inputs:
            lines.append(f"  input {', '.join(inputs)};")
        connections = ", ".join(f".{p}({p})" for p in order)
        lines.append(f"  {base} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    return lines


def write_models(netlist, cell_dir, models, out):
    """Wrappers for the LVT and SLVT cells, and a check that every cell has a model."""
    ports = kit_ports(cell_dir)
    known = set(ports)
    for path in [Path(cell_dir) / "empty.v", *models]:
        known.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    used = netlist.cells()
    missing = sorted(c for c in used if c not in known and not VT_SUFFIX.match(c))
    if missing:
        raise ValueError(f"no model for {', '.join(missing)}")
    wrappers = out / "vt_cells.v"
    wrappers.write_text("// Made by tests/scan/scan_chains.py\n`timescale 1ns/1ps\n\n"
                        + "\n".join(vt_wrappers(used, ports)))
    return wrappers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-report", required=True, help="stitch log with its 'Chain N: M flops' lines")
    parser.add_argument("--cells", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--models", nargs="*", default=[], help="own models: clock gate and memories")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        netlist = Netlist(args.netlist)
        if netlist.scan_width == 0:
            raise ValueError(f"{args.netlist}: no scan_out port")
        chains = netlist.scan_width
        reported, reported_polarity = stitch_report(args.stitch_report, chains)
        wrappers = write_models(netlist, args.cells, args.models, out)
    except (OSError, ValueError) as error:
        sys.exit(f"scan chains: {error}")

    # Chain table
    traced = []
    inverts = []
    table = [f"{'chain':>5} {'stitched':>8} {'traced':>8} {'inverters':>9}  inverting  trace"]
    for chain in range(chains):
        flops, inverters, problem = netlist.trace(chain)
        traced.append(-1 if problem else len(flops))
        # Every stitched flop inverts once (QN only), and repair may have added inverters on the way. A reported
        # polarity is what the top shifts with, so the bench takes it as given.
        inverting = (reported[chain] + inverters) % 2
        if reported_polarity[chain] is not None:
            inverting = reported_polarity[chain]
        inverts.append(inverting)
        table.append(f"{chain:>5} {reported[chain]:>8} {len(flops):>8} {inverters:>9}  "
                     f"{'yes' if inverting else 'no':<9}  {problem or 'scan_in to scan_out'}")
    print("\n".join(table))
    (out / "chains.txt").write_text("\n".join(table) + "\n")

    # Testbench parameters
    def array(values):
        return "'{" + ", ".join(str(v) for v in values) + "}"

    (out / "scan_chains.svh").write_text(
        f"// Made by tests/scan/scan_chains.py from {args.netlist} and {args.stitch_report}\n"
        f"localparam int CHAINS = {chains};\n"
        f"localparam int STITCHED_FLOPS [CHAINS] = {array(reported)};\n"
        f"localparam int TRACED_FLOPS [CHAINS] = {array(traced)};\n"
        f"localparam bit INVERTING [CHAINS] = {array(inverts)};\n")

    # File list
    cells = Path(args.cells)
    kit = sorted(str(p) for p in cells.glob("asap7sc7p5t_*.v")) + [str(cells / "empty.v")]
    files = [str(Path(m).resolve()) for m in args.models] + [str(wrappers.resolve())] \
        + [f"-v {p}" for p in kit] + [str(Path(args.netlist).resolve()), str(Path(args.bench).resolve())]
    (out / "files.f").write_text(f"+incdir+{out.resolve()}\n" + "\n".join(files) + "\n")


if __name__ == "__main__":
    main()
