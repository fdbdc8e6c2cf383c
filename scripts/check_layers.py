#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def layer_names(technology_file):
    """(layer, datatype) to name, from the LEF/DEF layer map of a KLayout technology."""
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    text = config.layer_map.to_string()
    names = {}
    for line in text.splitlines():
        match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)", line)
        if match:
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    return names


def level(name):
    """Metal level of a layer name: M7 is 7, V6 (between M6 and M7) is 6.5, anything else None."""
    base = name.split(".")[0]
    match = re.fullmatch(r"([MV])(\d+)", base)
    if match:
        return int(match.group(2)) + (0.5 if match.group(1) == "V" else 0.0)
    return 99.0 if base.lower() == "pad" else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--top-layer", default="M7")
    args = parser.parse_args()

    names = layer_names(args.layer_map)
    by_number = {}
    for (number, _), name in names.items():
        by_number.setdefault(number, name.split(".")[0])
    top_level = level(args.top_layer)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype)) or by_number.get(info.layer) or f"{info.layer}/{info.datatype}"
        count = db.Region(top.begin_shapes_rec(index)).count() + db.Texts(top.begin_shapes_rec(index)).count()
        key = name.split(".")[0]
        counts[key] = counts.get(key, 0) + count

    failures = []
    print(f"{'layer':<10} {'shapes':>12}")
    for name in sorted(counts, key=lambda n: (level(n) is None, level(n) or 0, n)):
        print(f"{name:<10} {counts[name]:>12}")
        layer_level = level(name)
        if layer_level is not None and layer_level > top_level and counts[name] > 0:
            failures.append(f"{counts[name]} shapes on {name}, above {args.top_layer}")

    # a stream that lost its vias still passes the height check, so every level up to the top must be there
    for number in range(1, int(top_level) + 1):
        for name in (f"M{number}", f"V{number}" if number < top_level else None):
            if name and counts.get(name, 0) == 0:
                failures.append(f"no shapes on {name}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("layers: " + ("FAIL" if failures else f"PASS, nothing above {args.top_layer}"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
