#!/usr/bin/env python3
import argparse
import math
import re
import sys
from fnmatch import fnmatch


def read_ports(path):
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"check_liberty_view: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 5 or words[0] != "port" or words[2] not in ("input", "output"):
            sys.exit(f"check_liberty_view: unreadable line in {path}: {line}")
        ports[words[1]] = (words[2], float(words[3]), float(words[4]))
    if not ports:
        sys.exit(f"check_liberty_view: no port in {path}")
    return ports


def compare(name, block, model, index, skip, tolerance):
    if set(block) != set(model):
        only = sorted(set(block) ^ set(model))
        print(f"{name}: the two timings have different ports, first {only[0]}: FAIL")
        return False, 0.0
    groups = {}
    worst = 0.0
    passed = True
    for port in sorted(block):
        if any(fnmatch(port, pattern) for pattern in skip):
            continue
        direction = block[port][0]
        block_slack, model_slack = block[port][index], model[port][index]
        if math.isinf(block_slack) and math.isinf(model_slack):
            continue
        if math.isinf(block_slack) or math.isinf(model_slack):
            print(f"{name}: {port} is timed in one and not the other ({block_slack} against {model_slack}): FAIL")
            passed = False
            continue
        difference = model_slack - block_slack
        if abs(difference) > abs(worst):
            worst = difference
        if abs(difference) > tolerance:
            print(f"{name}: {port} {block_slack:.2f} ps in the block, {model_slack:.2f} ps with the model: FAIL")
            passed = False
        group = groups.setdefault((re.sub(r"\[\d+\]$", "", port), direction), [0, math.inf, math.inf, 0.0])
        group[0] += 1
        group[1] = min(group[1], block_slack)
        group[2] = min(group[2], model_slack)
        if abs(difference) > abs(group[3]):
            group[3] = difference

    print(f"{name} slack (ps)")
    print(f"  {'port':<14} {'dir':<6} {'ports':>5} {'block':>9} {'model':>9} {'largest diff':>12}")
    for (port, direction), (count, block_worst, model_worst, largest) in sorted(groups.items()):
        print(f"  {port:<14} {direction:<6} {count:5d} {block_worst:9.2f} {model_worst:9.2f} {largest:12.2f}")
    if not groups:
        print(f"{name}: no port timed in both: FAIL")
        passed = False
    return passed, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-slow", required=True)
    parser.add_argument("--model-slow", required=True)
    parser.add_argument("--block-fast", required=True)
    parser.add_argument("--model-fast", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="port patterns left out")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    setup_passed, setup_worst = compare("setup at the slow corner", read_ports(args.block_slow),
                                        read_ports(args.model_slow), 1, args.skip, args.tolerance)
    hold_passed, hold_worst = compare("hold at the fast corner", read_ports(args.block_fast),
                                      read_ports(args.model_fast), 2, args.skip, args.tolerance)
    passed = setup_passed and hold_passed
    print(f"largest difference, model less block: setup {setup_worst:+.2f} ps, hold {hold_worst:+.2f} ps, "
          f"tolerance {args.tolerance:g} ps: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
