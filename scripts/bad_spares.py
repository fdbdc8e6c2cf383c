#!/usr/bin/env python3
import argparse
import os
import re
import sys


def first(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if match is None:
        sys.exit(f"bad_spares: {what} not found in the layout")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    text = open(args.def_file).read()
    nets_at = text.index("\nNETS ")
    head, nets = text[:nets_at], text[nets_at:]
    bad = {"good": text}

    gate = first(r"^\s*- (spare_(\w+?)_nand2x1_0) NAND2x1_ASAP7_75t_L \+ FIXED \( (\d+) (\d+) \)", head, "a spare NAND2x1")
    name, cluster, x, y = gate.group(1), gate.group(2), int(gate.group(3)), int(gate.group(4))
    line = gate.group(0)

    bad["moved"] = text.replace(line, line.replace(f"( {x} {y} )", f"( {x + 540} {y} )"), 1)
    bad["resized"] = text.replace(line, line.replace("NAND2x1_ASAP7_75t_L", "NAND2x2_ASAP7_75t_SL"), 1)
    component = first(rf"^\s*- {name} [^;]*;\n", head, "the spare's component").group(0)
    bad["removed"] = head.replace(component, "", 1) + nets

    # a net that a register drives takes the spare's output too
    register_net = first(r"^\s*- (\S+) \( \S+ QN \)", nets, "a register output net")
    bad["output_used"] = head + nets.replace(register_net.group(0), register_net.group(0) + f" ( {name} Y )", 1)

    pin = f" ( {name} A )"
    if pin not in nets:
        sys.exit(f"bad_spares: {name}/A is on no net")
    bad["input_untied"] = head + nets.replace(pin, "", 1)

    other = first(rf"^\s*- (spare_(?!{cluster}_)\w+?_tie_net_\d+) ", nets, "another cluster's tie net")
    moved_pin = bad["input_untied"][nets_at:]
    bad["tie_shared"] = head + moved_pin.replace(other.group(0), other.group(0) + f"( {name} A ) ", 1)

    flop = first(r"^\s*- (spare_\w+?_sdfhx1_0) SDFHx1", head, "a spare flop").group(1)
    clock_pin = f" ( {flop} CLK )"
    if clock_pin not in nets:
        sys.exit(f"bad_spares: {flop}/CLK is on no net")
    bad["flop_unclocked"] = head + nets.replace(clock_pin, "", 1)

    for label, content in bad.items():
        if label != "good" and content == text:
            sys.exit(f"bad_spares: the {label} layout equals the good one")
        with open(os.path.join(args.output, f"{label}.def"), "w") as handle:
            handle.write(content)


if __name__ == "__main__":
    main()
