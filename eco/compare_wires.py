#!/usr/bin/env python3
"""Compare the ECO layout's wiring with the release layout."""

import argparse
import collections
import sys

from def_sections import net_entries, read_def, section

HELD_SECTIONS = ["VIAS", "COMPONENTS", "PINS", "SPECIALNETS"]


def wiring(entry):
    """Return the segments, vias and patches of a net entry, each as a hashable tuple."""
    shapes = []
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    if "ROUTED" not in tokens and "FIXED" not in tokens and "COVER" not in tokens:
        return shapes
    index = 0
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                shapes.append(("wire", layer, point, (x, y)))
            point = (x, y)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            offsets = tuple(int(value) for value in tokens[index + 2:close])
            shapes.append(("rect", layer, point, offsets))
            index = close + 1
        elif token in ("+", ";"):
            layer = None
            index += 1
        elif token == "MASK":
            index += 2
        else:
            shapes.append(("via", token, point))
            index += 1
    return shapes


def shape_key(shape):
    return {"wire": "wire", "rect": "patch", "via": "via"}[shape[0]] + " " + shape[1]


def length(shape):
    _, _, start, end = shape
    return abs(end[0] - start[0]) + abs(end[1] - start[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="release layout")
    parser.add_argument("--eco", required=True, help="ECO layout")
    parser.add_argument("--nets", required=True, help="touched nets, one a line with its kind")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    touched = {}
    for line in open(args.nets):
        if line.strip():
            name, kind = line.split()[:2]
            touched[name] = kind
    start = read_def(args.start)
    eco = read_def(args.eco)
    faults = []
    lines = []

    # Compare the held sections whole
    for name in HELD_SECTIONS:
        if section(start, name) is None or section(eco, name) is None:
            faults.append(f"section {name} is missing")
        elif section(start, name) != section(eco, name):
            faults.append(f"section {name} differs")
        else:
            lines.append(f"section {name}: identical")

    # Compare every untouched net entry byte for byte
    start_nets = dict(net_entries(section(start, "NETS")))
    eco_nets = dict(net_entries(section(eco, "NETS")))
    identical = 0
    for name, entry in start_nets.items():
        if name in touched:
            continue
        if name not in eco_nets:
            faults.append(f"net {name} is missing")
        elif eco_nets[name] != entry:
            faults.append(f"net {name} differs, and no edit touched it")
        else:
            identical += 1
    for name in eco_nets:
        if name not in start_nets and touched.get(name) != "new":
            faults.append(f"net {name} is new, and no edit created it")
    lines.append(f"untouched nets: {identical} of {len(start_nets) - len(set(touched) & set(start_nets))} identical")

    # Sum the touched nets' wiring by layer
    removed = collections.Counter()
    added = collections.Counter()
    rerouted = 0
    for name in sorted(touched):
        old = collections.Counter(wiring(start_nets.get(name, "")))
        new = collections.Counter(wiring(eco_nets.get(name, "")))
        if old != new:
            rerouted += 1
        for shape, count in (old - new).items():
            removed[shape_key(shape)] += length(shape) * count if shape[0] == "wire" else count
        for shape, count in (new - old).items():
            added[shape_key(shape)] += length(shape) * count if shape[0] == "wire" else count
    lines.append(f"nets touched: {len(touched)}, rerouted: {rerouted}")
    units = int(start.split("UNITS DISTANCE MICRONS")[1].split()[0])
    for key in sorted(set(removed) | set(added)):
        if key.startswith("wire "):
            lines.append(f"{key}: {removed[key] / units:.2f} um removed, {added[key] / units:.2f} um added")
        else:
            lines.append(f"{key}: {removed[key]} removed, {added[key]} added")

    lines.extend(f"FAIL: {fault}" for fault in faults[:50])
    if len(faults) > 50:
        lines.append(f"FAIL: {len(faults) - 50} more")
    lines.append(f"compare wires: {'FAIL: ' + str(len(faults)) + ' differences' if faults else 'PASS'}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join("compare wires: " + line if not line.startswith("compare wires") else line for line in lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
