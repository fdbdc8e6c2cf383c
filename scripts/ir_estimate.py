#!/usr/bin/env python3
"""Inputs and report of the project's own static IR drop estimate."""
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path


class InputError(Exception):
    pass


def read_macro_mw(config):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    macro_mw = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        try:
            with open(path, "rb") as file:
                settings = tomllib.load(file)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}")
        includes = settings.get("include", [])
        pending.extend(Path(name) for name in ([includes] if isinstance(includes, str) else includes))
        macro_mw.update(settings.get("power", {}).get("macro_mw", {}))
    return macro_mw


def read_macro_power(power_dir, macros):
    """Each macro instance's Liberty power at the workload, in mW, from the power run's instance table."""
    table = power_dir / "power" / "instances.tsv"
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        raise InputError(f"no instance power: {error}")
    header = lines[0].split("\t") if lines else []
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        raise InputError(f"{table}: header not understood: {header}")
    total_column = header.index("total_w")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{table} line {number} not understood: {line!r}")
        if fields[1] not in macros:
            continue
        try:
            power = float(fields[total_column]) * 1e3
        except ValueError:
            power = math.nan
        if not math.isfinite(power) or power < 0:
            raise InputError(f"{table} line {number}: no power for {fields[0]} ({fields[total_column]!r})")
        figures[fields[0]] = (fields[1], power)
    if not figures:
        raise InputError(f"{table} has no instance of {' '.join(macros)}")
    return figures


def read_power_figures(power_dir):
    report = power_dir / "report.json"
    try:
        power = json.loads(report.read_text())["checks"]["power"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"no power check in {report}: {error}")
    if power.get("status") != "pass":
        raise InputError(f"{report}: the power check did not pass ({power.get('status')})")
    try:
        return {name: figure["value"] for name, figure in power["figures"].items()}
    except (KeyError, TypeError) as error:
        raise InputError(f"{report}: power figures not understood: {error}")


# lines of the power run's activity file: set "::so::activity(NAME)" {TRANSITIONS_PER_S DUTY}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(power_dir):
    """Pin and port activity of the workload, keyed by the layout tool's names (instance/pin, or port)."""
    path = power_dir / "activity" / "activity.tcl"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"no workload activity: {error}")
    activity = []
    for line in lines:
        match = ACTIVITY_LINE.match(line)
        if match is None:
            continue
        name, density, duty = match.groups()
        name = name.replace("\\", "")
        # the file joins instance and pin with a dot, and the flat instance names hold dots too
        if "." in name:
            instance, pin = name.rsplit(".", 1)
            name = f"{instance}/{pin}"
        try:
            figures = (float(density), float(duty))
        except ValueError:
            figures = (math.nan, math.nan)
        if not all(math.isfinite(figure) for figure in figures):
            raise InputError(f"{path}: activity of {name} not understood: {line!r}")
        activity.append((name, *figures))
    if not activity:
        raise InputError(f"{path} holds no activity")
    return activity


def write_inputs(args):
    power_dir = Path(args.power)
    output = Path(args.output)
    figures = read_power_figures(power_dir)
    liberty_mw = read_macro_power(power_dir, args.macros)
    macro_mw = read_macro_mw(args.config)

    missing = sorted({cell for cell, _ in liberty_mw.values()} - set(macro_mw))
    if missing:
        raise InputError(f"{args.config} gives no power.macro_mw for {' '.join(missing)}")

    # the power check counts each macro at its Liberty power plus power.macro_mw of its cell,
    # and the sum must be its macro figure
    workload_mw = {name: (cell, power + macro_mw[cell]) for name, (cell, power) in liberty_mw.items()}
    total = sum(power for _, power in workload_mw.values())
    if "macro_power_mw" not in figures:
        raise InputError("the power run gives no macro_power_mw")
    if abs(total - figures["macro_power_mw"]) > 0.01:
        raise InputError(f"the macros add up to {total:.3f} mW, and the power run gives "
                         f"{figures['macro_power_mw']:.3f} mW")

    with open(output / "macro_power.tsv", "w") as file:
        file.write("instance\tcell\tliberty_mw\tmacro_mw\tworkload_mw\n")
        for name in sorted(liberty_mw):
            cell, power = liberty_mw[name]
            file.write(f"{name}\t{cell}\t{power:.4f}\t{macro_mw[cell]:.4f}\t{workload_mw[name][1]:.4f}\n")

    activity = read_activity(power_dir)
    with open(output / "activity.tsv", "w") as file:
        for name, density, duty in activity:
            file.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")

    print(f"ir estimate inputs: {len(liberty_mw)} macros, {total:.2f} mW at the workload "
          f"(power run {figures['macro_power_mw']:.2f} mW), {len(activity)} pins and ports with activity")
    return 0


# the layout tool's ir report, after a marker line of the script
MARKER = re.compile(r"^ir_estimate setting (\S+) net (\S+)$")
REPORT_FIELDS = {
    "net": re.compile(r"^Net\s*:\s*(\S+)$"),
    "power_w": re.compile(r"^Total power\s*:\s*(\S+) W$"),
    "supply_v": re.compile(r"^Supply voltage\s*:\s*(\S+) V$"),
    "drop_v": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$"),
    "pct": re.compile(r"^Percentage drop\s*:\s*(\S+) %$"),
}


def parse_log(lines):
    results = {}
    current = None
    for line in lines:
        line = line.strip()
        match = MARKER.match(line)
        if match:
            current = match.groups()
            if current in results:
                raise InputError(f"setting {current[0]} net {current[1]} analysed twice")
            results[current] = {}
            continue
        if current is None:
            continue
        for field, pattern in REPORT_FIELDS.items():
            match = pattern.match(line)
            if match is None:
                continue
            if field in results[current]:
                raise InputError(f"setting {current[0]} net {current[1]}: {field} reported twice")
            value = match.group(1)
            if field != "net":
                try:
                    value = float(value)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value):
                    raise InputError(f"setting {current[0]} net {current[1]}: {field} not a number: {line!r}")
            results[current][field] = value
    return results


def read_macro_settings(path, settings):
    """Sum of the macros' figures in each setting, named after its column of the macro table."""
    columns = {"grid": "macro_mw", "workload": "workload_mw"}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"no macro power: {error}")
    header = lines[0].split("\t") if lines else []
    totals = {}
    for setting in settings:
        if columns.get(setting) not in header:
            raise InputError(f"{path} has no figures for setting {setting}")
        column = header.index(columns[setting])
        try:
            totals[setting] = sum(float(line.split("\t")[column]) for line in lines[1:])
        except (ValueError, IndexError):
            raise InputError(f"{path}: figures of setting {setting} not understood")
    return totals


def write_report(args):
    try:
        lines = Path(args.log).read_text().splitlines()
    except OSError as error:
        raise InputError(f"no log: {error}")
    results = parse_log(lines)

    failures = []
    for setting in args.settings:
        for net in args.nets:
            figures = results.get((setting, net))
            if figures is None:
                failures.append(f"setting {setting} net {net}: not analysed")
                continue
            absent = [field for field in REPORT_FIELDS if field not in figures]
            if absent:
                failures.append(f"setting {setting} net {net}: no {' '.join(absent)} in the report")
            elif figures["net"] != net:
                failures.append(f"setting {setting} net {net}: the report is of net {figures['net']}")
            elif figures["power_w"] <= 0 or figures["drop_v"] < 0:
                failures.append(f"setting {setting} net {net}: power {figures['power_w']} W, drop {figures['drop_v']} V")
    unexpected = sorted(set(results) - {(s, n) for s in args.settings for n in args.nets})
    failures.extend(f"setting {setting} net {net}: not asked for" for setting, net in unexpected)
    if failures:
        raise InputError("; ".join(failures))

    macro_mw = read_macro_settings(args.macro_power, args.settings)
    with open(args.output, "w") as file:
        for setting in args.settings:
            power_mw = results[(setting, args.nets[0])]["power_w"] * 1e3
            file.write(f"setting {setting} macros_mw {macro_mw[setting]:.2f} total_power_mw {power_mw:.1f}\n")
            for net in args.nets:
                figures = results[(setting, net)]
                file.write(f"{net} worst_drop_mv {figures['drop_v'] * 1e3:.2f} pct {figures['pct']:.2f}\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs", help="macro power and pin activity from a sign-off power run")
    inputs.add_argument("--power", required=True, help="output folder of the power run")
    inputs.add_argument("--config", required=True, help="sign-off configuration of that run")
    inputs.add_argument("--macros", nargs="+", required=True, help="macro cell names")
    inputs.add_argument("--output", required=True)
    report = commands.add_parser("report", help="drop figures from the layout tool's log")
    report.add_argument("--log", required=True)
    report.add_argument("--settings", nargs="+", required=True)
    report.add_argument("--nets", nargs="+", required=True)
    report.add_argument("--macro-power", required=True, help="macro table of the inputs step")
    report.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        return write_inputs(args) if args.command == "inputs" else write_report(args)
    except InputError as error:
        print(f"FAIL ir estimate: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
