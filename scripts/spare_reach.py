#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from layout import Def

REGISTER = re.compile(r"^(SDF|DFF)")


def read_units(path):
    text = open(path).read()
    body = re.search(r"set\s+spare_clusters\s+\{(.*?)\n\}", text, re.S)
    if body is None:
        sys.exit(f"spare_reach: no clusters in {path}")
    units = {}
    for line in body.group(1).splitlines():
        unit = re.fullmatch(r"\s*(\w+)\s+\{(.*?)\}\s+(\d+)\s*", line)
        if unit:
            units[unit.group(1)] = unit.group(2).split()
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()
    units = read_units(args.plan)
    design = Def(args.def_file)

    centres = defaultdict(list)
    for name, component in design.components.items():
        match = re.match(r"spare_([a-z0-9]+?)([a-z])_", name)
        if match and "_tie_" not in name:
            centres[(match.group(1), match.group(1) + match.group(2))].append((design.um(component.x), design.um(component.y)))
    if not centres:
        sys.exit("spare_reach: the layout holds no spare cells")
    clusters = {key: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                for key, points in centres.items()}

    registers = defaultdict(list)
    for name, component in design.components.items():
        if name.startswith("spare") or not REGISTER.match(component.master):
            continue
        plain = name.replace("\\", "")
        for unit, prefixes in units.items():
            if any(plain.startswith(prefix) for prefix in prefixes):
                registers[unit].append((design.um(component.x), design.um(component.y)))
                break

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    print(f"{'unit':10} {'registers':>9} {'clusters':>8} {'own worst':>9} {'any worst':>9} {'any p95':>8}")
    for unit, points in registers.items():
        own = [c for (u, _), c in clusters.items() if u == unit]
        every = list(clusters.values())
        nearest_own = [min(distance(p, c) for c in own) for p in points]
        nearest_any = sorted(min(distance(p, c) for c in every) for p in points)
        print(f"{unit:10} {len(points):9d} {len(own):8d} {max(nearest_own):9.1f} {nearest_any[-1]:9.1f} "
              f"{nearest_any[int(0.95 * len(nearest_any))]:8.1f}")


if __name__ == "__main__":
    main()
