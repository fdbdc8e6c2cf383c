#!/usr/bin/env python3
"""Judge the slew at the macros' clock pins from a report of 'pin NAME SLEW_PS' lines."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--max", type=float, required=True, help="slew limit, ps")
    parser.add_argument("--pins", type=int, required=True, help="number of macro clock pins expected")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"macro clock slew: cannot read {args.report}: {error}")
        return 1

    slews = {}
    failures = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] != "pin":
            failures.append(f"line {number} not understood: {line!r}")
            continue
        try:
            slew = float(fields[2])
        except ValueError:
            failures.append(f"{fields[1]}: no slew ({fields[2]!r})")
            continue
        slews[fields[1]] = slew

    if len(slews) != args.pins:
        failures.append(f"{len(slews)} macro clock pins reported, {args.pins} expected")
    for name, slew in slews.items():
        if slew > args.max:
            failures.append(f"{name}: {slew:.1f} ps over {args.max:g} ps")

    if slews:
        worst = max(slews, key=slews.get)
        print(f"macro clock slew: {len(slews)} pins, worst {slews[worst]:.1f} ps at {worst} (at most {args.max:g})")
    for failure in failures:
        print(f"FAIL macro clock slew: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
