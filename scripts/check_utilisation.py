#!/usr/bin/env python3
import argparse
import sys

from layout import Def, cell_areas, read_lef


def utilisation(design, macros):
    stdcell, physical, macro_area = cell_areas(design, macros)
    left, bottom, right, top = design.core()
    core_area = design.um(right - left) * design.um(top - bottom)
    return stdcell, physical, macro_area, core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, help="percent, judged within the tolerance")
    parser.add_argument("--tolerance", type=float, default=0.5)
    parser.add_argument("--max", type=float, help="percent, an upper bound")
    args = parser.parse_args()

    layers, macros = read_lef(args.lef)
    design = Def(args.def_file)
    stdcell, physical, macro_area, core_area = utilisation(design, macros)
    percent = 100.0 * (stdcell + macro_area) / core_area
    print(f"standard cells {stdcell:.0f} um2, macros {macro_area:.0f} um2, taps {physical:.0f} um2, "
          f"core {core_area:.0f} um2")
    print(f"utilisation {percent:.2f}% (with taps {100.0 * (stdcell + macro_area + physical) / core_area:.2f}%)")

    failed = False
    if args.target is not None and abs(percent - args.target) > args.tolerance:
        print(f"FAIL: utilisation {percent:.2f}% is not within {args.tolerance}% of {args.target}%")
        failed = True
    if args.max is not None and percent > args.max:
        print(f"FAIL: utilisation {percent:.2f}% is over {args.max}%")
        failed = True
    if args.target is None and args.max is None:
        sys.exit("check_utilisation: give --target or --max")
    print("utilisation: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
