#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

from layout import Def, read_lef

SCAN_PINS = ("CLK", "SE", "SI")
KIND = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_L$")


def fail(text):
    sys.exit(f"spare_change: {text}")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout the change starts from")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage-report", required=True, help="spare cells written by the spare stage")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    change = json.load(open(args.change))
    for key in ("reason", "unit", "cells", "registers"):
        if key not in change:
            fail(f"the change has no '{key}'")
    unit = change["unit"]
    layers, macros = read_lef(args.lef)
    design = Def(args.def_file)

    pins_of = defaultdict(dict)
    for net, pins in design.nets.items():
        for component, pin in pins:
            pins_of[component][pin] = net
    port_nets = {pin: net for net, pins in design.nets.items() for component, pin in pins if component == "PIN"}

    spares = {}
    with open(args.stage_report) as handle:
        handle.readline()
        for line in handle:
            fields = line.split()
            spares[fields[1]] = (fields[0], fields[2])
    def in_unit(cluster):
        return unit == "*" or re.fullmatch(rf"{re.escape(unit)}[a-z]", cluster) is not None

    if not any(in_unit(c) for c, _ in spares.values()):
        fail(f"no cluster of unit {unit}")

    # free spares: every functional input on a tie of its own cluster, gate outputs open
    def is_tie_net(net, cluster):
        return net is not None and any(c.startswith(f"spare_{cluster}_tie_") for c, _ in design.nets.get(net, []))

    free = defaultdict(list)
    for name, (cluster, master) in spares.items():
        if not in_unit(cluster) or name not in design.components or "_tie_" in name:
            continue
        macro = macros[master]
        register = master.startswith("SDF")
        inputs = [p for p, d in macro.directions.items() if d == "INPUT" and not (register and p in SCAN_PINS)]
        outputs = [p for p, d in macro.directions.items() if d == "OUTPUT"]
        if not all(is_tie_net(pins_of[name].get(p), cluster) for p in inputs):
            continue
        if not register and any(p in pins_of[name] for p in outputs):
            continue
        kind = KIND.match(master)
        if kind:
            free[kind.group(1)].append(name)

    def register_pin_net(register, pin):
        component = def_name(register)
        if component not in design.components:
            fail(f"no register {register}")
        net = pins_of[component].get(pin)
        if net is None:
            fail(f"{register}/{pin} is on no net")
        return component, net

    def place(component):
        c = design.components[component]
        return design.um(c.x), design.um(c.y)

    # a register's clock: its clock net traced back through clock buffers and gates to a clock mux
    roots = {"u_core_clock_mux.u_mux": "clk_core", "u_l2_clock_mux.u_mux": "clk_l2"}

    def driver_of(net):
        for component, pin in design.nets.get(net, []):
            if component != "PIN" and component in design.components and \
                    macros[design.components[component].master].directions.get(pin) == "OUTPUT":
                return component
        return None

    def clock_of(component):
        net = pins_of[component].get("CLK")
        for _ in range(40):
            driver = driver_of(net)
            if driver is None:
                break
            if driver in roots:
                return roots[driver]
            inputs = pins_of[driver]
            net = inputs.get("CLK", inputs.get("A"))
        fail(f"no clock traced for {component}")

    # the enable of the clock gate in front of a register
    def enable_of(register):
        component = def_name(register)
        if component not in design.components:
            fail(f"no register {register}")
        gate = driver_of(pins_of[component].get("CLK"))
        while gate is not None and design.components[gate].master.startswith("BUF") and gate not in roots:
            gate = driver_of(pins_of[gate].get("A"))
        if gate is None or not design.components[gate].master.startswith("ICG"):
            fail(f"{register} is behind no clock gate")
        net = pins_of[gate].get("ENA")
        if net is None:
            fail(f"the clock gate {gate} of {register} has no enable net")
        print(f"{register}: enable net {net} of clock gate {gate} ({design.components[gate].master})")
        return net

    # the places each cell connects: the registers of its QN sources, the drivers of its D sources, the
    # registers it feeds and the loads it takes over; the cells of the change join them round by round
    def driver_place(net, besides):
        for component, pin in design.nets.get(net, []):
            if component not in ("PIN", besides) and component in design.components and \
                    macros[design.components[component].master].directions.get(pin) == "OUTPUT":
                return place(component)
        return None

    fixed = defaultdict(list)
    links = defaultdict(list)
    for cell_id, cell in change["cells"].items():
        for source in cell["pins"].values():
            if source.startswith("QN:"):
                fixed[cell_id].append(place(register_pin_net(source[3:], "QN")[0]))
            elif source.startswith("D:"):
                component, net = register_pin_net(source[2:], "D")
                fixed[cell_id].append(driver_place(net, component) or place(component))
            elif source.startswith("enable:"):
                fixed[cell_id].append(place(register_pin_net(source[7:], "QN")[0]))
            elif source in change["cells"]:
                links[cell_id].append(source)
                links[source].append(cell_id)
    for register, pins in change["registers"].items():
        for source in pins.values():
            if source in change["cells"]:
                fixed[source].append(place(def_name(register)))
    for register, source in change.get("outputs", {}).items():
        if source in change["cells"]:
            component, net = register_pin_net(register, "QN")
            fixed[source] += [place(c) for c, p in design.nets[net] if c not in ("PIN", component) and p != "SI"]
    for cell_id, cell in change["cells"].items():
        if "near" in cell:
            fixed[cell_id] = [place(register_pin_net(cell["near"], "QN")[0])]
            links[cell_id] = []

    # the clock of each group of connected cells, from the registers that the group reads and feeds;
    # a spare flop is taken only from that clock's tree
    graph = defaultdict(set)
    touches = defaultdict(set)
    for cell_id, cell in change["cells"].items():
        graph[cell_id]
        for source in cell["pins"].values():
            if source in change["cells"]:
                graph[cell_id].add(source)
                graph[source].add(cell_id)
            elif source.startswith(("QN:", "D:", "enable:")):
                touches[cell_id].add(def_name(source.split(":", 1)[1]))
    for register, pins in change["registers"].items():
        for source in pins.values():
            if source in change["cells"]:
                touches[source].add(def_name(register))
    for register, source in change.get("outputs", {}).items():
        if source in change["cells"]:
            touches[source].add(def_name(register))
    need = {}
    group_of = {}
    for start in graph:
        if start in need:
            continue
        group, queue = set(), [start]
        while queue:
            cell_id = queue.pop()
            if cell_id not in group:
                group.add(cell_id)
                queue += list(graph[cell_id])
        registers = set().union(*(touches[c] for c in group))
        clocks = {clock_of(r) for r in registers if r in design.components}
        if len(clocks) > 1:
            fail(f"cells {sorted(group)} connect registers of {sorted(clocks)}; a change must not cross clocks")
        if not clocks and any(change["cells"][c]["kind"] == "SDFHx1" for c in group):
            fail(f"the spare flop of {sorted(group)} connects no register whose clock it could take")
        for cell_id in group:
            need[cell_id] = next(iter(clocks)) if clocks else None
            group_of[cell_id] = group

    def median(values):
        values = sorted(values)
        return values[len(values) // 2] if len(values) % 2 else (values[len(values) // 2 - 1] + values[len(values) // 2]) / 2

    chosen = {}
    for _ in range(3):
        picked = {}
        for cell_id, cell in change["cells"].items():
            kind = cell["kind"]
            candidates = [n for n in free.get(kind, []) if n not in picked.values() and
                          (kind != "SDFHx1" or clock_of(n) == need[cell_id])]
            if not candidates:
                fail(f"cell {cell_id} needs a {kind}{' on ' + need[cell_id] if kind == 'SDFHx1' else ''}, and unit {unit} "
                 f"has no free spare of that kind "
                     f"(free: {sorted((k, len(v)) for k, v in free.items())})")
            points = fixed[cell_id] + [place(chosen[c]) for c in links[cell_id] if c in chosen]
            if not points:
                points = [point for c in group_of[cell_id] for point in fixed[c]]
            if points:
                target = (median([p[0] for p in points]), median([p[1] for p in points]))
                candidates.sort(key=lambda n: (abs(place(n)[0] - target[0]) + abs(place(n)[1] - target[1]), n))
            picked[cell_id] = candidates[0]
        chosen = picked

    ends = {cell_id: fixed[cell_id] for cell_id in change["cells"]}

    output_net = {}
    for cell_id, spare in chosen.items():
        macro = macros[spares[spare][1]]
        output = [p for p, d in macro.directions.items() if d == "OUTPUT"][0]
        existing = pins_of[spare].get(output)
        output_net[cell_id] = existing if existing else f"spare_change_{cell_id}"

    def resolve(source, spare):
        if source.startswith("QN:"):
            return register_pin_net(source[3:], "QN")[1]
        if source.startswith("D:"):
            return register_pin_net(source[2:], "D")[1]
        if source.startswith("enable:"):
            return enable_of(source[7:])
        if source.startswith("port:"):
            if source[5:] not in port_nets:
                fail(f"no port {source[5:]}")
            return port_nets[source[5:]]
        if source == "tie":
            return None
        if source in chosen:
            return output_net[source]
        fail(f"unknown source {source}")

    operations = []
    touched = set()
    connections = []
    for cell_id, cell in change["cells"].items():
        spare = chosen[cell_id]
        macro = macros[spares[spare][1]]
        register = macro.name.startswith("SDF")
        inputs = sorted(p for p, d in macro.directions.items() if d == "INPUT" and not (register and p in SCAN_PINS))
        if register and "register" not in cell:
            fail(f"cell {cell_id} takes a spare flop and must name the register of the changed rtl that it holds")
        if sorted(cell["pins"]) != inputs:
            fail(f"cell {cell_id} ({cell['kind']}) gives pins {sorted(cell['pins'])}, its inputs are {inputs}")
        output = [p for p, d in macro.directions.items() if d == "OUTPUT"][0]
        if output_net[cell_id] == f"spare_change_{cell_id}":
            operations.append(("connect", spare, output, output_net[cell_id]))
            touched.add(output_net[cell_id])
        for pin, source in sorted(cell["pins"].items()):
            net = resolve(source, spare)
            if net is None:
                continue
            touched.add(pins_of[spare][pin])
            operations.append(("connect", spare, pin, net))
            touched.add(net)
            connections.append((cell_id, spare, pin, source))
    for register, pins in change["registers"].items():
        for pin, source in pins.items():
            if pin != "D":
                fail(f"only D inputs of registers are rewired, not {register}/{pin}")
            component, old = register_pin_net(register, pin)
            net = resolve(source, None)
            if net is None:
                fail(f"{register}/D would be tied")
            operations.append(("connect", component, pin, net))
            touched.update((old, net))

    # the loads of a register's output move to a cell of the change; the scan chain and the change's own
    # cells stay on the register
    for register, source in change.get("outputs", {}).items():
        component, old = register_pin_net(register, "QN")
        net = resolve(source, None)
        if net is None or source not in change["cells"]:
            fail(f"the loads of {register} must move to a cell of the change, not {source}")
        moved = 0
        for load, pin in design.nets[old]:
            if load == component:
                continue
            if load == "PIN":
                fail(f"{register} drives a port, which a change of its loads would leave behind")
            if pin == "SI" or load in chosen.values():
                continue
            operations.append(("connect", load, pin, net))
            moved += 1
        if moved == 0:
            fail(f"{register} has no functional load to move")
        touched.update((old, net))

    with open(args.tcl, "w") as handle:
        for operation, component, pin, net in operations:
            handle.write(f"spare_change_connect {{{component}}} {pin} {{{net}}}\n")
        handle.write("set spare_change_nets {\n")
        for net in sorted(touched):
            handle.write(f"  {{{net}}}\n")
        handle.write("}\n")

    summary = {"reason": change["reason"], "unit": unit,
               "cells": {i: {"spare": s, "kind": change["cells"][i]["kind"], "clock": need[i], "x_um": place(s)[0], "y_um": place(s)[1],
                             "reach_um": max([abs(place(s)[0] - e[0]) + abs(place(s)[1] - e[1]) for e in ends[i]] or [None])}
                         for i, s in chosen.items()},
               "nets_touched": sorted(touched), "connections": len(operations),
               "registers_taken": {chosen[i]: c["register"] for i, c in change["cells"].items() if "register" in c}}
    json.dump(summary, open(args.summary, "w"), indent=1)
    for cell_id, entry in summary["cells"].items():
        kind = entry["kind"] + (", " + entry["clock"] if entry["kind"] == "SDFHx1" else "")
        reach = (f"{entry['reach_um']:.1f} um from its farthest fixed connection" if entry["reach_um"] is not None
                 else "placed by the cells it connects")
        print(f"{cell_id}: {entry['spare']} ({kind}) at ({entry['x_um']:.1f}, {entry['y_um']:.1f}) um, {reach}")
    print(f"{len(operations)} connections, {len(touched)} nets to route again")


if __name__ == "__main__":
    main()
