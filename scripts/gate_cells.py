#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's behavioural cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    netlist = Path(args.netlist).read_text()
    thresholds = sorted(set(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s", netlist, re.M)))
    if not thresholds:
        raise SystemExit(f"{args.netlist}: no ASAP7 cells")

    # the kit models the RVT cells only, whose logic every threshold shares
    models = [(Path(args.kit) / name).read_text() for name in KIT_FILES]
    text = []
    for threshold in thresholds:
        for model in models:
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", model))
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(text))
    print(f"gate cells: thresholds {' '.join(thresholds)} into {output}")


if __name__ == "__main__":
    main()
