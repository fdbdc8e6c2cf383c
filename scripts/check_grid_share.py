#!/usr/bin/env python3
import argparse
import sys

from layout import Def, read_lef


def track_share(design, layer, layers):
    """Share of the layer's track length that the supply wires cover or crowd."""
    lef_layer = layers[layer]
    horizontal = lef_layer.direction == "HORIZONTAL"
    axis = "Y" if horizontal else "X"
    tracks = [track for track in design.tracks if track[4] == layer and track[0] == axis]
    if not tracks:
        raise SystemExit(f"check_grid_share: no {axis} tracks on {layer}")
    positions = sorted({start + index * step for _, start, count, step, _ in tracks for index in range(count)})
    left, bottom, right, top = design.die
    track_length = (right - left) if horizontal else (top - bottom)
    clearance = round((lef_layer.width / 2 + lef_layer.spacing) * design.units)

    covered = 0
    for net, wire_layer, width, x1, y1, x2, y2 in design.special_wires:
        if wire_layer != layer:
            continue
        if horizontal and y1 != y2 or not horizontal and x1 != x2:
            continue
        centre = y1 if horizontal else x1
        length = abs(x2 - x1) if horizontal else abs(y2 - y1)
        low = centre - width // 2 - clearance
        high = centre + width // 2 + clearance
        blocked = sum(1 for position in positions if low < position < high)
        covered += blocked * length
    return covered / (len(positions) * track_length)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--max", type=float, default=30.0, help="percent of each layer's tracks")
    args = parser.parse_args()

    layers, _ = read_lef(args.lef)
    design = Def(args.def_file)
    if not design.special_wires:
        sys.exit("check_grid_share: the design has no supply wires")
    failed = False
    for layer in args.layers:
        percent = 100.0 * track_share(design, layer, layers)
        print(f"{layer}: supply wires take {percent:.1f}% of the tracks (limit {args.max}%)")
        failed |= percent > args.max
    print("grid share: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
