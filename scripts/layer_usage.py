#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

from check_grid_share import track_share
from layout import Def, read_lef, read_text

METALS = [f"M{level}" for level in range(1, 10)]
STATEMENTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BEGIN = ".. layer usage begin"
END = ".. layer usage end"


class Usage:
    def __init__(self, vias):
        self.vias = vias
        self.wire = Counter()
        self.cuts = Counter()
        self.layers_seen = Counter()
        self.errors = []

    def walk(self, net, tokens, special):
        """Add up one net's routing: wire length per metal and vias per cut."""
        layer = None
        last = None
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in STATEMENTS:
                position += 2 if token == "SHIELD" else 1
                layer = tokens[position]
                position += 2 if special else 1
                last = None
                self.layers_seen[layer] += 1
                continue
            if layer is None:
                position += 1
                continue
            if token == "+":
                keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
                if special and keyword in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                elif keyword in ("RECT", "POLYGON"):
                    self.layers_seen[tokens[position + 2]] += 1
                    layer = None
                    position += 3
                else:
                    layer = None
                    position += 1
                continue
            if token == "TAPER":
                position += 1
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
                continue
            if token in ("(", "RECT", "VIRTUAL"):
                start = position + 1 if token == "(" else position + 2
                end = tokens.index(")", start)
                if token != "RECT":
                    values = tokens[start:end]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if token == "(" and last is not None:
                        self.wire[layer] += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                position = end + 1
                continue

            # a via, which moves the route to its other metal
            via = self.vias.get(token)
            if via is None:
                self.errors.append(f"net {net}: via {token} is not defined in the DEF or the LEFs "
                                   "as two metals and one cut")
                return
            cut, metals = via
            count = 1
            position += 1
            if position < len(tokens) and tokens[position] in ORIENTS:
                position += 1
            if position < len(tokens) and tokens[position] == "DO":
                count = int(tokens[position + 1]) * int(tokens[position + 3])
                position += 8
            self.cuts[cut] += count
            for metal in metals:
                self.layers_seen[metal] += count
            if layer in metals:
                layer = metals[1] if layer == metals[0] else metals[0]

    def walk_section(self, text, name, special):
        section = Def.section(text, name)
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
            self.walk(match.group(1), match.group(2).split(), special)


def via_layers(layer_names):
    metals = sorted((name for name in layer_names if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
    cuts = [name for name in layer_names if re.fullmatch(r"V\d+", name)]
    if len(metals) != 2 or len(cuts) != 1:
        return None
    return cuts[0], tuple(metals)


def read_vias(lef_paths, def_text):
    vias = {}
    for path in lef_paths:
        text = read_text(path)
        for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            vias[match.group(1)] = via_layers(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)))
    for match in re.finditer(r"-\s+(\S+)(.*?);", Def.section(def_text, "VIAS"), re.S):
        name, body = match.groups()
        listed = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        names = set(listed.groups()) if listed else set(re.findall(r"RECT\s+(\S+)", body))
        vias[name] = via_layers(names)
    return {name: layers for name, layers in vias.items() if layers is not None}


def layer_pitches(lef_paths):
    pitches = {}
    for path in lef_paths:
        text = read_text(path)
        for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", match.group(2), re.M)
            if pitch:
                pitches[match.group(1)] = (float(pitch.group(1)), float(pitch.group(2) or pitch.group(1)))
    return pitches


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def update(path, text):
    lines = Path(path).read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.strip() == BEGIN]
    ends = [index for index, line in enumerate(lines) if line.strip() == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"layer_usage: {path} needs exactly one '{BEGIN}' line followed by one '{END}' line")
    new = lines[:starts[0] + 1] + ["\n", text, "\n"] + lines[ends[0]:]
    Path(path).write_text("".join(new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--grid-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--update", help="document whose marked section takes the table")
    args = parser.parse_args()

    layers, _ = read_lef(args.lef)
    pitches = layer_pitches(args.lef)
    design = Def(args.def_file)
    text = read_text(args.def_file)
    vias = read_vias(args.lef, text)

    usage = Usage(vias)
    usage.walk_section(text, "NETS", special=False)
    signal_wire = Counter(usage.wire)
    signal_cuts = Counter(usage.cuts)
    usage.walk_section(text, "SPECIALNETS", special=True)

    top_level = int(args.top_layer[1:])
    failures = list(usage.errors)
    for layer, count in sorted(usage.layers_seen.items()):
        match = re.fullmatch(r"[MV](\d+)", layer)
        if not match:
            failures.append(f"{count} wire or via shapes on {layer}, which is no metal or cut layer")
        elif layer.startswith("M") and int(match.group(1)) > top_level:
            failures.append(f"{count} wire or via shapes on {layer}, above {args.top_layer}")
        elif layer.startswith("M") and layer not in layers:
            failures.append(f"{count} wire or via shapes on {layer}, which the technology LEF does not define")

    if not signal_wire:
        failures.append("the DEF holds no routed signal wires")

    grid = {layer: 100.0 * track_share(design, layer, layers) for layer in args.grid_layers}

    rows = [["Layer", "Direction", "Track pitch (um)", "Signal wire (um)",
             "Signal vias to the layer above (cut Vn above Mn)", "Supply straps' share of the tracks (%)"]]
    for metal in METALS:
        cut = f"V{metal[1:]}"
        lef_layer = layers.get(metal)
        if lef_layer is None:
            direction, pitch = "not in the technology LEF", ""
        else:
            direction = lef_layer.direction.lower()
            pitch_x, pitch_y = pitches.get(metal, (0.0, 0.0))
            pitch = f"{pitch_y if direction == 'horizontal' else pitch_x:.3f}"
        share = f"{grid[metal]:.1f}" if metal in grid else ""
        rows.append([metal, direction, pitch, f"{design.um(signal_wire[metal]):,.0f}",
                     f"{signal_cuts[cut]:,}", share])
    rows.append(["Total", "", "", f"{design.um(sum(signal_wire.values())):,.0f}",
                 f"{sum(signal_cuts.values()):,}", ""])
    result = table(rows)
    print(result, end="")

    if failures:
        for failure in failures:
            print(f"layer_usage: {failure}")
        print("layer usage: FAIL")
        sys.exit(1)

    if args.update:
        sentence = (f"The table below was generated by ``scripts/layer_usage.py`` from the final layout, "
                    f"with ``make layer-usage LAYER_USAGE_DOC={args.update}``.")
        update(args.update, textwrap.fill(sentence, 79) + "\n\n" + result)
        print(f"layer usage: table written into {args.update}")
    print("layer usage: PASS")


if __name__ == "__main__":
    main()
