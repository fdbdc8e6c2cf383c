#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


class Instance:
    def __init__(self, match):
        self.cell = match.group(1)
        self.name = match.group(2)
        self.span = match.span()
        self.pins = dict(PIN.findall(match.group(3)))

    def text(self, pins):
        body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        return f" {self.cell} {self.name} ({body});"


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = [Instance(match) for match in INSTANCE.finditer(self.text)
                          if "_ASAP7_75t_" in match.group(1) or match.group(1).startswith("fake")]
        self.by_name = {instance.name: instance for instance in self.instances}
        self.readers = {}
        for instance in self.instances:
            for pin, net in instance.pins.items():
                self.readers.setdefault(net, []).append((instance, pin))

    def driver(self, net):
        for instance in self.instances:
            for pin, connected in instance.pins.items():
                if connected == net and pin in ("Y", "QN", "H", "L"):
                    return instance
        raise SystemExit(f"no cell drives {net}")

    def next_stage(self, net):
        # repair may put buffers or inverter pairs between two stages
        found = []
        nets = [net]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for instance, pin in self.readers.get(net, []):
                if pin == "SI":
                    found.append(instance)
                elif pin == "A" and instance.cell.startswith(("BUF", "HB", "INV", "CKINV")):
                    following = instance.pins["Y"]
                    if following not in seen:
                        seen.add(following)
                        nets.append(following)
        if len(found) > 1:
            raise SystemExit(f"{net} reaches {len(found)} scan inputs")
        return found[0] if found else None

    def chain(self, index):
        flops = []
        flop = self.next_stage(f"scan_in[{index}]")
        while flop is not None:
            flops.append(flop)
            flop = self.next_stage(flop.pins["QN"])
        return flops

    def write(self, path, changes, declarations=(), additions=()):
        pieces = []
        position = 0
        for instance in sorted((self.by_name[name] for name in changes), key=lambda item: item.span[0]):
            pins = dict(instance.pins)
            for pin, net in changes[instance.name].items():
                pins[pin] = net
            pieces.append(self.text[position:instance.span[0]])
            pieces.append(instance.text(pins))
            position = instance.span[1]
        pieces.append(self.text[position:])
        text = "".join(pieces)
        if declarations:
            first_wire = text.index("\n wire ")
            text = text[:first_wire] + "".join(f"\n wire {name};" for name in declarations) + text[first_wire:]
        if additions:
            end = text.rindex("endmodule")
            text = text[:end] + "".join(line + "\n" for line in additions) + text[end:]
        Path(path).write_text(text)


def read_chains(path):
    lines = Path(path).read_text().splitlines()
    chains = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 5:
            chains[int(fields[0])] = int(fields[2])
    return lines, chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--control-output", default="axi_bready")
    args = parser.parse_args()
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(args.netlist)
    table, lengths = read_chains(args.chains)
    chains = {index: netlist.chain(index) for index in lengths}
    for index, flops in chains.items():
        if len(flops) < 8:
            raise SystemExit(f"chain {index}: traced only {len(flops)} flops from scan_in[{index}]")
    table_text = "\n".join(table) + "\n"

    def emit(name, failing, changes, table_text=table_text, **extra):
        netlist.write(output / f"{name}.v", changes, **extra)
        (output / f"{name}.chains.txt").write_text(table_text)
        (output / f"{name}.expect").write_text("".join(line + "\n" for line in failing))
        print(f"bad netlists: {name}: {', '.join(failing)}")

    def scan_failure(index):
        return f"scan shift: chain {index} does not shift"

    # pairs of chains of one length, so a swap keeps every length
    by_length = {}
    for index in sorted(chains):
        by_length.setdefault(len(chains[index]), []).append(index)
    pairs = [group[i:i + 2] for group in by_length.values() for i in range(0, len(group) - 1, 2)]
    if len(pairs) < 2:
        raise SystemExit("fewer than two pairs of chains of equal length")
    used = {index for pair in pairs[:2] for index in pair}
    others = [index for index in sorted(chains) if index not in used]

    # two whole chains swapped at their inputs
    first, second = pairs[0]
    a, b = chains[first][0], chains[second][0]
    emit("scan_swapped", [scan_failure(first), scan_failure(second)],
         {a.name: {"SI": b.pins["SI"]}, b.name: {"SI": a.pins["SI"]}})

    # two chains crossed half way
    first, second = pairs[1]
    a, b = chains[first][len(chains[first]) // 2], chains[second][len(chains[second]) // 2]
    emit("scan_crossed", [scan_failure(first), scan_failure(second)],
         {a.name: {"SI": b.pins["SI"]}, b.name: {"SI": a.pins["SI"]}})

    # one scan input left open
    index = others[0]
    flop = chains[index][len(chains[index]) // 3]
    emit("scan_cut", [scan_failure(index)], {flop.name: {"SI": ""}})

    # one scan input on a tie-low cell
    index = others[1]
    tie = next(instance for instance in netlist.instances if instance.cell.startswith("TIELO"))
    flop = chains[index][len(chains[index]) // 2]
    emit("scan_stuck", [scan_failure(index)], {flop.name: {"SI": tie.pins["L"]}})

    # one flop bypassed, so a stage short and the polarity turned
    index = others[2]
    position = len(chains[index]) // 2
    skipped, following = chains[index][position], chains[index][position + 1]
    emit("scan_short", [scan_failure(index)], {following.name: {"SI": skipped.pins["SI"]}})

    # an inverter between two stages turns the polarity alone
    index = others[3]
    flop = chains[index][len(chains[index]) // 4]
    emit("scan_inverted", [scan_failure(index)], {flop.name: {"SI": "bad_scan_inverted"}},
         declarations=["bad_scan_inverted"],
         additions=[f" INVx2_ASAP7_75t_L bad_scan_inverter (.A({flop.pins['SI']}),\n"
                    f"    .Y(bad_scan_inverted));"])

    # the netlist as built against a table one flop short
    index = others[4]
    longer = [table[0]] + [re.sub(r"^(\d+ \S+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - 1), line)
                           if line.split()[0] == str(index) else line for line in table[1:]]
    emit("scan_long", [scan_failure(index)], {}, table_text="\n".join(longer) + "\n")

    # a control output whose driver has lost its inputs
    driver = netlist.driver(args.control_output)
    cut = {pin: "" for pin, net in driver.pins.items() if net != args.control_output}
    emit("four_state_cut", [f"four state: {args.control_output} unknown"], {driver.name: cut})


if __name__ == "__main__":
    main()
