#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from layout import Def, cell_areas, read_lef

REGISTER = re.compile(r"^(SDF|DFF)")
SCAN_PINS = ("CLK", "SE", "SI")


class Report:
    def __init__(self):
        self.failed = False

    def check(self, condition, text):
        print(("ok   " if condition else "FAIL ") + text)
        self.failed |= not condition


def read_plan(path):
    text = open(path).read()
    body = re.search(r"set\s+spare_mix\s+\{(.*?)\}", text, re.S)
    clusters = re.search(r"set\s+spare_clusters\s+\{(.*?)\n\}", text, re.S)
    tie = re.search(r"set\s+spare_tie_master\s+(\S+)", text)
    fanout = re.search(r"set\s+spare_tie_fanout\s+(\d+)", text)
    if not (body and clusters and tie and fanout):
        sys.exit(f"check_spares: {path} lacks the mix, the clusters, the tie master or the tie fanout")
    mix = {}
    for line in body.group(1).splitlines():
        line = line.split("#")[0].split()
        if line:
            if len(line) != 2:
                sys.exit(f"check_spares: unreadable mix line {line}")
            mix[line[0]] = int(line[1])
    names = []
    for line in clusters.group(1).splitlines():
        if not line.strip() or line.strip().startswith("#"):
            continue
        unit = re.fullmatch(r"\s*(\w+)\s+\{.*?\}\s+(\d+)\s*", line)
        if unit is None:
            sys.exit(f"check_spares: unreadable cluster line {line.strip()}")
        names += [unit.group(1) + chr(ord("a") + index) for index in range(int(unit.group(2)))]
    return mix, names, tie.group(1), int(fanout.group(1))


def read_stage_report(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["cluster", "cell", "master", "x_um", "y_um"]:
            sys.exit(f"check_spares: {path} is not a spare stage report")
        for line in handle:
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"check_spares: unreadable line in {path}: {line.strip()}")
            cells[fields[1]] = (fields[0], fields[2], float(fields[3]), float(fields[4]))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--stage-report", required=True, help="places written by the spare stage")
    args = parser.parse_args()

    mix, clusters, tie_master, tie_fanout = read_plan(args.plan)
    planned = read_stage_report(args.stage_report)
    layers, macros = read_lef(args.lef)
    design = Def(args.def_file)
    report = Report()

    pins_of = defaultdict(dict)
    nets_of_pin = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            pins_of[component][pin] = net
            nets_of_pin[(component, pin)] = net

    # cells, masters and places
    spares = {name: c for name, c in design.components.items() if name.startswith("spare")}
    report.check(set(spares) == set(planned),
                 f"spare cells in the layout equal those of the spare stage ({len(spares)} of {len(planned)}; "
                 f"missing {sorted(set(planned) - set(spares))[:5]}, unknown {sorted(set(spares) - set(planned))[:5]})")
    resized = [n for n in planned if n in spares and spares[n].master != planned[n][1]]
    report.check(not resized, f"no spare cell resized ({len(resized)}: {resized[:5]})")
    moved = [n for n in planned if n in spares and
             (abs(design.um(spares[n].x) - planned[n][2]) > 0.0005 or abs(design.um(spares[n].y) - planned[n][3]) > 0.0005)]
    report.check(not moved, f"no spare cell moved since the spare stage ({len(moved)}: {moved[:5]})")
    loose = [n for n, c in spares.items() if c.status != "FIXED"]
    report.check(not loose, f"every spare cell fixed ({len(loose)} not: {loose[:5]})")

    counts = defaultdict(Counter)
    for name, (cluster, master, _, _) in planned.items():
        counts[cluster][master] += 1
    for cluster in clusters:
        got = dict(counts[cluster])
        ties = got.pop(tie_master, 0)
        report.check(got == mix, f"cluster {cluster}: the planned mix ({sum(got.values())} cells, {ties} ties)")
    report.check(set(counts) == set(clusters), f"clusters {sorted(counts)} are the planned ones")

    # ties, inputs, outputs
    bad_inputs = []
    bad_outputs = []
    bad_ties = []
    bad_flops = []
    for name, component in spares.items():
        cluster = planned.get(name, ("?",))[0]
        macro = macros.get(component.master)
        if macro is None:
            sys.exit(f"check_spares: no LEF for {component.master}")
        pins = pins_of.get(name, {})
        if component.master == tie_master:
            net = pins.get(next(iter(p for p, d in macro.directions.items() if d == "OUTPUT")))
            loads = [(c, p) for c, p in design.nets.get(net, []) if c != name]
            if not net or not loads or len(loads) > tie_fanout or \
                    any(not c.startswith(f"spare_{cluster}_") for c, _ in loads):
                bad_ties.append(name)
            continue
        register = REGISTER.match(component.master)
        for pin, direction in macro.directions.items():
            if direction == "OUTPUT":
                if not register and pin in pins:
                    bad_outputs.append(f"{name}/{pin}")
                continue
            if direction != "INPUT" or (register and pin in SCAN_PINS):
                continue
            net = pins.get(pin)
            drivers = [c for c, p in design.nets.get(net, []) if c.startswith(f"spare_{cluster}_tie_")]
            if not drivers:
                bad_inputs.append(f"{name}/{pin}")
        if register:
            clock = pins.get("CLK")
            clock_loads = [c for c, p in design.nets.get(clock, [])
                           if p == "CLK" and not c.startswith("spare") and REGISTER.match(design.components[c].master)]
            enable = pins.get("SE")
            enable_ties = [c for c, p in design.nets.get(enable, []) if design.components[c].master == tie_master]
            if not clock_loads or not enable or enable_ties or "SI" not in pins or "QN" not in pins:
                bad_flops.append(name)
    report.check(not bad_ties, f"every tie drives only inputs of its own cluster, at most {tie_fanout} ({len(bad_ties)} not: {bad_ties[:5]})")
    report.check(not bad_inputs, f"every spare input on a tie of its own cluster ({len(bad_inputs)} not: {bad_inputs[:5]})")
    report.check(not bad_outputs, f"every spare gate output open ({len(bad_outputs)} not: {bad_outputs[:5]})")
    report.check(not bad_flops, f"every spare flop on a register clock leaf, the scan enable and a chain "
                                f"({len(bad_flops)} not: {bad_flops[:5]})")

    # area
    stdcell, physical, macro_area = cell_areas(design, macros)
    spare_area = sum(macros[c.master].width * macros[c.master].height for c in spares.values())
    print(f"spare cells {len(spares)}, {spare_area:.1f} um2, {100.0 * spare_area / stdcell:.2f}% of the standard-cell "
          f"area ({stdcell:.0f} um2, fill and taps excluded)")
    print("spare cells: " + ("FAIL" if report.failed else "PASS"))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
