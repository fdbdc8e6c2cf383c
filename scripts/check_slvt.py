#!/usr/bin/env python3
import argparse
import re
import sys

from layout import Def, PHYSICAL_CELLS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max", type=float, default=25.0, help="percent of cells")
    args = parser.parse_args()

    design = Def(args.def_file)
    counts = {}
    for component in design.components.values():
        match = re.search(r"_ASAP7_75t_(\w+)$", component.master)
        if match is None or PHYSICAL_CELLS.match(component.master):
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        sys.exit("check_slvt: no standard cells in the design")
    slvt = counts.get("SL", 0)
    percent = 100.0 * slvt / total
    print("cells by threshold: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items())))
    print(f"slvt {slvt} of {total} cells, {percent:.2f}% (limit {args.max}%)")
    failed = percent > args.max
    print("slvt share: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
