#!/usr/bin/env python3
"""Compares the timer edge bench's expiries of release 1.1 and the 1228.8 MHz grade.

The grade must expire at offset k as release 1.1 does at offset k + 1, and at the given offset (record in R3 one
edge after the sampled tick) one tick sooner than release 1.1.
"""
import argparse
import re
import sys

CASE = re.compile(r"^case (\S+) t=(\d+) offset=(-?\d+) expiry_tick=(-?\d+)\b")


def read_cases(path):
    cases = {}
    with open(path) as handle:
        for line in handle:
            match = CASE.match(line)
            if match:
                name, reordering, offset, expiry = match.groups()
                key = (name, int(reordering), int(offset))
                if key in cases:
                    sys.exit(f"{path}: case {name} t={reordering} offset={offset} given twice")
                cases[key] = int(expiry)
    if not cases:
        sys.exit(f"{path}: no case lines")
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="bench log on release 1.1's rtl")
    parser.add_argument("--grade", required=True, help="bench log on the grade's rtl")
    parser.add_argument("--v1-offset", type=int, required=True, help="offset of the tick against r3 in row V1")
    args = parser.parse_args()

    release = read_cases(args.release)
    grade = read_cases(args.grade)
    errors = []
    if set(release) != set(grade):
        errors.append(f"case sets differ: {sorted(set(release) ^ set(grade))}")

    # expiry ticks as release 1.1/grade, one column per case
    cases = list(dict.fromkeys((name, reordering) for name, reordering, _ in [*release, *grade]))
    offsets = sorted({offset for _, _, offset in set(release) | set(grade)})
    print("offset " + " ".join(f"{f'{name} t={reordering}':>9}" for name, reordering in cases))
    for offset in offsets:
        cells = [f"{release.get((*case, offset), '-')}/{grade.get((*case, offset), '-')}" for case in cases]
        print(f"{offset:>6} " + " ".join(f"{cell:>9}" for cell in cells))

    pairs = 0
    for (name, reordering, offset), expiry in sorted(grade.items()):
        later = (name, reordering, offset + 1)
        if later in release:
            pairs += 1
            if expiry != release[later]:
                errors.append(f"{name} t={reordering}: grade at offset {offset} expires at tick {expiry}, "
                              f"release 1.1 at offset {offset + 1} at tick {release[later]}")

    for name, reordering in cases:
        key = (name, reordering, args.v1_offset)
        if key not in release or key not in grade:
            errors.append(f"{name} t={reordering}: offset {args.v1_offset} not run")
        elif release[key] - grade[key] != 1:
            errors.append(f"{name} t={reordering} offset {args.v1_offset}: release 1.1 expires at tick {release[key]}, "
                          f"grade at tick {grade[key]}, not one tick sooner")

    for error in errors:
        print(f"FAIL {error}")
    verdict = "FAIL" if errors else "PASS"
    print(f"timer edge comparison: {len(cases)} cases, {pairs} shifted pairs, offset {args.v1_offset} "
          f"in every case, {len(errors)} errors, {verdict}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
