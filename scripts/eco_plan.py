#!/usr/bin/env python3
"""Plan the functional ECO of the follower rule on the routed release database.

Reads the release netlist, its placement and register record, and the netlists of the changed
logic, and writes a Tcl plan (cells, nets, connections, placement, clock and scan hook-up) that
flow/eco_function.tcl carries out, together with the new scan chain table.
"""
import argparse
import collections
import math
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
LEAF_ADDITIONS = 2
BIN = 5000
WINDOW = 8
TABLE_REACH = 120000
NEAREST_CHOICES = 6
ENGINES = 3


def fail(message):
    sys.exit("eco plan: " + message)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
    return cells


def read_module(path):
    """ports with widths, and cells, of a small synthesised module"""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        size = 1
        if width:
            high, low = map(int, width[1:-1].split(":"))
            size = high - low + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size if width else 0)
    return ports, read_netlist(path)


def read_fillers(path):
    """places and widths (in placement units, from the master's name) of the fillers"""
    fillers = []
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components and "FILLER" in line:
            match = re.match(r"\s*-\s+\S+\s+(FILLER\S*).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                width = 54 if "xp5" in match.group(1) else 108
                fillers.append((int(match.group(2)), int(match.group(3)), width))
    return fillers


def read_placement(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 6 and fields[1] == "kept":
            registers[fields[0]] = (fields[2], fields[3], fields[5])
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--engine-logic", required=True)
    parser.add_argument("--manager-logic", required=True)
    parser.add_argument("--table-logic", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--new-chains", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    places = read_placement(args.def_file)
    registers = read_registers(args.registers)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def register(rtl_name):
        if rtl_name not in registers:
            fail("no register " + rtl_name)
        instance = registers[rtl_name][0]
        if instance not in cells:
            fail("register %s has no cell %s in the netlist" % (rtl_name, instance))
        if "QN" not in cells[instance][1]:
            fail("register %s has no QN output" % rtl_name)
        return instance

    def qn(rtl_name):
        return cells[register(rtl_name)][1]["QN"]

    new_cells = []        # name, master
    new_nets = []
    connections = []      # instance, pin, net
    disconnects = []      # instance, pin
    touched = set()
    anchors = {}          # new cell -> location guess

    def add_logic(module_cells, prefix, port_nets, flop_prefix=None):
        """instances of a synthesised module under prefix; port_nets maps port bits to block nets"""
        if flop_prefix is None:
            flop_prefix = prefix
        net_of = {}
        for name, (master, pins) in module_cells.items():
            for pin, net in pins.items():
                if net in port_nets:
                    net_of[net] = port_nets[net]
                elif net not in net_of:
                    if net in ("1'h0", "1'h1", "1'b0", "1'b1"):
                        fail("constant on %s/%s" % (name, pin))
                    label = net.replace("_", "").replace("[", "_").replace("]", "").replace(".", "_")
                    net_of[net] = prefix + "eco_net_" + label
                    new_nets.append(net_of[net])
        made = []
        for name, (master, pins) in module_cells.items():
            flop = master.startswith("DFF")
            if flop:
                instance = flop_prefix + name
                master = SCAN_FLOP
            else:
                instance = prefix + "eco_" + name.replace("_", "")
            new_cells.append((instance, master))
            made.append((instance, flop))
            for pin, net in pins.items():
                connections.append((instance, pin, net_of[net]))
                touched.add(net_of[net])
        return made

    # changed logic of each engine
    engine_ports, engine_cells = read_module(args.engine_logic)
    manager_ports, manager_cells = read_module(args.manager_logic)
    pool_low_n = qn("u_descriptor_pool.pool_low_q")

    # reset tree of the core, with polarity against core_reset
    reset_root = cells[register("u_reset_control.core_reset_q")][1]["QN"]
    reset_nets = {reset_root: 1}
    queue = [reset_root]
    while queue:
        net = queue.pop()
        for name, pin in loads[net]:
            master, pins = cells[name]
            if re.match(r"(BUF|HB|INV)", master) and pin == "A":
                polarity = reset_nets[net] ^ (1 if master.startswith("INV") else 0)
                if pins["Y"] not in reset_nets:
                    reset_nets[pins["Y"]] = polarity
                    queue.append(pins["Y"])

    def location_of_net(net):
        if net in drivers and drivers[net][0] in places:
            return places[drivers[net][0]]
        return None

    def nearest(candidates, point):
        return min(candidates, key=lambda item: abs(item[1][0] - point[0]) + abs(item[1][1] - point[1]))

    flops_by_engine = {}
    for engine in range(ENGINES):
        prefix = "g_engine[%d].u_engine." % engine
        rtl = "g_engine[%d].u_engine." % engine
        reserve = register(rtl + "reserve")
        home = places[reserve]
        port_nets = {}

        def bit(port, index, net):
            port_nets["%s[%d]" % (port, index)] = net

        for index in range(3):
            bit("state_n", index, qn(rtl + "state[%d]" % index))
        for index in range(2):
            bit("index_count_n", index, qn(rtl + "index_count[%d]" % index))
        port_nets["reserve_n"] = qn(rtl + "reserve")
        port_nets["reserve_next"] = cells[reserve][1]["D"]
        port_nets["rf_n"] = qn(rtl + "rf")
        port_nets["index_waiting_n"] = qn(rtl + "index_waiting")
        port_nets["pool_low_n"] = pool_low_n

        stop_nets = set()
        reason_flops = []
        for entry in range(8):
            stop_nets.add(cells[register(rtl + "record_entries[%d][101]" % entry)][1]["D"])
            flop = register(rtl + "record_entries[%d][97]" % entry)
            stop_nets.add(cells[flop][1]["D"])
            reason_flops.append(flop)
        if len(stop_nets) != 1:
            fail("engine %d: the drop flag and reason bit 0 of its records have different next states %s"
                 % (engine, sorted(stop_nets)))
        stop_net = stop_nets.pop()
        port_nets["drop_n"] = qn(rtl + "drop")
        port_nets["cut_n"] = qn(rtl + "cut")

        resets = [(net, location_of_net(net)) for net, polarity in reset_nets.items()
                  if polarity == 0 and location_of_net(net) is not None]
        port_nets["rst"] = nearest(resets, home)[0]

        # outputs
        for port in ("reserve_d", "reason_d", "follow_check", "chain_write"):
            port_nets[port] = prefix + "eco_" + port
            new_nets.append(port_nets[port])
        port_nets["follow_match"] = "u_follower_table.eco_match"
        disconnects.append((reserve, "D"))
        connections.append((reserve, "D", port_nets["reserve_d"]))
        for flop in reason_flops:
            disconnects.append((flop, "D"))
            connections.append((flop, "D", port_nets["reason_d"]))
        touched.update([port_nets["reserve_next"], stop_net])
        flops_by_engine[engine] = (prefix, home, port_nets)

    # the follower table, between the engines
    table_nets = {"match": "u_follower_table.eco_match", "clk": "u_follower_table.eco_clock_placeholder"}
    new_nets.append(table_nets["match"])
    # the table's logic goes to the window of most free sites near the engines, since the engines
    # themselves are packed and their mouths congest the router
    centre = (sum(flops_by_engine[engine][1][0] for engine in range(ENGINES)) / ENGINES,
              sum(flops_by_engine[engine][1][1] for engine in range(ENGINES)) / ENGINES)
    free_bins = collections.Counter()
    for x, y, width in read_fillers(args.def_file):
        free_bins[(x // BIN, y // BIN)] += width
    best = None
    for (bin_x, bin_y) in list(free_bins):
        window = sum(free_bins[(bin_x + i, bin_y + j)] for i in range(WINDOW) for j in range(WINDOW))
        middle = ((bin_x + WINDOW / 2) * BIN, (bin_y + WINDOW / 2) * BIN)
        if abs(middle[0] - centre[0]) + abs(middle[1] - centre[1]) > TABLE_REACH:
            continue
        if best is None or window > best[0]:
            best = (window, middle)
    if best is None:
        fail("no free window for the follower table near the engines")
    table_home = best[1]
    print("eco plan: follower table at (%.1f, %.1f) um, %.0f um^2 free in its window"
          % (table_home[0] / 1000, table_home[1] / 1000, best[0] * 270 / 1e6))
    resets = [(net, location_of_net(net)) for net, polarity in reset_nets.items()
              if polarity == 0 and location_of_net(net) is not None]
    table_nets["rst"] = nearest(resets, table_home)[0]
    for engine in range(ENGINES):
        rtl = "g_engine[%d].u_engine." % engine
        port_nets = flops_by_engine[engine][2]
        table_nets["check[%d]" % engine] = port_nets["follow_check"]
        table_nets["write[%d]" % engine] = port_nets["chain_write"]
        for index in range(11):
            table_nets["bearer_n[%d]" % (engine * 11 + index)] = qn(rtl + "bearer[%d]" % index)
        for index in range(10):
            table_nets["sn_n[%d]" % (engine * 10 + index)] = qn(rtl + "sn[%d]" % index)
        for index in range(2):
            table_nets["mode_n[%d]" % (engine * 2 + index)] = qn(rtl + "mode[%d]" % index)
    table_ports, table_cells = read_module(args.table_logic)
    missing = [port for port in table_ports if all(not key.startswith(port + "[") and key != port
                                                   for key in table_nets)]
    if missing:
        fail("follower table: ports without a net: %s" % missing)
    table_made = add_logic(table_cells, "u_follower_table.", table_nets, flop_prefix="")
    for name, _ in table_made:
        anchors[name] = table_home

    engine_made = {}
    for engine in range(ENGINES):
        prefix, home, port_nets = flops_by_engine[engine]
        missing = [port for port, (direction, width) in engine_ports.items() if port != "clk"
                   and all(not key.startswith(port + "[") and key != port for key in port_nets)]
        if missing:
            fail("engine %d: ports without a net: %s" % (engine, missing))
        port_nets["clk"] = prefix + "eco_clock_placeholder"
        engine_made[engine] = add_logic(engine_cells, prefix, port_nets)
        for name, _ in engine_made[engine]:
            anchors[name] = home

    # the reorder manager's late follower drop
    prefix = "u_reorder_manager."
    drop_flop = register(prefix + "r3_op[101]")
    drop_n = cells[drop_flop][1]["QN"]
    port_nets = {"r3_drop_n": drop_n, "r3_drop_n_after": prefix + "eco_drop_n",
                 "r2_drop_n": qn(prefix + "r2_op[101]"), "clk": prefix + "eco_clock_placeholder"}
    new_nets.append(prefix + "eco_drop_n")
    for index in range(4):
        port_nets["r2_reason_n[%d]" % index] = qn(prefix + "r2_op[%d]" % (97 + index))
    # r2_op.sn is op_t bits 152:143, the context's lower edge bits 66:57 and its mode bits 76:75
    for index in range(10):
        port_nets["r2_sn_n[%d]" % index] = qn(prefix + "r2_op[%d]" % (143 + index))
        port_nets["lower_next[%d]" % index] = cells[register(prefix + "r3_context[%d]" % (57 + index))][1]["D"]
    for index in range(2):
        port_nets["mode_next[%d]" % index] = cells[register(prefix + "r3_context[%d]" % (75 + index))][1]["D"]
    port_nets["walking_next"] = cells[register(prefix + "r3_context[16]")][1]["D"]
    for index in range(6):
        port_nets["segment_state_n[%d]" % index] = qn(prefix + "u_segment.state[%d]" % index)
    old_loads = list(loads[drop_n])
    manager_made = add_logic(manager_cells, prefix, port_nets)
    for name, _ in manager_made:
        anchors[name] = places[drop_flop]
    for name, pin in old_loads:
        disconnects.append((name, pin))
        connections.append((name, pin, port_nets["r3_drop_n_after"]))

    # the scan chain keeps the register's own output: a scan input reached from it through buffers and
    # inverters is taken back to it, through an inverter where the path inverted
    def scan_inputs(net, polarity):
        found = []
        for name, pin in loads[net]:
            master = cells[name][0]
            if pin == "SI":
                found.append((name, polarity))
            elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
                found += scan_inputs(cells[name][1]["Y"], polarity ^ (1 if master.startswith("INV") else 0))
        return found

    for index, (name, polarity) in enumerate(scan_inputs(drop_n, 0)):
        disconnects.append((name, "SI"))
        if polarity == 0:
            connections.append((name, "SI", drop_n))
        else:
            inverter = prefix + "eco_scan_inverter_%d" % index
            inverter_net = prefix + "eco_scan_net_%d" % index
            new_cells.append((inverter, "INVx1_ASAP7_75t_L"))
            new_nets.append(inverter_net)
            connections.append((inverter, "A", drop_n))
            connections.append((inverter, "Y", inverter_net))
            connections.append((name, "SI", inverter_net))
            anchors[inverter] = places[name]
        touched.add(cells[name][1]["SI"])
    touched.add(drop_n)

    # placement guess: each new cell at the mean of the cells that it connects to, repeated
    pins_of_net = collections.defaultdict(list)
    for instance, pin, net in connections:
        pins_of_net[net].append(instance)
    fixed_points = collections.defaultdict(list)
    new_names = {name for name, _ in new_cells}
    for net, members in pins_of_net.items():
        for name, pin in loads.get(net, []):
            if name in places and name not in new_names:
                fixed_points[net].append(places[name])
        if net in drivers and drivers[net][0] in places:
            fixed_points[net].append(places[drivers[net][0]])
    position = dict(anchors)
    nets_of_cell = collections.defaultdict(set)
    for instance, pin, net in connections:
        if instance in new_names and pin != "CLK":
            nets_of_cell[instance].add(net)
    held_home = {name for name, _ in table_made}
    for _ in range(30):
        moved = {}
        for name in new_names:
            if name in held_home:
                moved[name] = position[name]
                continue
            xs, ys = [], []
            for net in nets_of_cell[name]:
                for point in fixed_points[net]:
                    xs.append(point[0])
                    ys.append(point[1])
                for other in pins_of_net[net]:
                    if other in new_names and other != name:
                        xs.append(position[other][0])
                        ys.append(position[other][1])
            if xs:
                moved[name] = (sum(xs) / len(xs), sum(ys) / len(ys))
            else:
                moved[name] = position[name]
        position = moved

    # clock and scan enable from the nearest ungated register of the same unit
    def ungated(unit):
        found = []
        for rtl_name, (instance, pin, detail) in registers.items():
            if rtl_name.startswith(unit) and detail == "-" and instance in places and instance in cells \
                    and "CLK" in cells[instance][1] and "SE" in cells[instance][1]:
                clock = cells[instance][1]["CLK"]
                if clock in drivers and cells[drivers[clock][0]][0].startswith("ICG"):
                    continue
                found.append((instance, places[instance]))
        return found

    clock_hookup = []
    leaf_added = collections.Counter()
    scan_inserts = []
    chain_rows = [line.split() for line in open(args.chains) if line.strip() and not line.startswith("chain")]
    first_of = {row[3].replace("\\", ""): row for row in chain_rows}

    def chain_of(flop):
        seen = 0
        current = flop
        while seen < 100000:
            net = cells[current][1]["SI"]
            while net in drivers and not cells[drivers[net][0]][0].startswith("SDF"):
                driver = drivers[net][0]
                net = cells[driver][1].get("A", "")
            if net not in drivers:
                return first_of.get(current)
            current = drivers[net][0]
            seen += 1
        return None

    # each new flop takes the clock leaf and scan enable of the nearest free ungated register, is placed
    # beside it, and enters the chain just ahead of it, so its scan link is short and shares the leaf.
    # among the nearest few, the register whose chain has taken the fewest new flops is chosen
    flops = [name for engine in range(ENGINES) for name, flop in engine_made[engine] if flop]
    flops += [name for name, flop in table_made if flop]
    flops += [name for name, flop in manager_made if flop]
    references = [(name, place) for name, place in ungated("") if name not in first_of]
    used_references = set()
    chain_added = collections.Counter()
    for name in flops:
        point = position[name]
        choices = []
        for reference, place in sorted(references, key=lambda item: abs(item[1][0] - point[0])
                                       + abs(item[1][1] - point[1])):
            clock = cells[reference][1]["CLK"]
            if reference in used_references or leaf_added[clock] >= LEAF_ADDITIONS:
                continue
            row = chain_of(reference)
            if row is None or row[1] != "clk_core":
                continue
            choices.append((chain_added[row[0]], len(choices), reference, clock, row))
            if len(choices) == NEAREST_CHOICES:
                break
        if not choices:
            fail("no register near %s to take its clock and chain position from" % name)
        _, _, reference, clock, row = min(choices)
        used_references.add(reference)
        leaf_added[clock] += 1
        chain_added[row[0]] += 1
        position[name] = places[reference]
        disconnects.append((name, "CLK"))
        clock_hookup.append((name, clock, cells[reference][1]["SE"], reference))
        scan_inserts.append((reference, [name], row[0]))
        touched.add(cells[reference][1]["SI"])
        row[2] = str(int(row[2]) + 1)

    for net in list(touched):
        if net.startswith("1'"):
            fail("constant net touched")

    # new names escape their brackets as the release's names do, or readers of the DEF take them for buses
    new_names_all = {name for name, _ in new_cells} | set(new_nets)

    def named(name):
        if name in new_names_all:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    with open(args.plan, "w") as plan:
        plan.write("# generated by scripts/eco_plan.py from the release netlist and the changed logic\n")
        plan.write("set eco_nets {\n")
        for net in new_nets:
            plan.write("  {%s}\n" % named(net))
        plan.write("}\nset eco_cells {\n")
        for name, master in new_cells:
            x, y = position[name]
            plan.write("  {{%s} %s %d %d}\n" % (named(name), master, round(x), round(y)))
        plan.write("}\nset eco_disconnects {\n")
        for instance, pin in disconnects:
            plan.write("  {{%s} %s}\n" % (named(instance), pin))
        plan.write("}\nset eco_connections {\n")
        for instance, pin, net in connections:
            if pin == "CLK" and net.endswith("eco_clock_placeholder"):
                continue
            plan.write("  {{%s} %s {%s}}\n" % (named(instance), pin, named(net)))
        plan.write("}\nset eco_clocks {\n")
        for name, clock, enable, reference in clock_hookup:
            plan.write("  {{%s} {%s} {%s} {%s}}\n" % (named(name), clock, enable, reference))
        plan.write("}\nset eco_scan {\n")
        for after, order, chain in scan_inserts:
            plan.write("  {%s {%s} {%s}}\n" % (chain, after, " ".join("{%s}" % named(name) for name in order)))
        plan.write("}\nset eco_touched {\n")
        for net in sorted(touched):
            plan.write("  {%s}\n" % named(net))
        plan.write("}\n")

    with open(args.new_chains, "w") as table:
        table.write("chain domain length first last\n")
        for row in chain_rows:
            table.write(" ".join(row) + "\n")

    masters = collections.Counter(master for _, master in new_cells)
    print("eco plan: %d cells (%d flops), %d new nets, %d nets touched, %d pins moved"
          % (len(new_cells), masters[SCAN_FLOP], len(new_nets), len(touched), len(disconnects)))
    for chain, count in sorted(chain_added.items(), key=lambda item: int(item[0])):
        print("eco plan: chain %s takes %d flops" % (chain, count))


if __name__ == "__main__":
    main()
