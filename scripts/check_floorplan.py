#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatch

from layout import Def, PHYSICAL_CELLS, pin_centre, placed_size, read_lef

HALO = 2.0
MINIMUM_GAP = 14.0
CHANNEL = 16.0
MACRO_GAP = 1.0
TOP_LAYER = 7
TARGET_UTILISATION = 66.0

EDGES = {
    "left": ["mac_*"],
    "right": ["axi_*", "pp_*"],
    "top": ["pdcp_*", "ms_tick"],
    "bottom": ["clk_core", "clk_l2", "scan_clk", "rst_core_n", "rst_l2_n", "test_mode", "scan_en", "scan_in*", "scan_out*"],
}

# orientation of each macro by the side its pins face
ORIENTATIONS = {
    "fakeram7_2048x39": {"east": "FN", "west": "N"},
    "fakeram_256x128": {"east": "FN", "west": "N"},
    "fakeregfile_64x64": {"east": "FN", "west": "N"},
}
CLOCK_PINS = {"fakeram7_2048x39": "clk", "fakeram_256x128": "clk", "fakeregfile_64x64": "rclk"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("pass: " if passed else "FAIL: ") + message)
        if not passed:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def separation(a, b):
    """Distance between two boxes along the axis on which they lie apart; under 0 where they overlap."""
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def covered(box, blockages):
    """True when the blockages together cover the box (checked on a coarse grid of points)."""
    steps = 8
    for i in range(steps):
        for j in range(steps):
            x = box[0] + (box[2] - box[0]) * (i + 0.5) / steps
            y = box[1] + (box[3] - box[1]) * (j + 0.5) / steps
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                return False
    return True


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else 0


def macro_sides(design, macros):
    """Placed box, pin side and clock pin position of every macro."""
    result = {}
    for component in design.components.values():
        macro = macros[component.master]
        if not macro.kind.startswith("BLOCK"):
            continue
        width, height = placed_size(macro, component.orient, design.units)
        box = (component.x, component.y, component.x + width, component.y + height)
        signal_pins = [pin for pin in macro.pins if pin not in ("VDD", "VSS")]
        xs, ys = zip(*(pin_centre(component, macro, pin, design.units) for pin in signal_pins))
        sides = {
            "west": max(xs) - box[0], "east": box[2] - min(xs),
            "south": max(ys) - box[1], "north": box[3] - min(ys),
        }
        side = min(sides, key=sides.get)
        clock = pin_centre(component, macro, CLOCK_PINS[component.master], design.units)
        result[component.name] = (component, box, side, clock)
    return result


def check_macros(design, macros, report):
    core = design.core()
    placed = macro_sides(design, macros)
    units = design.units
    tolerance = round(0.3 * units)
    counts = {}
    for name, (component, box, side, clock) in placed.items():
        counts[component.master] = counts.get(component.master, 0) + 1
        expected = ORIENTATIONS.get(component.master, {}).get(side)
        report.check(expected == component.orient,
                     f"{name} ({component.master}) {component.orient}, pins face {side}")
        report.check(component.status == "FIXED", f"{name} is fixed")
        report.check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                     f"{name} lies inside the core")
        partner_distance = None
        for other_name, (other, other_box, other_side, _) in placed.items():
            if other_name == name:
                continue
            # a supply rail ends 48 nm inside a macro's edge, too near an abutting macro's obstruction
            apart = separation(box, other_box)
            if 0 <= apart < 0.9 * MACRO_GAP * units:
                report.check(False, f"{name} lies {apart / units:.3f} um from {other_name}")
            if other.master != component.master:
                if overlaps(box, other_box):
                    report.check(False, f"{name} overlaps {other_name}")
                continue
            if overlaps(box, other_box):
                report.check(False, f"{name} overlaps {other_name}")
            facing = {"north": ("south", 3, 1), "south": ("north", 1, 3),
                      "east": ("west", 2, 0), "west": ("east", 0, 2)}[side]
            if other_side == facing[0]:
                gap = abs(other_box[facing[2]] - box[facing[1]])
                along = (0, 2) if side in ("north", "south") else (1, 3)
                if other_box[along[0]] < box[along[1]] and box[along[0]] < other_box[along[1]]:
                    if partner_distance is None or gap < partner_distance:
                        partner_distance = gap
        if partner_distance is None:
            # an odd group leaves one macro facing the channel with no partner beside it
            for other_name, (other, other_box, other_side, _) in placed.items():
                if other.master == component.master and other_name != name and {side, other_side} in ({"east", "west"}, {"north", "south"}):
                    gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2] if side == "west" else None
                    if gap is not None and gap > 0 and (partner_distance is None or gap < partner_distance):
                        partner_distance = gap
        report.check(partner_distance is not None and abs(partner_distance / units - CHANNEL) < 0.2,
                     f"{name} faces a partner across a {CHANNEL:.0f} um channel"
                     + ("" if partner_distance is None else f" ({partner_distance / units:.2f} um)"))

    report.check(counts == {"fakeram7_2048x39": 4, "fakeram_256x128": 8, "fakeregfile_64x64": 5},
                 f"macro count {counts}")

    tables = [entry for entry in placed.values() if entry[0].master == "fakeram7_2048x39"]
    banks = [entry for entry in placed.values() if entry[0].master == "fakeram_256x128"]
    if tables:
        report.check(core[3] - max(entry[1][3] for entry in tables) <= tolerance,
                     "context and directory flush with the north core edge")
        if banks:
            gap = min(entry[1][0] for entry in banks) - max(entry[1][2] for entry in tables)
            report.check(0 < gap <= round(MACRO_GAP * units) + tolerance,
                         f"context and directory backed onto the banks ({gap / units:.2f} um)")
        for component, box, side, clock in tables:
            report.check(clock[1] > (box[1] + box[3]) / 2,
                         f"{component.name} clock pin at the north mouth of its channel")
    if banks:
        report.check(core[2] - max(entry[1][2] for entry in banks) <= tolerance
                     and core[3] - max(entry[1][3] for entry in banks) <= tolerance,
                     "descriptor banks flush with the east and north core edges")
    return placed


def check_keepouts(design, placed, report):
    units = design.units
    core = design.core()
    halo = round(HALO * units)
    minimum = round(MINIMUM_GAP * units)
    boxes = [entry[1] for entry in placed.values()]
    row_boxes = [design.row_box(row) for row in design.rows]

    bad_rows = [row for row, box in zip(design.rows, row_boxes)
                if any(overlaps(box, (b[0] - halo + 1, b[1] - halo + 1, b[2] + halo - 1, b[3] + halo - 1)) for b in boxes)]
    report.check(not bad_rows, f"no row within the {HALO:.0f} um halo of a macro ({len(bad_rows)} found)")

    gaps = []
    for box in boxes:
        for gap, region in (
                (box[0] - core[0], (core[0], box[1], box[0], box[3])),
                (core[2] - box[2], (box[2], box[1], core[2], box[3])),
                (box[1] - core[1], (box[0], core[1], box[2], box[1])),
                (core[3] - box[3], (box[0], box[3], box[2], core[3]))):
            if 0 < gap < minimum:
                gaps.append(region)
        for other in boxes:
            low, high = max(box[1], other[1]), min(box[3], other[3])
            if high > low and 0 < other[0] - box[2] < minimum:
                gaps.append((box[2], low, other[0], high))
            low, high = max(box[0], other[0]), min(box[2], other[2])
            if high > low and 0 < other[1] - box[3] < minimum:
                gaps.append((low, box[3], high, other[1]))
    unblocked = [gap for gap in gaps
                 if not covered(gap, design.blockages)
                 or any(overlaps(gap, row) for row in row_boxes)]
    report.check(not unblocked, f"{len(gaps)} gaps under {MINIMUM_GAP:.0f} um are blocked and hold no row"
                 + ("" if not unblocked else f", {len(unblocked)} are not, first at "
                    f"({unblocked[0][0] / units:.2f}, {unblocked[0][1] / units:.2f})"))

    intruders = 0
    for component in design.components.values():
        if component.name in placed or PHYSICAL_CELLS.match(component.master):
            continue
        point = (component.x, component.y, component.x + 1, component.y + 1)
        if any(overlaps(point, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for b in boxes):
            intruders += 1
    report.check(intruders == 0, f"no standard cell inside a macro halo ({intruders} found)")


def check_pins(design, placed, report):
    left, bottom, right, top = design.die
    bank_left = min((entry[1][0] for entry in placed.values() if entry[0].master == "fakeram_256x128"), default=left)
    for edge, patterns in EDGES.items():
        names = [name for name in design.pins
                 if any(fnmatch(re.sub(r"\[\d+\]$", "", name), pattern) for pattern in patterns)]
        wrong = []
        for name in names:
            pin = design.pins[name]
            at_edge = {"left": pin.x + pin.box[0] <= left, "right": pin.x + pin.box[2] >= right,
                       "bottom": pin.y + pin.box[1] <= bottom, "top": pin.y + pin.box[3] >= top}[edge]
            if not at_edge or not 4 <= layer_number(pin.layer) <= TOP_LAYER:
                wrong.append(name)
            elif edge == "top" and pin.x < bank_left:
                wrong.append(name)
        report.check(names and not wrong, f"{len(names)} pins of {' '.join(patterns)} on the {edge} edge, M4 to M7"
                     + ("" if not wrong else f"; {len(wrong)} are not, first {wrong[0]}"))
    unplaced = [name for name in design.pins if name not in sum(
        ([n for n in design.pins if any(fnmatch(re.sub(r"\[\d+\]$", "", n), p) for p in patterns)]
         for patterns in EDGES.values()), []) and name not in ("VDD", "VSS")]
    report.check(not unplaced, f"every signal pin has an edge ({len(unplaced)} without)")


def check_scan(design, macros, report):
    net_of_pin = {}
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
            if instance == "PIN":
                if design.pins.get(pin) and design.pins[pin].direction == "INPUT":
                    drivers[net] = (instance, pin)
                continue
            master = macros[design.components[instance].master]
            if master.directions.get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)

    def is_register(instance):
        return re.match(r"^(SDF|DFF)", design.components[instance].master) is not None

    def input_pins(instance):
        master = macros[design.components[instance].master]
        return [pin for pin, direction in master.directions.items()
                if direction == "INPUT" and (instance, pin) in net_of_pin]

    clock_memo = {}

    def clock_ports(net, depth=0):
        if net in clock_memo:
            return clock_memo[net]
        clock_memo[net] = set()
        driver = drivers.get(net)
        result = set()
        if driver is None:
            pass
        elif driver[0] == "PIN":
            result = {driver[1]}
        elif not is_register(driver[0]) and depth < 64:
            for pin in input_pins(driver[0]):
                result |= clock_ports(net_of_pin[(driver[0], pin)], depth + 1)
        clock_memo[net] = result
        return result

    def domain(instance):
        ports = clock_ports(net_of_pin.get((instance, "CLK"), ""))
        found = ports & {"clk_core", "clk_l2"}
        return found.pop() if len(found) == 1 else None

    source_memo = {}

    def source_domains(net):
        if net in source_memo:
            return source_memo[net]
        source_memo[net] = set()
        driver = drivers.get(net)
        result = set()
        if driver is not None and driver[0] != "PIN":
            instance = driver[0]
            if is_register(instance):
                owner = domain(instance)
                result = {owner} if owner else set()
            elif not macros[design.components[instance].master].kind.startswith("BLOCK"):
                for pin in input_pins(instance):
                    result |= source_domains(net_of_pin[(instance, pin)])
        source_memo[net] = result
        return result

    def single_input(instance):
        master = macros[design.components[instance].master]
        inputs = [p for p, d in master.directions.items() if d == "INPUT"]
        outputs = [p for p, d in master.directions.items() if d == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1 and outputs[0]

    def next_scan_input(net):
        """Scan inputs reached from a net, also through buffers and inverters."""
        # repair can bury the next scan input deep in the buffer tree of a busy output
        found = []
        level = [net]
        for depth in range(16):
            following = []
            for current in level:
                for instance, pin in design.nets.get(current, []):
                    if instance == "PIN":
                        continue
                    if pin == "SI":
                        found.append(instance)
                    elif not is_register(instance) and single_input(instance):
                        following.append(net_of_pin.get((instance, single_input(instance))))
            if found:
                break
            level = following
        return found

    # test_mode and the buffers that repair puts on it
    test_mode_nets = set()
    level = [net_of_pin.get(("PIN", "test_mode"))]
    while level:
        following = []
        for current in level:
            if current is None or current in test_mode_nets:
                continue
            test_mode_nets.add(current)
            for instance, pin in design.nets.get(current, []):
                if instance != "PIN" and not is_register(instance) and single_input(instance):
                    following.append(net_of_pin.get((instance, single_input(instance))))
        level = following

    def reaches_port(net, port):
        """Through buffers, inverters and the gate that test_mode holds."""
        level = [net]
        seen = set(level)
        for depth in range(12):
            following = []
            for current in level:
                for instance, pin in design.nets.get(current, []):
                    if instance == "PIN" and pin == port:
                        return True
                    if instance == "PIN" or is_register(instance):
                        continue
                    gated = any(net_of_pin.get((instance, other)) in test_mode_nets for other in input_pins(instance))
                    if not (single_input(instance) or gated):
                        continue
                    for output in (p for p, d in macros[design.components[instance].master].directions.items() if d == "OUTPUT"):
                        output_net = net_of_pin.get((instance, output))
                        if output_net is not None and output_net not in seen:
                            seen.add(output_net)
                            following.append(output_net)
            level = following
        return False

    chains = []
    for index in range(16):
        net = net_of_pin.get(("PIN", f"scan_in[{index}]"))
        chain = []
        seen = set()
        while net is not None:
            scan_inputs = next_scan_input(net)
            if len(scan_inputs) != 1 or scan_inputs[0] in seen:
                break
            instance = scan_inputs[0]
            seen.add(instance)
            chain.append(instance)
            net = net_of_pin.get((instance, "QN"))
        ends_at_output = net is not None and reaches_port(net, f"scan_out[{index}]")
        chains.append((index, chain, ends_at_output))

    scan_registers = [name for name, component in design.components.items() if component.master.startswith("SDF")]
    in_chains = sum(len(chain) for _, chain, _ in chains)
    report.check(all(chain for _, chain, _ in chains), f"16 chains from scan_in, lengths {[len(c) for _, c, _ in chains]}")
    report.check(in_chains == len(scan_registers), f"every scan register on a chain ({in_chains} of {len(scan_registers)})")
    open_chains = [index for index, _, ends in chains if not ends]
    report.check(not open_chains, "every chain ends through its scan_out gate"
                 + ("" if not open_chains else f" (not chains {open_chains})"))
    non_scan = [name for name, component in design.components.items()
                if re.match(r"^DFF", component.master) and not component.master.startswith("DFFASRHQN")]
    report.check(not non_scan, f"every flop but the asynchronous-reset stages is a scan flop ({len(non_scan)} are not)")

    scan_enable_loads = len(design.nets.get(net_of_pin.get(("PIN", "scan_en"), ""), [])) - 1
    report.check(0 < scan_enable_loads <= 64, f"scan_en drives a buffer tree ({scan_enable_loads} loads at the port)")

    domains = []
    for index, chain, _ in chains:
        owners = {domain(instance) for instance in chain}
        report.check(len(owners) == 1 and None not in owners, f"chain {index} keeps to one clock ({sorted(map(str, owners))})")
        domains.append((owners.pop() if len(owners) == 1 else None, len(chain)))
        if chain:
            last = chain[-1]
            foreign = source_domains(net_of_pin[(last, "D")]) - {domain(last)}
            report.check(not foreign, f"chain {index} does not end on a synchroniser's first stage ({last})")
    l2_chains = [length for owner, length in domains if owner == "clk_l2"]
    core_lengths = [length for owner, length in domains if owner == "clk_core"]
    report.check(len(l2_chains) == 1 and len(core_lengths) == 15,
                 f"one clk_l2 chain and 15 clk_core chains ({len(l2_chains)} and {len(core_lengths)})")
    if core_lengths:
        report.check(max(core_lengths) - min(core_lengths) <= 1,
                     f"clk_core chains balanced ({min(core_lengths)} to {max(core_lengths)})")


def check_layers(design, layers, settings, report):
    routing = [name for name, layer in layers.items() if layer.kind == "ROUTING"]
    report.check(max(layer_number(name) for name in routing) <= TOP_LAYER,
                 f"technology routing layers {' '.join(routing)}")
    used = {layer for _, layer, *_ in design.special_wires} | design.net_layers \
        | {pin.layer for pin in design.pins.values()} | {track[4] for track in design.tracks}
    above = sorted(layer for layer in used if layer_number(layer) > TOP_LAYER)
    report.check(not above, "no wire, pin or track above M7" + ("" if not above else f" ({' '.join(above)})"))
    for path in settings:
        with open(path) as handle:
            text = handle.read()
        for name, value in re.findall(r"set\s+(max_routing_layer|min_clock_layer|min_routing_layer)\s+(\S+)", text):
            report.check(layer_number(value) <= TOP_LAYER, f"{path}: {name} {value}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--utilisation-tolerance", type=float, default=0.5)
    parser.add_argument("--scan", action="store_true", help="the chains are stitched")
    args = parser.parse_args()

    layers, macros = read_lef(args.lef)
    design = Def(args.def_file)
    report = Report()

    from check_utilisation import utilisation
    stdcell, physical, macro_area, core_area = utilisation(design, macros)
    percent = 100.0 * (stdcell + macro_area) / core_area
    report.check(abs(percent - TARGET_UTILISATION) <= args.utilisation_tolerance,
                 f"utilisation {percent:.2f}% against {TARGET_UTILISATION}%")
    left, bottom, right, top = design.core()
    aspect = (right - left) / (top - bottom)
    report.check(abs(aspect - 1.25) < 0.005, f"core {design.um(right - left):.3f} x {design.um(top - bottom):.3f} um, "
                 f"width {aspect:.4f} times height")

    placed = check_macros(design, macros, report)
    check_keepouts(design, placed, report)
    check_pins(design, placed, report)
    if args.scan:
        check_scan(design, macros, report)
    check_layers(design, layers, args.settings, report)

    print(f"floorplan: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
