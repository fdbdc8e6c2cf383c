#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(args.top), text, re.M | re.S)
    if module is None:
        sys.exit(f"liberty_wrapper: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in module.group(1).split(",")]
    declarations = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;",
                                             module.group(2), re.M):
        declarations[name] = f"  {direction} {width or ''}{name};"
    missing = [name for name in names if name not in declarations]
    if missing:
        sys.exit(f"liberty_wrapper: ports without a direction: {' '.join(missing)}")

    lines = [f"module {args.top}_wrapper ({', '.join(names)});"]
    lines += [declarations[name] for name in names]
    lines.append(f"  {args.top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines += ["  );", "endmodule", ""]
    Path(args.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
