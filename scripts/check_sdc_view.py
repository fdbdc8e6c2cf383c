#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--mode", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit(f"check_sdc_view: {error}")

    faults = []
    reading = False
    read_whole = False
    summary = None
    for line in lines:
        if line == "sdc read begins":
            reading = True
        elif line == "sdc read ends":
            reading = False
            read_whole = True
        elif "not found" in line:
            faults.append(line)
        elif reading and re.search(r"WARNING|ERROR|Error", line):
            faults.append(line)
        elif re.match(r"^end \S+: unconstrained$", line):
            faults.append(line)
        match = re.match(r"^sdc check (\w+): (\d+) unconstrained ends$", line)
        if match and match.group(1) == args.mode:
            summary = int(match.group(2))

    if not read_whole:
        faults.append("the constraints were not read to the end")
    if summary is None:
        faults.append("no summary line: the check did not finish")
    elif summary:
        faults.append(f"{summary} unconstrained ends")
    for fault in faults[:10]:
        print(f"{args.mode}: {fault}")
    if len(faults) > 10:
        print(f"{args.mode}: and {len(faults) - 10} more")
    print(f"{args.mode} constraints on the final netlist: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
