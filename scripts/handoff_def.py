"""Reading the parts of a routed DEF that the hand-off checks compare: die, pins, straps, cells and nets."""

import re

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def plain(name):
    """A DEF name without its escapes, as the netlist and LEF spell it."""
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.pins = {}
        self.straps = {}
        self.components = {}
        self.nets = {}


def statements(lines):
    """Statements of a section, each from its '-' to its ';'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        yield " ".join(current)


def read_pins(layout, text):
    for statement in statements(text):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = plain(words[1])
        direction = use = None
        shapes = []
        port_shapes = []
        placed = None
        orientation = "N"
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "DIRECTION":
                    direction = words[index + 2]
                elif key == "USE":
                    use = words[index + 2]
                elif key == "PORT":
                    if port_shapes or placed:
                        shapes.extend(place(port_shapes, placed, orientation))
                    port_shapes, placed, orientation = [], None, "N"
                elif key == "LAYER":
                    layer = words[index + 2]
                    numbers = [int(value) for value in words[index + 3:index + 13] if re.fullmatch(r"-?\d+", value)][:4]
                    port_shapes.append((layer, numbers))
                elif key in ("PLACED", "FIXED", "COVER"):
                    placed = (int(words[index + 3]), int(words[index + 4]))
                    orientation = words[index + 6]
            index += 1
        shapes.extend(place(port_shapes, placed, orientation))
        layout.pins[name] = {"direction": direction, "use": use, "shapes": shapes}


def place(port_shapes, placed, orientation):
    result = []
    for layer, (xl, yl, xh, yh) in port_shapes:
        if placed is None:
            corners = [(xl, yl), (xh, yh)]
        else:
            turn = ORIENTATIONS[orientation]
            corners = [tuple(a + b for a, b in zip(turn(x, y), placed)) for x, y in ((xl, yl), (xh, yh))]
        xs = sorted(point[0] for point in corners)
        ys = sorted(point[1] for point in corners)
        result.append((layer, xs[0], ys[0], xs[1], ys[1]))
    return result


def read_special(layout, text, layers):
    """Straight special wires on the given layers, as rectangles from their width and end points."""
    for statement in statements(text):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        net = plain(words[1])
        route = " ".join(words)
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)", route):
            layer, width = match.group(1), int(match.group(2))
            if layer not in layers:
                continue
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            half = width // 2
            if y1 == y2:
                box = (layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            layout.straps.setdefault(net, []).append(box)


def read_components(layout, text):
    for statement in statements(text):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            layout.components[plain(words[1])] = words[2]


def read_nets(layout, text):
    for statement in statements(text):
        connections = statement.split("+", 1)[0]
        words = connections.split()
        if not words or words[0] != "-":
            continue
        name = plain(words[1])
        terms = set()
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            terms.add(("PIN" if instance == "PIN" else plain(instance), plain(pin)))
        layout.nets[name] = terms


def read(path, want=("die", "pins")):
    """Sections named in want: die, pins, straps, components, nets."""
    layout = Layout()
    sections = {"PINS": [], "SPECIALNETS": [], "COMPONENTS": [], "NETS": []}
    wanted = {"pins": "PINS", "straps": "SPECIALNETS", "components": "COMPONENTS", "nets": "NETS"}
    keep = {wanted[name] for name in want if name in wanted}
    section = None
    with open(path) as file:
        for line in file:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in sections:
                    section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section in keep:
                sections[section].append(line)
    if "pins" in want:
        read_pins(layout, sections["PINS"])
    if "straps" in want:
        read_special(layout, sections["SPECIALNETS"], ("M8", "M9"))
    if "components" in want:
        read_components(layout, sections["COMPONENTS"])
    if "nets" in want:
        read_nets(layout, sections["NETS"])
    if layout.units is None or layout.die is None:
        raise SystemExit("%s: no UNITS or DIEAREA" % path)
    return layout
