#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "arrival":
            continue
        if len(words) != 6:
            sys.exit(f"standalone_sdc: unreadable line in {path}: {line}")
        arrivals[words[1]] = {"late": float(words[3]), "early": float(words[4])}
    if not arrivals:
        sys.exit(f"standalone_sdc: no clock arrival in {path}")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow", required=True, help="arrivals at the slow corner")
    parser.add_argument("--fast", required=True, help="arrivals at the fast corner")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    slow = read_arrivals(args.slow)
    fast = read_arrivals(args.fast)
    text = Path(args.sdc).read_text()

    # the trees are built in the final layout
    text, count = re.subn(r"^if \{\[info exists ::clock_tree_built\].*?\{\n\s*(set_propagated_clock[^\n]*)\n\}\n",
                          r"\1\n", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"standalone_sdc: no conditional set_propagated_clock in {args.sdc}")

    table = ["#   clock       SS late  SS early  FF late  FF early"]
    for clock in sorted(slow):
        if clock not in fast:
            sys.exit(f"standalone_sdc: {clock} has no arrival at the fast corner")
        table.append(f"#   {clock:<10} {slow[clock]['late']:8.1f} {slow[clock]['early']:9.1f} "
                     f"{fast[clock]['late']:8.1f} {fast[clock]['early']:9.1f}")
    note = "\n".join([
        "# port budgets against the clock ports, in place of the reference register of the layout's constraints",
        "# each budget holds its clock's mean register arrival on the final layout with extracted wires (ps):",
        *table,
        "# an input's -max adds the late arrival at SS and its -min the early one at FF, an output's -max takes",
        "# off the early arrival at SS and its -min the late one at FF, as the timer launches and captures at the",
        "# reference register",
    ])
    text, count = re.subn(r"^#[^\n]*\n^source \S*sdc\.tcl\n", note + "\n", text, flags=re.M)
    if count != 1:
        sys.exit(f"standalone_sdc: no helper source line in {args.sdc}")

    references = dict(re.findall(r"^set (\w+) \[at_mean_arrival (\w+)\]\n", text, re.M))
    text = re.sub(r"^set \w+ \[at_mean_arrival \w+\]\n", "", text, flags=re.M)

    def budget(match):
        kind, variable, side, value, rest = match.groups()
        if variable not in references:
            sys.exit(f"standalone_sdc: ${variable} is no clock reference")
        clock = references[variable]
        value = float(value)
        if kind == "input":
            value += slow[clock]["late"] if side == "max" else fast[clock]["early"]
        else:
            value -= slow[clock]["early"] if side == "max" else fast[clock]["late"]
        return f"set_{kind}_delay -clock {clock} -{side} {value:.1f} {rest}"

    text = re.sub(r"^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[\d.]+) (.*)$", budget, text, flags=re.M)

    for leftover in ("at_mean_arrival", "{*}$", "source "):
        if leftover in text:
            sys.exit(f"standalone_sdc: '{leftover}' is still in the constraints written from {args.sdc}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
