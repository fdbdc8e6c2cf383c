#!/usr/bin/env python3
"""Compares the size and every pin (signal and supply) of a block's LEF view with a reference view."""
import argparse
import re
import sys


def read_view(path, top):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = words[1]
                continue
            if macro != top:
                continue
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = re.findall(r"-?\d+(?:\.\d+)?", raw)
                if len(numbers) != 4 or layer is None:
                    sys.exit(f"{path}: unreadable shape of {pin}: {raw.strip()}")
                pins[pin]["shapes"].add((layer, tuple(round(float(n), 4) for n in numbers)))
            elif pin is not None and words[0] in ("POLYGON", "VIA"):
                sys.exit(f"{path}: {words[0]} in pin {pin} is not compared")
    if size is None:
        sys.exit(f"{path}: no macro {top} with a size")
    if not pins:
        sys.exit(f"{path}: macro {top} has no pins")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    reference_size, reference = read_view(args.reference, args.top)
    size, pins = read_view(args.lef, args.top)
    faults = []
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference)):
        faults.append(f"pin {name} not in the reference")
    for name in sorted(set(pins) & set(reference)):
        for key in ("direction", "use"):
            if pins[name][key] != reference[name][key]:
                faults.append(f"pin {name}: {key} {pins[name][key]}, reference {reference[name][key]}")
        if pins[name]["shapes"] != reference[name]["shapes"]:
            extra = len(pins[name]["shapes"] - reference[name]["shapes"])
            lost = len(reference[name]["shapes"] - pins[name]["shapes"])
            faults.append(f"pin {name}: {extra} shapes not in the reference, {lost} reference shapes missing")
    supply = sum(1 for pin in pins.values() if pin["use"] in ("POWER", "GROUND"))
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"{args.lef}: {len(pins)} pins ({supply} supply), {shapes} shapes, size {size[0]} x {size[1]}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"{len(faults)} differences from {args.reference}")
        return 1
    print(f"every pin shape and the size equal those of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
