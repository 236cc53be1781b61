#!/usr/bin/env python3
"""Spare check cases: one spare moved by a site; one channel's clusters taken out of the map and the DEF; the
loader's clusters taken out of the plan, the map and the DEF; and one planned cluster taken out of the map and the
DEF alone."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
import check_spares  # noqa: E402

GATE_KINDS = ("nand2", "nor2", "inv", "buf")


def site_width(path):
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:1] == ["ROW"] and "STEP" in words:
                return int(words[words.index("STEP") + 1])
    raise ValueError(f"{path}: no ROW line")


def write_moved(def_path, name, step, out_path):
    placement = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
    found = False
    with open(def_path) as design, open(out_path, "w") as out:
        for line in design:
            if not found and line.split()[:2] == ["-", name]:
                match = placement.search(line)
                if not match:
                    raise ValueError(f"{def_path}: the placement of {name} is not on its first line")
                x = int(match.group(2)) + step
                line = line[:match.start()] + f"+ {match.group(1)} ( {x} {match.group(3)} )" + line[match.end():]
                found = True
            out.write(line)
    if not found:
        raise ValueError(f"{def_path}: no component {name}")


# Channels by their line's x, named by the memories on either side
def channels(layout, clusters):
    lines = defaultdict(list)
    for cluster, entry in clusters.items():
        if entry["region"] == "channel":
            lines[entry["centre"][0]].append(cluster)
    memories = []
    for name, component in layout.components.items():
        master = layout.masters[component["master"]]
        if master["class"] == "BLOCK" and component["location"]:
            x = component["location"][0] / layout.units
            y = component["location"][1] / layout.units
            memories.append((x, x + master["size"][0], name, y, y + master["size"][1]))
    named = []
    for x, members in sorted(lines.items()):
        low = min(clusters[cluster]["box"][1] for cluster in members)
        beside = [entry for entry in memories if entry[3] <= low < entry[4]]
        west = max((entry for entry in beside if entry[1] <= x), default=(0, 0, "the core edge"))
        east = min((entry for entry in beside if entry[0] >= x), default=(0, 0, "the core edge"))
        named.append((x, f"{west[2]} and {east[2]}", members))
    return named


# A cluster that no register needs: each register still has another cluster within reach without it
def removable(layout, clusters, spares, reach):
    boxes = [(cluster, entry["box"]) for cluster, entry in clusters.items()]
    needed = set()
    for name, component in layout.components.items():
        if name in spares or not check_spares.REGISTER.match(component["master"]) or component["location"] is None:
            continue
        x, y = layout.centre(name)
        nearest = sorted((check_spares.box_distance(x, y, box), cluster) for cluster, box in boxes)[:2]
        if len(nearest) < 2 or nearest[1][0] > reach:
            needed.add(nearest[0][1])
    return sorted(set(clusters) - needed, key=int)


def write_plan_removed(plan_path, removed_clusters, out_plan):
    with open(plan_path) as plan, open(out_plan, "w") as out:
        for line in plan:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("cluster", "intended") and fields[1] in removed_clusters:
                continue
            if fields[0] == "spare" and fields[2] in removed_clusters:
                continue
            out.write(line)


def write_removed(map_path, def_path, layout, spares, removed_clusters, out_map, out_def):
    removed = {name for name, spare in spares.items() if spare["cluster"] in removed_clusters}

    # A removed flop's scan input net takes over the loads of its QN net, so the chain stays closed
    merge = {}
    for name in removed:
        if spares[name]["kind"] == "flop" and layout.net_of(name, "QN"):
            merge[layout.net_of(name, "QN")] = layout.net_of(name, "SI")

    def target(net):
        while net in merge:
            net = merge[net]
        return net

    extra = defaultdict(list)
    for source in merge:
        if target(source) is None:
            raise ValueError(f"a removed flop on {source} has no scan input net")
        extra[target(source)].extend(terminal for terminal in layout.nets[source] if terminal[0] not in removed)
    changed = {}
    for net, terminals in layout.nets.items():
        kept = [terminal for terminal in terminals if terminal[0] not in removed]
        if net not in merge and (len(kept) != len(terminals) or extra[net]):
            changed[net] = kept + extra[net]
    dropped = set(merge) | {net for net, terminals in changed.items() if not terminals}

    # Places on the chains close up behind each removed flop
    shift = defaultdict(list)
    for name in removed:
        if spares[name]["kind"] == "flop":
            shift[spares[name]["chain"][0]].append(spares[name]["chain"][1])
    with open(map_path) as spare_map, open(out_map, "w") as out:
        for line in spare_map:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cluster" and fields[1] in removed_clusters:
                continue
            if fields[0] == "spare" and fields[1] in removed:
                continue
            if fields[0] == "spare" and fields[4] == "flop":
                chain, place = (int(value) for value in fields[10].split(":"))
                place -= sum(1 for gone in shift[chain] if gone < place)
                fields[10] = f"{chain}:{place}"
                line = "\t".join(fields) + "\n"
            out.write(line)

    section = None
    skipping = False
    header = None
    with open(def_path) as design, open(out_def, "w") as out:
        for line in design:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                section = words[0]
                count = int(words[1]) - (len(removed) if section == "COMPONENTS" else len(dropped))
                out.write(f"{section} {count} ;\n")
                continue
            if words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
            if section == "COMPONENTS" and words[:1] == ["-"] and words[1] in removed:
                if words[-1] != ";":
                    raise ValueError(f"{def_path}: component {words[1]} spans lines")
                continue
            if section != "NETS":
                out.write(line)
                continue

            # Net statements: the connections run to the first '+' or ';', and the wiring after them is copied
            if header is None and words[:1] == ["-"]:
                header = []
            if header is not None:
                header.append(line)
                if "+" not in words and ";" not in words:
                    continue
                tokens = "".join(header).split()
                name = tokens[1]
                skipping = name in dropped
                if name in changed and not skipping:
                    rest = next(index for index, token in enumerate(tokens) if token in ("+", ";"))
                    connections = " ".join(f"( {inst} {pin} )" for inst, pin in changed[name])
                    out.write(f"    - {name} {connections} {' '.join(tokens[rest:])}\n")
                elif not skipping:
                    out.write("".join(header))
                header = None
                continue
            if not skipping:
                out.write(line)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="spare map of the block")
    parser.add_argument("--plan", required=True, help="plan of the spares step")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed block")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEF files")
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--reach-um", type=float, default=20.0, help="largest register distance to a cluster")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        masters = check_spares.read_lefs(args.lef)
        clusters, spares = check_spares.read_map(args.map)
        layout = check_spares.read_def(args.def_file, masters)
        step = site_width(args.def_file)

        name = next((name for name, spare in spares.items() if spare["kind"] in GATE_KINDS), None)
        if name is None:
            raise ValueError(f"{args.map}: no spare gate to move")
        write_moved(args.def_file, name, step, out / "spare_moved.def")
        print(f"moved: {name} one site ({step / layout.units:.3f} um) east, in {out / 'spare_moved.def'}")

        trials = []
        for x, between, members in channels(layout, clusters):
            kept = {cluster: entry for cluster, entry in clusters.items() if cluster not in members}
            distances, _ = check_spares.register_distances(layout, kept, spares)
            if not distances:
                raise ValueError(f"{args.def_file}: no placed register")
            trials.append((max(distances), x, between, members))
            print(f"without the channel at x {x:.3f} um, between {between}: farthest register "
                  f"{max(distances)[0]:.2f} um")
        if not trials:
            raise ValueError(f"{args.map}: no channel clusters")
        worst, x, between, members = max(trials)
        if worst[0] <= args.reach_um:
            raise ValueError(f"no channel leaves a register beyond {args.reach_um:g} um")
        removed = write_removed(args.map, args.def_file, layout, spares, set(members),
                                out / "spare_channel_removed.tsv", out / "spare_channel_removed.def")
        print(f"channel removed: x {x:.3f} um, between {between}, clusters {' '.join(members)}, {len(removed)} "
              f"spares; farthest register {worst[1]} at {worst[0]:.2f} um from cluster {worst[2]}, "
              f"in {out / 'spare_channel_removed.tsv'} and {out / 'spare_channel_removed.def'}")

        # The plan loses the loader's clusters too, so that it still matches the map
        loader = {cluster for cluster, entry in clusters.items() if entry["region"] == "loader"}
        if not loader:
            raise ValueError(f"{args.map}: no loader cluster to take out")
        removed = write_removed(args.map, args.def_file, layout, spares, loader,
                                out / "spare_loader_removed.tsv", out / "spare_loader_removed.def")
        write_plan_removed(args.plan, loader, out / "spare_loader_removed_plan.tsv")
        print(f"loader removed: clusters {' '.join(sorted(loader, key=int))}, {len(removed)} spares, in "
              f"{out / 'spare_loader_removed.tsv'}, {out / 'spare_loader_removed_plan.tsv'} and "
              f"{out / 'spare_loader_removed.def'}")

        # The plan keeps the cluster; a grid, channel or fill cluster whose registers all have another within reach
        spared = [cluster for cluster in removable(layout, clusters, spares, args.reach_um)
                  if clusters[cluster]["region"] not in ("control", "loader")]
        if not spared:
            raise ValueError("every grid, channel and fill cluster is the only one within reach of some register")
        absent = spared[-1]
        removed = write_removed(args.map, args.def_file, layout, spares, {absent},
                                out / "spare_cluster_absent.tsv", out / "spare_cluster_absent.def")
        print(f"cluster absent: cluster {absent} ({clusters[absent]['region']}), {len(removed)} spares, out of "
              f"{out / 'spare_cluster_absent.tsv'} and {out / 'spare_cluster_absent.def'}, kept in the plan")
    except (OSError, ValueError) as error:
        sys.exit(f"spare_cases.py: {error}")


if __name__ == "__main__":
    main()
