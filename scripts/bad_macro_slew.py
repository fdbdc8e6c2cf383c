#!/usr/bin/env python3
"""Write a good macro clock slew report and one bad report for each way the check must fail."""
import argparse
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    good = [f"pin u_macro_{index}/clk 20.0" for index in range(args.pins)]
    reports = {
        "good": good,
        "high": good[:-1] + [f"pin u_macro_{args.pins - 1}/clk 60.5"],
        "missing": good[:-1],
        "unset": good[:-1] + [f"pin u_macro_{args.pins - 1}/clk"],
        "garbled": good + ["slew worst 20.0 ps"],
        "absent": [],
    }
    for name, lines in reports.items():
        with open(os.path.join(args.output, f"macro_slew_{name}.txt"), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
