#!/usr/bin/env python3
import argparse
import json
import re
import sys


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, help="the metal-only stage's summary, with the spare flops' registers")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    renames = json.load(open(args.summary)).get("registers_taken", {})
    text = open(args.netlist).read()
    for spare, register in renames.items():
        pattern = re.compile(rf"^(\s*\S+\s+){re.escape(spare)}(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + verilog_name(register) + match.group(2), text)
        if count != 1:
            sys.exit(f"rename_instances: {spare} found {count} times in {args.netlist}")
        print(f"{spare} compared as {register}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
