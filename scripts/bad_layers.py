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


DEF_TEMPLATE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_layers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
VIAS {via_count} ;
{vias}END VIAS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 ){supply} ;
END SPECIALNETS
NETS 1 ;
    - a ( PIN a ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) VIA23
      NEW M3 ( 5000 1000 ) ( * 8000 ){signal} ;
END NETS
END DESIGN
"""


def write_def(path, vias="", supply="", signal=""):
    via_count = vias.count(" - ")
    path.write_text(DEF_TEMPLATE.format(via_count=via_count, vias=vias, supply=supply, signal=signal))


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

    # routing up to m7 in a small def: passes
    write_def(output / "usage_good.def")
    # a signal wire on m8: fails
    write_def(output / "usage_m8_wire.def", signal="\n      NEW M8 ( 5000 8000 ) ( 9000 * )")
    # a signal via from m7 to m8: fails
    write_def(output / "usage_m8_via.def",
              vias="    - via7_8 + RECT M7 ( -100 -100 ) ( 100 100 ) + RECT V7 ( -50 -50 ) ( 50 50 )"
                   " + RECT M8 ( -100 -100 ) ( 100 100 ) ;\n",
              signal="\n      NEW M7 ( 5000 8000 ) via7_8")
    # a supply strap on m9: fails
    write_def(output / "usage_m9_strap.def", supply="\n      NEW M9 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 20000 )")


if __name__ == "__main__":
    main()
