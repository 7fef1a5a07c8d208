"""Readers for the DEF, LEF and flow settings that the layout checks share."""

import gzip
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTLINES = ("L", "rectangle")

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    cell_class: str = ""
    directions: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orientation: str = "N"
    status: str = ""


@dataclass
class Pin:
    name: str
    net: str
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)   # (layer, x0, y0, x1, y1) in microns
    status: str = ""


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)   # (instance or "PIN", pin)
    layers: set = field(default_factory=set)


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = []          # polygon points in microns
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []    # (kind, soft, component, x0, y0, x1, y1)
        self.special_layers = set()
        self.rows = []         # (x, y, sites, site width) in microns

    def box(self, component, masters):
        master = masters[component.master]
        width, height = master.width, master.height
        if ORIENTATIONS.get(component.orientation, "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            master = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master.cell_class = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.directions[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def read_layer_pitches(path):
    """Track pitch of each routing layer of a technology LEF, in microns."""
    pitches = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer is not None:
            pitches[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return pitches


def _statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path):
    layout = Layout()
    text = Path(path).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        layout.units = float(match.group(1))
    scale = layout.units

    match = re.search(r"DIEAREA(.*?);", text, re.S)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
    layout.die = [(int(x) / scale, int(y) / scale) for x, y in points]
    if len(layout.die) == 2:
        (x0, y0), (x1, y1) = layout.die
        layout.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        layout.rows.append((int(x) / scale, int(y) / scale, int(count), int(step) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for statement in _statements(section("COMPONENTS")):
        words = statement.lstrip("- ").split()
        component = Component(unescape(words[0]), words[1])
        placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            component.status = placed.group(1)
            component.x = int(placed.group(2)) / scale
            component.y = int(placed.group(3)) / scale
            component.orientation = placed.group(4)
        layout.components[component.name] = component

    for statement in re.split(r"\n\s*- ", "\n" + section("PINS")):
        statement = statement.strip().rstrip(";")
        if not statement:
            continue
        words = statement.split()
        pin = Pin(unescape(words[0]), unescape(words[words.index("NET") + 1]))
        use = re.search(r"\+ USE (\S+)", statement)
        if use:
            pin.use = use.group(1)
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                continue
            pin.status = placed.group(1)
            px, py = int(placed.group(2)), int(placed.group(3))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                pin.shapes.append((layer, (px + int(x0)) / scale, (py + int(y0)) / scale,
                                   (px + int(x1)) / scale, (py + int(y1)) / scale))
        layout.pins[pin.name] = pin

    for statement in re.split(r"\n\s*- ", "\n" + section("NETS")):
        statement = statement.strip().rstrip(";")
        if not statement:
            continue
        name = unescape(statement.split()[0])
        net = Net(name)
        head = statement.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            net.connections.append((unescape(instance), unescape(pin)))
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement):
            net.layers.add(layer)
        layout.nets[name] = net

    for statement in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", section("SPECIALNETS")):
        layout.special_layers.add(statement)

    for statement in _statements(section("BLOCKAGES")):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not rect:
            continue
        kind = "PLACEMENT" if "PLACEMENT" in statement else "LAYER"
        soft = "+ SOFT" in statement
        owner = re.search(r"\+ COMPONENT (\S+)", statement)
        x0, y0, x1, y1 = (int(v) / scale for v in rect.groups())
        layout.blockages.append((kind, soft, unescape(owner.group(1)) if owner else "", x0, y0, x1, y1))
    return layout


def read_settings(paths):
    """Reads the plain 'set name value' lines of the flow's settings."""
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*(;#.*)?$", line)
            if not match or "$" in match.group(2) or "[" in match.group(2).replace("\\[", ""):
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def settings_folders(value=None):
    """Folders of settings read after flow/settings, in order: FLOW_SETTINGS
    unless a value is given. Relative folders are taken from the checkout."""
    if value is None:
        value = os.environ.get("FLOW_SETTINGS", "")
    folders = []
    for name in value.split():
        folder = Path(name) if Path(name).is_absolute() else ROOT / name
        if not folder.is_dir():
            raise ValueError(f"settings folder {name} does not exist")
        folders.append(folder)
    return folders


def settings_files(names, folders, base=None):
    """Settings files by name as the flow reads them: each from the base
    folder, then from every folder that holds one of that name."""
    base = Path(base) if base is not None else ROOT / "flow/settings"
    paths = []
    for name in names:
        paths.append(base / f"{name}.tcl")
        paths += [folder / f"{name}.tcl" for folder in folders if (folder / f"{name}.tcl").is_file()]
    return paths


def read_flow_settings(names, folders, base=None):
    return read_settings(settings_files(names, folders, base))


def outline_of(settings):
    """Outline that the settings choose: L or rectangle."""
    shape = settings.get("outline")
    if shape not in OUTLINES:
        raise ValueError(f"the settings' outline is {shape or 'not set'}, not one of {', '.join(OUTLINES)}")
    return shape


def l_shape(die):
    """Corners of an L die with its notch in the northeast: x0, xn, x1, y0, yn, y1."""
    xs = sorted({round(x, 6) for x, _ in die})
    ys = sorted({round(y, 6) for _, y in die})
    if len(xs) != 3 or len(ys) != 3 or len(die) != 6:
        raise ValueError(f"die is not an L with a northeast notch: {die}")
    return xs[0], xs[1], xs[2], ys[0], ys[1], ys[2]


def rectangle(die):
    """Corners of a rectangular die in the order of l_shape, with an empty
    notch: x0, x1, x1, y0, y1, y1."""
    xs = sorted({round(x, 6) for x, _ in die})
    ys = sorted({round(y, 6) for _, y in die})
    if len(xs) != 2 or len(ys) != 2 or len(die) != 4:
        raise ValueError(f"die is not a rectangle: {die}")
    return xs[0], xs[1], xs[1], ys[0], ys[1], ys[1]


def outline(die, shape):
    """Corners x0, xn, x1, y0, yn, y1 of a die of the given outline. The
    die must have that outline."""
    readers = {"L": l_shape, "rectangle": rectangle}
    if shape not in readers:
        raise ValueError(f"unknown outline {shape}")
    try:
        return readers[shape](die)
    except ValueError as error:
        raise ValueError(f"{error}, but the settings' outline is {shape}") from None


def read_pin_list(path):
    """Pins of a pin list (scripts/pin_list.py): {port: (layer, x0, y0, x1,
    y1, status)}, corners in database units."""
    pins = {}
    for name, layer, x0, y0, x1, y1, status in re.findall(
            r"^\s*\{\{(\S+)\} (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)\}\s*$", Path(path).read_text(), re.M):
        pins[name] = (layer, int(x0), int(y0), int(x1), int(y1), status)
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2.0


def kit_lefs(platform_dir):
    platform = Path(platform_dir)
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeram_256x64.lef"]
    return [platform / "lef" / name for name in names]
