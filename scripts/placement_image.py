#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from layout import Def, PHYSICAL_CELLS, placed_size, read_lef

UNITS = [
    ("ingress", "#4477aa", r"u_ingress_front\.|u_ingress_back\.|g_fifo\["),
    ("dispatcher", "#ee7733", r"u_dispatcher\."),
    ("engines", "#228833", r"g_engine\["),
    ("write master", "#aa3377", r"u_axi_write_master\."),
    ("reorder manager", "#66ccee", r"u_reorder_manager\."),
    ("descriptor pool", "#ccbb44", r"u_descriptor_pool\."),
    ("delivery", "#ee6677", r"u_delivery\."),
]
OTHER = len(UNITS)
OTHER_NAME = "clock tree, repair, other"
OTHER_COLOUR = "#b4b4b4"

# flat logic takes the unit of the registers it is wired to
INFERRED = re.compile(r"^(_\d+_|remap\d+)$")
# repair buffers pass a unit on to their neighbours but are drawn grey
RELAY = re.compile(r"^(hold|rebuffer|max_length|load_slew|wire|input|output)\d+$")
# nets wider than this (resets, enables, selects) join unrelated logic
FANOUT_LIMIT = 24

# name pattern, label and owning unit of each macro group
MACRO_GROUPS = [
    (r"g_fifo\[(\d+)\]", "FIFO {}", 0),
    (r"u_context_(high|low)", "context {}", 4),
    (r"u_way(\d+)", "directory way {}", 4),
    (r"g_bank\[(\d+)\]", "pool bank {}", 5),
]

BIN_UM = 1.08
MARGIN_UM = 4.0
TEXT_UM = 4.6
NARROW_MACRO_UM = 10.0
NARROW_TEXT_UM = 3.6


def plain(name):
    return name.replace("\\", "")


def seed_unit(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def assign_units(design, cell_masters):
    names = [name for name, component in design.components.items()
             if component.master in cell_masters and not PHYSICAL_CELLS.match(component.master)]
    index_of = {name: index for index, name in enumerate(names)}
    unit = [None] * len(names)
    kind = [""] * len(names)
    for index, name in enumerate(names):
        short = plain(name)
        unit[index] = seed_unit(short)
        if unit[index] is not None:
            kind[index] = "seed"
        elif INFERRED.match(short):
            kind[index] = "inferred"
        elif RELAY.match(short):
            kind[index] = "relay"
    open_kinds = ("inferred", "relay")

    neighbours = [[] for _ in names]
    for connections in design.nets.values():
        members = [index_of[cell] for cell, _ in connections if cell in index_of]
        if len(members) < 2 or len(members) > FANOUT_LIMIT:
            continue
        for member in members:
            if kind[member] in open_kinds:
                neighbours[member].extend(other for other in members if other != member)

    # spread out from the registers one ring of neighbours at a time, by majority
    frontier = {index for index in range(len(names)) if kind[index] in open_kinds and
                any(unit[other] is not None for other in neighbours[index])}
    while frontier:
        changes = {}
        for index in frontier:
            votes = Counter(unit[other] for other in neighbours[index] if unit[other] is not None)
            changes[index] = max(votes.items(), key=lambda item: (item[1], -item[0]))[0]
        for index, value in changes.items():
            unit[index] = value
        frontier = {other for index in changes for other in neighbours[index]
                    if unit[other] is None and kind[other] in open_kinds}

    result = {}
    for index, name in enumerate(names):
        shown = kind[index] in ("seed", "inferred") and unit[index] is not None
        result[name] = unit[index] if shown else OTHER
    unknown = sum(1 for index in range(len(names)) if kind[index] == "inferred" and unit[index] is None)
    return result, unknown


def text_region(text, height, dbu):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, dbu, height / generator.dheight())


def tint(colour, amount):
    channels = [int(colour[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{round(value + (255 - value) * amount):02x}" for value in channels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800, help="pixels")
    parser.add_argument("--output", required=True)
    parser.add_argument("--mark-new-since", help="a DEF of the start of an ECO: cells that it lacks are marked")
    parser.add_argument("--mark-prefix", help="cells whose names begin so are marked, such as the spare cells")
    args = parser.parse_args()

    _, masters = read_lef(args.lef)
    design = Def(args.def_file)
    missing = {component.master for component in design.components.values()} - set(masters)
    if missing:
        sys.exit("placement_image: no LEF for " + ", ".join(sorted(missing)))
    units = design.units
    dbu = 1.0 / units
    left, bottom, right, top_edge = design.die

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("placement")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[name])

    # cells in bins, each bin in the colour of the unit with most area in it
    cell_masters = {name for name, master in masters.items() if master.kind.startswith("CORE")}
    unit_of, unknown = assign_units(design, cell_masters)
    step = round(BIN_UM * units)
    area = {}
    counts = Counter()
    for name, unit in unit_of.items():
        component = design.components[name]
        width, height = placed_size(masters[component.master], component.orient, units)
        key = ((component.x + width // 2 - left) // step, (component.y + height // 2 - bottom) // step)
        area.setdefault(key, Counter())[unit] += width * height
        counts[unit] += 1
    bins = {unit: db.Region() for unit in range(OTHER + 1)}
    for (column, row), shares in area.items():
        if sum(shares.values()) < 0.15 * step * step:
            continue
        unit = max(shares.items(), key=lambda item: item[1])[0]
        x = left + column * step
        y = bottom + row * step
        bins[unit].insert(db.Box(x, y, x + step, y + step))
    for unit, region in bins.items():
        shapes(f"unit{unit}").insert(region.merged())

    # macros, tinted by owner and named
    for component in design.components.values():
        master = masters[component.master]
        if not master.kind.startswith("BLOCK"):
            continue
        width, height = placed_size(master, component.orient, units)
        box = db.Box(component.x, component.y, component.x + width, component.y + height)
        short = plain(component.name)
        for pattern, label, owner in MACRO_GROUPS:
            match = re.search(pattern, short)
            if match:
                break
        else:
            sys.exit(f"placement_image: no group for macro {short}")
        shapes(f"macro{owner}").insert(box)
        size = NARROW_TEXT_UM if master.width < NARROW_MACRO_UM else TEXT_UM
        text = text_region(label.format(match.group(1)), size, dbu)
        bounds = text.bbox()
        centre = box.center()
        upright = db.Trans(1, False, centre.x + (bounds.top + bounds.bottom) // 2,
                           centre.y - (bounds.left + bounds.right) // 2)
        shapes("label").insert(text.transformed(upright))

    # m7 straps
    for _, wire_layer, width, x1, y1, x2, y2 in design.special_wires:
        if wire_layer == "M7":
            half = width // 2
            shapes("strap").insert(db.Box(min(x1, x2) - half, min(y1, y2) - half,
                                          max(x1, x2) + half, max(y1, y2) + half))

    # pins as ticks outside the die edge, because at this scale a pin is smaller than a pixel
    tick = round(2.0 * units)
    half = round(0.5 * units)
    for pin in design.pins.values():
        if pin.name in ("VDD", "VSS"):
            continue
        side = min((pin.x - left, "west"), (right - pin.x, "east"),
                   (pin.y - bottom, "south"), (top_edge - pin.y, "north"))[1]
        if side == "west":
            box = db.Box(left - tick, pin.y - half, left, pin.y + half)
        elif side == "east":
            box = db.Box(right, pin.y - half, right + tick, pin.y + half)
        elif side == "south":
            box = db.Box(pin.x - half, bottom - tick, pin.x + half, bottom)
        else:
            box = db.Box(pin.x - half, top_edge, pin.x + half, top_edge + tick)
        shapes("pin").insert(box)
    shapes("die").insert(db.Box(left, bottom, right, top_edge))

    # cells that the eco added, each drawn at least a bin wide so that it shows
    marked = 0
    if args.mark_new_since or args.mark_prefix:
        start = Def(args.mark_new_since) if args.mark_new_since else None
        for name, component in design.components.items():
            if start is not None and name in start.components or component.master not in cell_masters \
                    or PHYSICAL_CELLS.match(component.master):
                continue
            if args.mark_prefix and not name.startswith(args.mark_prefix):
                continue
            width, height = placed_size(masters[component.master], component.orient, units)
            x = component.x + width // 2
            y = component.y + height // 2
            shapes("eco").insert(db.Box(x - step // 2, y - step // 2, x + step // 2, y + step // 2))
            marked += 1
        if marked == 0:
            sys.exit("placement_image: no cell to mark")

    # legend
    entries = [(f"unit{index}", name) for index, (name, _, _) in enumerate(UNITS)]
    entries += [(f"unit{OTHER}", OTHER_NAME), ("strap", "M7 supply straps"), ("pin", "I/O pins")]
    if marked:
        entries.append(("eco", "spare cells" if args.mark_prefix else "cells added by the ECO"))
    per_row = 4
    column_width = (right - left) // per_row
    row_height = round(1.9 * TEXT_UM * units)
    swatch = round(TEXT_UM * units)
    for position, (name, label) in enumerate(entries):
        x = left + (position % per_row) * column_width
        y = bottom - round(MARGIN_UM * units) - (position // per_row + 1) * row_height
        shapes(name).insert(db.Box(x, y, x + swatch, y + swatch))
        text = text_region(label, TEXT_UM, dbu)
        shapes("label").insert(text.moved(x + round(1.5 * swatch) - text.bbox().left, y - text.bbox().bottom))

    # fill, frame and frame width of each layer
    styles = {"strap": ("#dfe4ee", "#c6cedc", 0), "die": (None, "#202020", 1),
              "pin": ("#101010", "#101010", 0), "label": ("#101010", "#101010", 0),
              "eco": ("#d40000", "#d40000", 0)}
    for unit in range(OTHER + 1):
        colour = UNITS[unit][1] if unit < OTHER else OTHER_COLOUR
        styles[f"unit{unit}"] = (colour, colour, 0)
    for owner in {group[2] for group in MACRO_GROUPS}:
        styles[f"macro{owner}"] = (tint(UNITS[owner][1], 0.78), "#303030", 2)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # later layers are drawn on top, so the straps show over the macros and in the gaps only
    order = [name for name in layers if name.startswith("macro")] + ["strap"] + \
            [f"unit{unit}" for unit in range(OTHER + 1)] + (["eco"] if marked else []) + ["die", "pin", "label"]
    for name in order:
        fill, frame, width = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.frame_color = int(frame[1:], 16)
        if fill:
            node.fill_color = int(fill[1:], 16)
            node.dither_pattern = 0
        else:
            node.dither_pattern = 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    extent = top.bbox().enlarged(round(MARGIN_UM * units))
    height = round(args.width * extent.height() / extent.width())
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, extent.to_dtype(dbu), False)

    for unit in range(OTHER + 1):
        name = UNITS[unit][0] if unit < OTHER else OTHER_NAME
        print(f"{name:<28} {counts[unit]:>7} cells")
    print(f"{'flat logic of no unit':<28} {unknown:>7} cells, drawn grey")
    if marked:
        print(f"{'spare cells' if args.mark_prefix else 'added by the eco':<28} {marked:>7} cells, marked")
    print(f"placement_image: {sum(counts.values())} cells, {args.width} x {height} px, {args.output}")


if __name__ == "__main__":
    main()
