#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as db

from check_layers import layer_names


def write(path, numbers, layers):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bad_layers")
    for index, name in enumerate(layers):
        layer = layout.layer(*numbers[name])
        top.shapes(layer).insert(db.Box(index * 1000, 0, index * 1000 + 500, 500))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer-map", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    numbers = {name: key for key, name in layer_names(args.layer_map).items()}
    metals = [f"M{level}" for level in range(1, 8)]
    vias = [f"V{level}" for level in range(1, 7)]

    # every level up to m7: passes
    write(output / "layers_good.gds", numbers, metals + vias)
    # one box on m8: fails
    write(output / "layers_above.gds", numbers, metals + vias + ["M8"])
    # vias lost in streaming: fails
    write(output / "layers_no_vias.gds", numbers, metals)


if __name__ == "__main__":
    main()
