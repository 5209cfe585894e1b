# -----------------------------------------------------------------------------
# layout_files.py: reader for DEF, LEF and flow settings
# -----------------------------------------------------------------------------

import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
]


def plain(name):
    """A netlist name without its escapes."""
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

def read_settings(path):
    """The 'set NAME VALUE' lines of a settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                settings[match.group(1)] = value[1:-1].split()
                continue
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}


def read_lef(paths):
    """Masters with size, class and the rectangles of their pins."""
    masters = {}
    layer_directions = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        layer_name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and master is None and len(words) == 2:
                    layer_name = words[1]
                elif words[0] == "DIRECTION" and master is None and layer_name:
                    layer_directions[layer_name] = words[1]
                elif words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = []
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    box = [float(value) for value in words[1:5]]
                    master.pins[pin].append((layer, box))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters, layer_directions


def platform_masters(extra_lefs=()):
    paths = [os.path.join(LEF_DIR, name) for name in PLATFORM_LEFS]
    return read_lef(paths + list(extra_lefs))


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Component:
    def __init__(self, name, master, x, y, orientation, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation
        self.status = status


class Pin:
    def __init__(self, name, net, direction):
        self.name = name
        self.net = net
        self.direction = direction
        self.layers = set()
        self.x = None
        self.y = None
        self.special = False


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = {}
        self.special_layers = {}
        self.declared = {}


def statements(lines):
    """DEF statements of a section, each as a list of words."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";") and not word.endswith("\\;"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


def points(words):
    """The ( x y ) pairs among the words, with '*' for a repeated value."""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            found.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return found


def read_def(path):
    design = Design()
    with open(path) as handle:
        lines = handle.read().split("\n")

    sections = {}
    section = None
    start = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        if section is None:
            for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                if stripped.startswith(name + " "):
                    section = name
                    start = number + 1
                    count = re.match(r"\w+\s+(\d+)", stripped)
                    if count:
                        design.declared[name] = int(count.group(1))
            if stripped.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design.die = values[:4]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                design.units = float(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9])))
        elif stripped == "END " + section:
            sections[section] = lines[start:number]
            section = None

    for words in statements(sections.get("COMPONENTS", [])):
        if words[0] != "-":
            continue
        location = points(words)
        status = None
        for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
            if "+" in words and keyword in words:
                status = keyword
        x = y = None
        orientation = None
        if location:
            x, y = (int(value) for value in location[0])
            close = words.index(")", words.index("("))
            orientation = words[close + 1]
        design.components[words[1]] = Component(words[1], words[2], x, y, orientation, status)

    for words in statements(sections.get("PINS", [])):
        if words[0] != "-":
            continue
        pin = Pin(words[1], words[words.index("NET") + 1], None)
        if "DIRECTION" in words:
            pin.direction = words[words.index("DIRECTION") + 1]
        pin.special = "SPECIAL" in words
        for index, word in enumerate(words):
            if word == "LAYER":
                pin.layers.add(words[index + 1])
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                pin.x = int(words[index + 2])
                pin.y = int(words[index + 3])
        design.pins[pin.name] = pin

    for words in statements(sections.get("BLOCKAGES", [])):
        if words[0] == "-" and words[1] == "PLACEMENT":
            corners = [(int(x), int(y)) for x, y in points(words)]
            design.blockages.append(("SOFT" in words, corners[0] + corners[1]))

    for words in statements(sections.get("NETS", [])):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[words[1]] = connections
        layers = set()
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                layers.add(words[position + 1])
        if layers:
            design.net_layers[words[1]] = layers

    for words in statements(sections.get("SPECIALNETS", [])):
        if words[0] != "-":
            continue
        layers = set()
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                layers.add(words[position + 1])
        design.special_layers[words[1]] = layers
    return design
