#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatch

from check_floorplan import EDGES
from layout import read_lef


class Report:
    def __init__(self):
        self.failed = False

    def check(self, passed, message):
        print(f"{message}: {'PASS' if passed else 'FAIL'}")
        self.failed |= not passed


def read_abstract(path, top):
    """Size, pins (direction, use, shapes) and obstructions of one macro."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_lef_view: {error}")
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.M | re.S)
    if macro is None:
        sys.exit(f"check_lef_view: no macro {top} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    if size is None:
        sys.exit(f"check_lef_view: {top} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, pin_body, end = pin.groups()
        if end != name:
            sys.exit(f"check_lef_view: pin {name} ends as {end}")
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes(pin_body))
    obstructions = []
    for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        obstructions += shapes(block)
    return tuple(float(value) for value in size.groups()), origin, pins, obstructions


def shapes(text):
    found = []
    layer = None
    for match in re.finditer(r"\bLAYER\s+([^\s;]+)|\b(RECT|POLYGON)\s+([^;]+);", text):
        if match.group(1):
            layer = match.group(1)
            continue
        numbers = [float(value) for value in re.findall(r"-?[\d.]+", re.sub(r"MASK\s+\d+", "", match.group(3)))]
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return found


def read_die(path):
    """Die width and height in um from the head of a DEF."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+(.*);", line)
            if match:
                values = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
                if units is None or len(values) != 4:
                    sys.exit(f"check_lef_view: unreadable die in {path}")
                return (values[2] - values[0]) / units, (values[3] - values[1]) / units
    sys.exit(f"check_lef_view: no DIEAREA in {path}")


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+%s\s*\(.*?\);(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if module is None:
        sys.exit(f"check_lef_view: no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                module.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF with every layer, for their order")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-layer", default="M7")
    args = parser.parse_args()
    report = Report()

    layers, _ = read_lef([args.tech])
    order = list(layers)
    size, origin, pins, obstructions = read_abstract(args.lef, args.top)
    width, height = read_die(args.def_file)

    # outline
    report.check(abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                 f"size {size[0]:g} x {size[1]:g} um against the die {width:g} x {height:g} um")
    report.check(origin is None or all(float(value) == 0 for value in origin.groups()), "origin at 0 0")

    # signal pins against the netlist
    ports = read_ports(args.netlist, args.top)
    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    report.check(not missing and not extra, f"{len(signals)} signal pins against {len(ports)} netlist ports"
                 + (f"; missing {missing[0]}" if missing else "") + (f"; not in the netlist {extra[0]}" if extra else ""))
    turned = sorted(name for name in set(ports) & set(signals) if signals[name][0] != ports[name])
    report.check(not turned, "pin directions as in the netlist"
                 + (f"; {len(turned)} differ, first {turned[0]}" if turned else ""))
    shapeless = sorted(name for name, pin in pins.items() if not pin[2])
    report.check(not shapeless, "every pin has a shape" + (f"; first without {shapeless[0]}" if shapeless else ""))

    # edges
    placed = set()
    for edge, patterns in EDGES.items():
        names = sorted(name for name in signals if any(fnmatch(re.sub(r"\[\d+\]$", "", name), p) for p in patterns))
        placed.update(names)
        touches = {"left": lambda box: box[0] <= 1e-3, "right": lambda box: box[2] >= size[0] - 1e-3,
                   "bottom": lambda box: box[1] <= 1e-3, "top": lambda box: box[3] >= size[1] - 1e-3}[edge]
        wrong = [name for name in names if not any(touches(box) for _, box in signals[name][2])]
        report.check(names and not wrong, f"{len(names)} pins of {' '.join(patterns)} on the {edge} edge"
                     + (f"; {len(wrong)} are not, first {wrong[0]}" if wrong else ""))
    unplaced = sorted(set(signals) - placed)
    report.check(not unplaced, "every signal pin has an edge" + (f"; first without {unplaced[0]}" if unplaced else ""))

    # supplies on the straps
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        straps = [box for layer, box in pin[2] if layer == args.top_layer] if pin else []
        report.check(pin is not None and pin[1] == use and straps,
                     f"supply pin {name} ({use}) with {len(straps)} shapes on {args.top_layer}")

    # layers
    if args.top_layer not in order:
        sys.exit(f"check_lef_view: {args.top_layer} is not a layer of {args.tech}")
    limit = order.index(args.top_layer)
    used = [layer for _, pin in pins.items() for layer, _ in pin[2]] + [layer for layer, _ in obstructions]
    unknown = sorted({layer for layer in used if layer not in order})
    above = sorted({layer for layer in used if layer in order and order.index(layer) > limit})
    report.check(not unknown, "every layer is in the technology" + (f"; unknown {' '.join(unknown)}" if unknown else ""))
    report.check(not above, f"no shape above {args.top_layer}" + (f"; shapes on {' '.join(above)}" if above else ""))
    metals = [layer for layer in order[:limit + 1] if layers[layer].kind == "ROUTING"]
    blocked = {layer for layer, _ in obstructions}
    open_layers = [layer for layer in metals if layer not in blocked]
    report.check(not open_layers, f"obstructions on {metals[0]} to {metals[-1]}"
                 + (f"; none on {' '.join(open_layers)}" if open_layers else ""))

    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
