#!/usr/bin/env python3
"""Groups the worst endpoints of a timing report by unit and path class, with a slack histogram."""
import argparse
import collections
import csv
import re
import sys


def unit_of(name):
    if "." not in name and "/" not in name:
        return "ports"
    head = re.split(r"[./]", name)[0]
    head = re.sub(r"\[\d+\]$", "[*]", head)
    return head


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name).split("_")[0] + "_*"


def path_class(row):
    start = row["start_kind"] if row["start_kind"] != "port" else "port " + port_group(row["start"])
    end = row["end_kind"] if row["end_kind"] != "port" else "port " + port_group(row["end"])
    return f"{start} to {end}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True)
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--bin", type=float, default=10.0)
    args = parser.parse_args()

    rows = []
    with open(args.paths) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                row["slack"] = float(row["slack_ps"])
            except ValueError:
                sys.exit(f"unreadable slack: {row}")
            rows.append(row)
    if not rows:
        sys.exit("no paths in the report")
    rows.sort(key=lambda row: row["slack"])
    rows = rows[: args.count]
    failing = [row for row in rows if row["slack"] < 0]
    print(f"endpoints: {len(rows)} worst, {len(failing)} failing, worst {rows[0]['slack']:.1f} ps, "
          f"last {rows[-1]['slack']:.1f} ps")

    groups = collections.defaultdict(list)
    for row in rows:
        end_unit = unit_of(row["end"]) if row["end_kind"] != "port" else "ports"
        groups[(end_unit, path_class(row))].append(row["slack"])
    print()
    print(f"{'unit of the endpoint':34s} {'class':36s} {'count':>5s} {'failing':>7s} {'worst':>7s}")
    for (unit, kind), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{unit:34s} {kind:36s} {len(slacks):5d} {sum(s < 0 for s in slacks):7d} {min(slacks):7.1f}")

    print()
    print("slack histogram (ps)")
    histogram = collections.Counter(int((row["slack"] // args.bin) * args.bin) for row in rows)
    for low in sorted(histogram):
        print(f"{low:6d} to {low + args.bin:6.0f}  {histogram[low]:5d}  {'#' * min(histogram[low], 60)}")


if __name__ == "__main__":
    main()
