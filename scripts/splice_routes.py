#!/usr/bin/env python3
"""Put the routed wiring of an ECO's changed nets into the patched DEF, leaving every other line as it was."""

import argparse
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class SpliceError(Exception):
    pass


def key(name):
    # The router finds a net by its name with or without escapes, so the list may give either form.
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.readlines()
    except OSError as error:
        raise SpliceError(f"{path}: {error.strerror}") from None


def read_nets(path):
    names = [line.strip() for line in read_lines(path) if line.strip()]
    if not names:
        raise SpliceError(f"{path}: no nets listed")
    keys = {key(name) for name in names}
    if len(keys) != len(names):
        raise SpliceError(f"{path}: a net is listed twice")
    return keys


def net_entries(lines, path, wanted):
    """Returns the entries of the wanted nets in the NETS section, as {key: (name, first line, line after)}."""
    start = next((index for index, line in enumerate(lines) if line.split()[:1] == ["NETS"]), None)
    if start is None:
        raise SpliceError(f"{path}: no NETS section")
    words = lines[start].split()
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise SpliceError(f"{path}:{start + 1}: cannot read {lines[start].strip()!r}")
    declared = int(words[1])

    found = {}
    count = 0
    index = start + 1
    while True:
        if index >= len(lines):
            raise SpliceError(f"{path}: no END NETS")
        words = lines[index].split()
        if words == ["END", "NETS"]:
            break
        if len(words) < 2 or words[0] != "-":
            raise SpliceError(f"{path}:{index + 1}: expected a net, found {lines[index].strip()!r}")
        name = words[1]
        first = index
        while lines[index].split()[-1:] != [";"]:
            index += 1
            if index >= len(lines) or lines[index].split()[:1] in (["-"], ["END"]):
                raise SpliceError(f"{path}:{first + 1}: net {name} has no closing ';'")
        index += 1
        count += 1
        if key(name) in wanted:
            if key(name) in found:
                raise SpliceError(f"{path}: nets {found[key(name)][0]} and {name} differ only in escapes")
            found[key(name)] = (name, first, index)

    if count != declared:
        raise SpliceError(f"{path}: NETS declares {declared} nets and holds {count}")
    return found


def split_entry(lines):
    """Returns the tokens of a net entry ahead of its wiring, and those of its wiring."""
    tokens = " ".join(lines).split()
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in WIRING:
            return tokens[:index], tokens[index:]
    return tokens[:-1], []


def splice(patched, routed, wanted, patched_path, routed_path):
    old = net_entries(patched, patched_path, wanted)
    new = net_entries(routed, routed_path, wanted)
    missing = sorted(wanted - old.keys())
    if missing:
        raise SpliceError(f"{patched_path}: listed nets not in NETS: {' '.join(missing)}")
    missing = sorted(wanted - new.keys())
    if missing:
        raise SpliceError(f"{routed_path}: listed nets not in NETS: {' '.join(missing)}")

    # The routed entry must join the same pins, with the same rule, as the patched one.
    replacements = {}
    for net, (name, first, after) in old.items():
        head, _ = split_entry(patched[first:after])
        routed_name, routed_first, routed_after = new[net]
        routed_head, wiring = split_entry(routed[routed_first:routed_after])
        if routed_head != head:
            raise SpliceError(f"{routed_path}:{routed_first + 1}: net {routed_name} differs from the patched DEF "
                              "ahead of its wiring")
        if head.count("(") > 1 and "(" not in wiring:
            raise SpliceError(f"{routed_path}:{routed_first + 1}: net {routed_name} is not routed")
        replacements[first] = (after, routed[routed_first:routed_after])

    final = []
    index = 0
    while index < len(patched):
        if index in replacements:
            after, lines = replacements[index]
            final.extend(lines)
            index = after
        else:
            final.append(patched[index])
            index += 1
    return final, len(replacements)


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets from the router's DEF into the patched DEF.")
    parser.add_argument("patched", help="DEF with every net wired but the changed ones")
    parser.add_argument("routed", help="DEF of the router's session, with the changed nets routed")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("out", help="final DEF")
    arguments = parser.parse_args()

    try:
        wanted = read_nets(arguments.nets)
        patched = read_lines(arguments.patched)
        routed = read_lines(arguments.routed)
        final, count = splice(patched, routed, wanted, arguments.patched, arguments.routed)
        if count != len(wanted):
            raise SpliceError(f"{count} nets replaced, {len(wanted)} listed")
        with open(arguments.out, "w") as stream:
            stream.writelines(final)
    except SpliceError as error:
        print(f"FAIL splice: {error}")
        return 1
    print(f"PASS splice: {count} nets routed into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
