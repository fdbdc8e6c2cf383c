#!/usr/bin/env python3
"""Holds each clock's mean insertion delay and arrival spread on the final
layout, as the final stage writes them, to the limits given."""
import argparse
import re
import sys


def read_clocks(path):
    clocks = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if not words or not words[0].startswith("clock_"):
                continue
            match = re.fullmatch(r"clock_(\w+?)_(pins|insertion_ps|skew_ps)", words[0])
            if match is None or len(words) != 2:
                sys.exit(f"check_clock_tree: unreadable line in {path}: {line.rstrip()}")
            clocks.setdefault(match.group(1), {})[match.group(2)] = float(words[1])
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--limit", nargs=3, action="append", default=[], metavar=("CLOCK", "INSERTION_PS", "SKEW_PS"),
                        help="a clock that must be present, with its limits")
    args = parser.parse_args()

    clocks = read_clocks(args.summary)
    failed = False
    for name, figures in sorted(clocks.items()):
        if set(figures) != {"pins", "insertion_ps", "skew_ps"}:
            sys.exit(f"check_clock_tree: {args.summary} gives clock {name} only {', '.join(sorted(figures))}")
        print(f"{name}: {figures['pins']:.0f} clock pins, mean insertion {figures['insertion_ps']:.1f} ps, "
              f"arrivals spread {figures['skew_ps']:.1f} ps")
    for name, insertion, skew in args.limit:
        if name not in clocks:
            print(f"{name}: not in {args.summary}: FAIL")
            failed = True
            continue
        figures = clocks[name]
        for key, limit in (("insertion_ps", float(insertion)), ("skew_ps", float(skew))):
            verdict = "FAIL" if figures[key] > limit else "PASS"
            failed |= verdict == "FAIL"
            print(f"{name} {key.replace('_ps', '')} {figures[key]:.1f} ps, limit {limit:.1f} ps: {verdict}")
    print("clock tree: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
