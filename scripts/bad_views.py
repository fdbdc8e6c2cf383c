#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def replace_once(text, pattern, replacement, flags=re.M | re.S):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"bad_views: no match for {pattern}")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    # the block under a wrapper cell, so the file's top is another name
    layout = db.Layout()
    block = layout.create_cell(args.top)
    block.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 1000))
    wrapper = layout.create_cell(f"{args.top}_wrapper")
    wrapper.insert(db.CellInstArray(block.cell_index(), db.Trans()))
    layout.write(str(output / "top.gds"))

    lef = (views / f"{args.top}.lef").read_text()

    # one site wider than the die
    (output / "size.lef").write_text(replace_once(lef, r"SIZE ([\d.]+) BY",
                                                  lambda m: f"SIZE {float(m.group(1)) + 0.054:g} BY"))

    # an ingress pin moved in from the west edge
    (output / "edge.lef").write_text(replace_once(
        lef, r"(PIN mac_\S+\s.*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)",
        lambda m: f"{m.group(1)}{float(m.group(2)) + 5:.3f}{m.group(3)}{float(m.group(4)) + 5:.3f}"))

    # a pin left out
    (output / "pins.lef").write_text(replace_once(lef, r"^  PIN (pdcp_valid)\s.*?^  END \1\n", ""))

    # supply pins on M6 only
    (output / "supply.lef").write_text(replace_once(
        lef, r"(PIN VDD\s.*?END VDD)", lambda m: m.group(1).replace("LAYER M7", "LAYER M6")))

    # an obstruction on M8
    (output / "layer.lef").write_text(replace_once(lef, r"^(  OBS\n)", r"\1    LAYER M8 ;\n     RECT  0 0 10 10 ;\n"))

    # the setup check of one ingress input 50 ps longer in the slow model
    model = (views / f"{args.top}_ss.lib").read_text()
    pin = re.search(r'pin\("?mac_valid"?\) \{.*?timing_type : setup_rising;(.*?)\n      \}', model, re.S)
    if pin is None:
        sys.exit("bad_views: no setup check of mac_valid in the slow model")
    longer = re.sub(r"values\((.*?)\);", lambda table: re.sub(
        r"-?\d+\.?\d*", lambda value: f"{float(value.group(0)) + 50:g}", table.group(0)), pin.group(1), flags=re.S)
    (output / "setup_ss.lib").write_text(model[:pin.start(1)] + longer + model[pin.end(1):])

    func = (views / f"{args.top}_func.sdc").read_text()

    # a port name that matches nothing
    (output / "name.sdc").write_text(replace_once(func, r"\[get_ports ms_tick\]", "[get_ports ms_tock]"))

    # the pdcp outputs without output delays
    (output / "unconstrained.sdc").write_text(re.sub(r"^set_output_delay .*pdcp_valid.*\n", "", func, flags=re.M))

    # a file cut short in its last line
    shift = (views / f"{args.top}_shift.sdc").read_text().rstrip("\n")
    (output / "parse.sdc").write_text(shift[:-12] + "\n")


if __name__ == "__main__":
    main()
