#!/usr/bin/env python3
import argparse
import json
import re
import sys


def net_bodies(path, names):
    text = open(path).read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        sys.exit(f"spare_change_wires: {path} has no NETS section")
    bodies = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        if match.group(1) in names:
            bodies[match.group(1)] = match.group(2)
    return bodies


def wires(body, units):
    layers = {}
    for segment in re.split(r"\+\s*ROUTED|\bNEW\b", body)[1:]:
        tokens = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\w+)", segment)
        layer = None
        previous = None
        for x, y, word in tokens:
            if word:
                if layer is None:
                    layer = word
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) if previous else (int(x), int(y))
            if previous and layer:
                layers[layer] = layers.get(layer, 0.0) + (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the changed layout")
    parser.add_argument("--summary", required=True, help="the metal-only stage's summary")
    args = parser.parse_args()
    summary = json.load(open(args.summary))
    names = set(summary["nets_touched"])
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(args.def_file).read()).group(1))
    bodies = net_bodies(args.def_file, names)
    missing = names - set(bodies)
    if missing:
        sys.exit(f"spare_change_wires: nets of the change not in the layout: {sorted(missing)[:5]}")
    print(f"{'net':40} {'wire (um)':>9}  layers")
    rows = sorted(((sum(wires(body, units).values()), name, wires(body, units)) for name, body in bodies.items()), reverse=True)
    for length, name, layers in rows:
        print(f"{name:40} {length:9.1f}  " + " ".join(f"{layer} {value:.1f}" for layer, value in sorted(layers.items())))
    print(f"longest rerouted net {rows[0][1]}, {rows[0][0]:.1f} um; antennas are not judged, the kit having no rules")


if __name__ == "__main__":
    main()
