import os
import re
import sys


class RecordError(Exception):
    pass


def run(main):
    program = os.path.basename(sys.argv[0]).removesuffix(".py")
    try:
        main()
    except RecordError as error:
        print(f"{program}: FAIL {error}", file=sys.stderr)
        sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        raise RecordError(f"missing file {path}")
    if os.path.getsize(path) == 0:
        raise RecordError(f"empty file {path}")
    return path


# masters by name

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def flavour(master):
    match = FLAVOUR.search(master)
    return match.group(1) if match else None


def function(master):
    return FLAVOUR.sub("", master)


def is_standard(master):
    return flavour(master) is not None


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def is_scan_flop(master):
    return master.startswith("SDF")


def is_latch(master):
    return master.startswith(("DHL", "DLL"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def rtl_name(instance):
    """The instance name without the register suffix that synthesis appends."""
    return re.sub(r"\$_\w+_$", "", instance)


# LEF: sizes and pin directions

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for number, line in enumerate(open(need_file(path)), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                try:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise RecordError(f"{path}:{number}: cannot read the size of {name}: {line.strip()}")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not macros:
        raise RecordError(f"no macros in {', '.join(paths)}")
    return macros


def area(macros, master):
    if master not in macros or macros[master]["size"] is None:
        raise RecordError(f"no size for {master} in the LEF files")
    width, height = macros[master]["size"]
    return width * height


# DEF components

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


def unescape(name):
    return name.replace("\\", "")


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
LOCATION = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def_components(path):
    components = []
    declared = None
    units = None
    inside = False
    statement = ""
    start = 0
    for number, line in enumerate(open(need_file(path)), 1):
        if not inside:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                try:
                    declared = int(line.split()[1])
                except (IndexError, ValueError):
                    raise RecordError(f"{path}:{number}: cannot read the component count: {line.strip()}")
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not statement:
            if not line.strip():
                continue
            start = number
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        match = COMPONENT.match(statement.strip())
        if not match:
            raise RecordError(f"{path}:{start}: cannot read component: {statement.strip()[:120]}")
        placed = LOCATION.search(match.group(3))
        if placed:
            status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
        elif "UNPLACED" in match.group(3):
            status, x, y, orient = "UNPLACED", None, None, None
        else:
            raise RecordError(f"{path}:{start}: cannot read the placement of {match.group(1)}")
        components.append(Component(unescape(match.group(1)), match.group(2), x, y, orient, status))
        statement = ""
    else:
        raise RecordError(f"{path}: no COMPONENTS section or no END COMPONENTS")
    if statement.strip():
        raise RecordError(f"{path}:{start}: component not closed: {statement.strip()[:120]}")
    if units is None:
        raise RecordError(f"{path}: no UNITS DISTANCE MICRONS line")
    if declared != len(components):
        raise RecordError(f"{path}: COMPONENTS declares {declared} but {len(components)} were read")
    return components, units


# structural Verilog

class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.cells = {}
        self.aliases = {}

    def port_bits(self, name):
        direction, high, low = self.ports[name]
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")
CONSTANT = re.compile(r"(\d*)'([bhd])([0-9a-fA-FxXzZ_]+)")


def bits_of(expression, module):
    """Net names of a connection, most significant bit first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise RecordError(f"{module.path}: cannot read concatenation {expression[:80]}")
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(bits_of(part, module))
        return bits
    if expression.startswith("\\"):
        name, _, rest = expression[1:].partition(" ")
        rest = rest.strip()
        if not rest:
            return [name]
        match = re.fullmatch(r"\[(\d+)\]", rest)
        if match:
            return [f"{name}[{match.group(1)}]"]
        raise RecordError(f"{module.path}: cannot read net {expression[:80]}")
    constant = CONSTANT.fullmatch(expression)
    if constant:
        width = int(constant.group(1)) if constant.group(1) else 1
        return ["const"] * width
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\s*:\s*(\d+)\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if IDENTIFIER.fullmatch(expression):
        if expression in module.ports:
            return module.port_bits(expression)
        return [expression]
    raise RecordError(f"{module.path}: cannot read net {expression[:80]}")


def read_verilog(path):
    text = strip_comments(open(need_file(path)).read())
    modules = {}
    found = list(re.finditer(r"\bmodule\s+(\\?\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S))
    if not found:
        raise RecordError(f"{path}: no module")
    for match in found:
        module = Module(match.group(1).lstrip("\\"), path)
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout)\b\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(.*)", statement, flags=re.S)
            if declaration:
                high = int(declaration.group(2)) if declaration.group(2) else None
                low = int(declaration.group(3)) if declaration.group(3) else None
                for name in split_top(declaration.group(4)):
                    module.ports[name.lstrip("\\").strip()] = (declaration.group(1), high, low)
                continue
            if re.match(r"(wire|reg|tri|supply0|supply1)\b", statement):
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if assignment:
                for target, source in zip(bits_of(assignment.group(1), module), bits_of(assignment.group(2), module)):
                    module.aliases[target] = source
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise RecordError(f"{path}: cannot read statement: {' '.join(statement.split())[:120]}")
            pins = {}
            for connection in split_top(instance.group(3)):
                pin = re.fullmatch(r"\.\s*(\w+)\s*\((.*)\)", connection, flags=re.S)
                if not pin:
                    raise RecordError(f"{path}: cannot read connection {connection[:80]} of {instance.group(2)}")
                pins[pin.group(1)] = bits_of(pin.group(2), module)
            name = instance.group(2).lstrip("\\")
            if name in module.cells:
                raise RecordError(f"{path}: instance {name} appears twice")
            module.cells[name] = Cell(name, instance.group(1), pins)
        modules[module.name] = module
    return modules


def resolve(module, net):
    for _ in range(64):
        if net not in module.aliases:
            return net
        net = module.aliases[net]
    raise RecordError(f"{module.path}: assignments loop at net {net}")


class Graph:
    """Drivers and loads of every net of one module, from the pin directions of the LEF views."""

    def __init__(self, module, macros):
        self.module = module
        self.drivers = {}
        self.loads = {}
        for name, (direction, high, low) in module.ports.items():
            for bit in module.port_bits(name):
                net = resolve(module, bit)
                if direction == "input":
                    self.drivers[net] = ("port", name, bit)
                else:
                    self.loads.setdefault(net, []).append(("port", name, bit))
        for cell in module.cells.values():
            if not cell.pins:
                continue
            if cell.master not in macros:
                raise RecordError(f"{module.path}: no LEF view of {cell.master} ({cell.name})")
            directions = macros[cell.master]["pins"]
            for pin, bits in cell.pins.items():
                names = pin_bit_names(pin, len(bits), directions)
                for bit_name, net in zip(names, bits):
                    direction = directions.get(bit_name)
                    if direction is None:
                        raise RecordError(f"{module.path}: {cell.master} has no pin {bit_name} ({cell.name})")
                    if net == "const":
                        continue
                    net = resolve(module, net)
                    if direction == "output":
                        if net in self.drivers:
                            raise RecordError(f"{module.path}: net {net} has two drivers, {cell.name} and {self.drivers[net][1]}")
                        self.drivers[net] = ("cell", cell.name, bit_name)
                    else:
                        self.loads.setdefault(net, []).append(("cell", cell.name, bit_name))

    def net(self, cell, pin):
        bits = self.module.cells[cell].pins.get(pin)
        if not bits or bits[0] == "const":
            return None
        return resolve(self.module, bits[0])


def pin_bit_names(pin, width, directions):
    if width == 1 and pin in directions:
        return [pin]
    indices = sorted((int(key[len(pin) + 1:-1]) for key in directions
                      if key.startswith(pin + "[") and key.endswith("]")), reverse=True)
    if len(indices) != width:
        return [pin] * width if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
    return [f"{pin}[{index}]" for index in indices]


def write_text(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def trace_back(graph, net, clock=False):
    """The first cell or port behind a net that is not a buffer or inverter, and the inversions on the way.

    With clock set, clock gates are passed through their clock input too.
    """
    module = graph.module
    inversions = 0
    for _ in range(256):
        if net is None:
            return ("open", None, inversions)
        driver = graph.drivers.get(net)
        if driver is None:
            return ("open", net, inversions)
        if driver[0] == "port":
            return ("port", driver[2], inversions)
        cell = module.cells[driver[1]]
        if is_buffer(cell.master):
            net = graph.net(cell.name, "A")
        elif is_inverter(cell.master):
            net = graph.net(cell.name, "A")
            inversions += 1
        elif clock and is_clock_gate(cell.master):
            net = graph.net(cell.name, "CLK")
        else:
            return ("cell", cell.name, inversions)
    raise RecordError(f"{module.path}: no end found behind net {net}")
