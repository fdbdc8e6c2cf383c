import gzip
import re
from dataclasses import dataclass, field


@dataclass
class Macro:
    name: str
    width: float
    height: float
    kind: str
    pins: dict = field(default_factory=dict)
    directions: dict = field(default_factory=dict)


@dataclass
class Layer:
    name: str
    kind: str
    direction: str = ""
    width: float = 0.0
    spacing: float = 0.0


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Pin:
    name: str
    direction: str
    layer: str
    x: int
    y: int
    box: tuple


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_lef(paths):
    layers = {}
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"TYPE\s+(\w+)", body)
            layer = Layer(name, kind.group(1) if kind else "")
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M)
            layer.direction = direction.group(1) if direction else ""
            layer.width = float(width.group(1)) if width else 0.0
            layer.spacing = float(spacing.group(1)) if spacing else 0.0
            layers[name] = layer
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            macro = Macro(name, float(size.group(1)), float(size.group(2)),
                          kind.group(1) if kind else "")
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                macro.directions[pin_name] = direction.group(1) if direction else ""
                shapes = []
                for layer_name, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]+;)+)", pin_body):
                    for rect in re.findall(r"RECT\s+([^;]+);", rects):
                        shapes.append((layer_name, tuple(float(v) for v in rect.split())))
                macro.pins[pin_name] = shapes
            macros[name] = macro
    return layers, macros


class Def:
    def __init__(self, path):
        text = read_text(path)
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]+);", text).group(1))]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
        self.rows = []
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((name, site, int(x), int(y), orient, int(count_x), int(count_y), int(step_x), int(step_y)))
        self.tracks = []
        for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
            axis, start, count, step, layers = match.groups()
            for layer in layers.split():
                self.tracks.append((axis, int(start), int(count), int(step), layer))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if placed:
                status, x, y, orient = placed.groups()
                self.components[name] = Component(name, master, status, int(x), int(y), orient)
            else:
                self.components[name] = Component(name, master, "UNPLACED", 0, 0, "N")
        self.pins = {}
        section = self.section(text, "PINS")
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET(.*?);", section, re.S):
            name, rest = match.groups()
            direction = re.search(r"DIRECTION\s+(\w+)", rest)
            layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            placed = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            if layer and placed:
                box = tuple(int(v) for v in layer.groups()[1:])
                self.pins[name] = Pin(name, direction.group(1) if direction else "", layer.group(1),
                                      int(placed.group(2)), int(placed.group(3)), box)
        self.blockages = []
        section = self.section(text, "BLOCKAGES")
        for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
            self.blockages.append(tuple(int(v) for v in match.groups()))
        self.special_wires = []
        section = self.section(text, "SPECIALNETS")
        for net in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
            net_name, body = net.groups()
            for wire in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)\s+(\d+)((?:\s+\+\s+\w+\s+\w+)*)\s+"
                                    r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*(\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\))?", body):
                layer, width = wire.group(1), int(wire.group(2))
                x1, y1 = int(wire.group(4)), int(wire.group(5))
                if wire.group(6) is None:
                    continue
                x2 = x1 if wire.group(7) == "*" else int(wire.group(7))
                y2 = y1 if wire.group(8) == "*" else int(wire.group(8))
                self.special_wires.append((net_name, layer, width, x1, y1, x2, y2))
            for rect in re.finditer(r"RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                layer = rect.group(1)
                x1, y1, x2, y2 = (int(v) for v in rect.groups()[1:])
                if x2 - x1 >= y2 - y1:
                    self.special_wires.append((net_name, layer, y2 - y1, x1, (y1 + y2) // 2, x2, (y1 + y2) // 2))
                else:
                    self.special_wires.append((net_name, layer, x2 - x1, (x1 + x2) // 2, y1, (x1 + x2) // 2, y2))
        self.nets = {}
        self.net_layers = set()
        section = self.section(text, "NETS")
        for net in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
            net_name, body = net.groups()
            head = body.split("+", 1)[0]
            self.nets[net_name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", body):
                self.net_layers.add(layer)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def um(self, value):
        return value / self.units

    def core(self):
        boxes = [self.row_box(row) for row in self.rows]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def row_box(self, row, site_height=270):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = row
        return (x, y, x + count_x * step_x, y + site_height)


def placed_size(macro, orient, units):
    width = round(macro.width * units)
    height = round(macro.height * units)
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def transform(macro, orient, x, y, units):
    """Map a point of the macro's own frame to the placed design."""
    width = macro.width
    height = macro.height
    if orient == "N":
        px, py = x, y
    elif orient == "S":
        px, py = width - x, height - y
    elif orient == "FN":
        px, py = width - x, y
    elif orient == "FS":
        px, py = x, height - y
    elif orient == "W":
        px, py = height - y, x
    elif orient == "E":
        px, py = y, width - x
    elif orient == "FW":
        px, py = y, x
    elif orient == "FE":
        px, py = height - y, width - x
    else:
        raise ValueError(orient)
    return round(px * units), round(py * units)


def pin_centre(component, macro, pin, units):
    layer, rect = macro.pins[pin][0]
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    dx, dy = transform(macro, component.orient, x, y, units)
    return component.x + dx, component.y + dy


PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cell_areas(design, macros):
    stdcell = 0.0
    physical = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = macros.get(component.master)
        if master is None:
            raise SystemExit(f"no LEF for {component.master}")
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
        elif PHYSICAL_CELLS.match(component.master):
            physical += area
        else:
            stdcell += area
    return stdcell, physical, macro_area
