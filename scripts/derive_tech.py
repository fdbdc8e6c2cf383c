#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# only layers go, so the stock rule decks still apply
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}


def names_removed_layer(text):
    words = set(re.findall(r"\b[A-Za-z0-9_]+\b", text))
    return bool(words & REMOVED_LAYERS)


def derive_lef(source):
    lines = source.splitlines(keepends=True)
    output = []
    kept_layers = []
    removed = []
    index = 0
    block_start = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$")
    while index < len(lines):
        line = lines[index]
        match = block_start.match(line)
        if match is None:
            output.append(line)
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
        stop = index + 1
        while stop < len(lines) and not end.match(lines[stop]):
            stop += 1
        if stop == len(lines):
            raise SystemExit(f"derive_tech: no END for {kind} {name}")
        block = "".join(lines[index:stop + 1])
        if kind == "LAYER":
            drop = name in REMOVED_LAYERS
        else:
            layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", block, re.M)
            drop = bool(set(layers) & REMOVED_LAYERS)
        if drop:
            removed.append(f"{kind} {name}")
        else:
            output.append(block)
            if kind == "LAYER":
                kept_layers.append(name)
        index = stop + 1
    return "".join(output), kept_layers, removed


def derive_tcl(source):
    kept = []
    removed = []
    for line in source.splitlines(keepends=True):
        if names_removed_layer(line) and not line.lstrip().startswith("#"):
            removed.append(line.strip())
        else:
            kept.append(line)
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    lef, kept_layers, removed_blocks = derive_lef(
        (platform / "lef/asap7_tech_1x_201209.lef").read_text())
    routing_top = [layer for layer in kept_layers if re.fullmatch(r"M\d", layer)][-1]
    if routing_top != "M7" or names_removed_layer(
            "\n".join(l for l in lef.splitlines() if not l.lstrip().startswith("#"))):
        sys.exit("derive_tech: the derived LEF still reaches above M7")
    (output / "asap7_tech_m7.lef").write_text(lef)

    removed_lines = []
    for source_name, target_name in (("setRC.tcl", "set_rc.tcl"),
                                     ("openRoad/make_tracks.tcl", "make_tracks.tcl")):
        text, removed = derive_tcl((platform / source_name).read_text())
        (output / target_name).write_text(text)
        removed_lines += [f"{target_name}: {line}" for line in removed]

    report = ["removed from the technology LEF:"]
    report += [f"  {item}" for item in removed_blocks]
    report += ["removed from the tool settings:"]
    report += [f"  {item}" for item in removed_lines]
    (output / "removed.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
