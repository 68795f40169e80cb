"""Reading a block's Liberty timing model: pins, arcs and their tables at a given slew and load."""

import bisect
import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise ValueError("liberty: cannot read at offset %d: %r" % (position, text[position:position + 40]))
        position = match.end()
        comment, string, continuation, punctuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif punctuation is not None:
            yield ("punct", punctuation)
        elif word is not None:
            yield ("word", word)


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ValueError("liberty: unexpected end of file")
        token = stream[index]
        index += 1
        if expected is not None and token != ("punct", expected):
            raise ValueError("liberty: expected %r, found %r" % (expected, token[1]))
        return token

    def statement(parent):
        kind, name = take()
        if kind != "word":
            raise ValueError("liberty: expected a name, found %r" % name)
        kind, mark = take()
        if mark == ":":
            words = []
            while stream[index] != ("punct", ";"):
                words.append(take()[1])
            take(";")
            parent.attributes[name] = " ".join(words)
            return
        if mark != "(":
            raise ValueError("liberty: expected ':' or '(' after %s" % name)
        args = []
        while stream[index] != ("punct", ")"):
            token = take()
            if token != ("punct", ","):
                args.append(token[1])
        take(")")
        if index < len(stream) and stream[index] == ("punct", "{"):
            take("{")
            group = Group(name, args)
            while stream[index] != ("punct", "}"):
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if index < len(stream) and stream[index] == ("punct", ";"):
                take(";")
            parent.complex.setdefault(name, []).append(args)

    root = Group("root", [])
    while index < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("liberty: %d library groups" % len(libraries))
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    """A lookup table with its template's variables; values outside the index are extrapolated."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            own = group.complex.get("index_%d" % axis)
            shared = template.complex.get("index_%d" % axis) if template else None
            variable = template.attributes.get("variable_%d" % axis) if template else None
            if own or shared:
                self.variables.append(variable)
                self.indices.append(numbers(" ".join((own or shared)[0])))
        self.values = numbers(" ".join(" ".join(row) for row in group.complex["values"]))
        if not self.indices:
            self.variables, self.indices = [None], [[0.0]]
        size = 1
        for index in self.indices:
            size *= len(index)
        if size != len(self.values):
            raise ValueError("liberty: table %s holds %d values for %d points" % (group.kind, len(self.values), size))

    def at(self, **point):
        coordinates = []
        for variable, index in zip(self.variables, self.indices):
            coordinates.append(point.get(variable, 0.0) if variable else index[0])
        return self._interpolate(coordinates, 0, 0)

    def _interpolate(self, coordinates, axis, offset):
        index = self.indices[axis]
        stride = 1
        for later in self.indices[axis + 1:]:
            stride *= len(later)
        if axis == len(self.indices) - 1:
            def value(position):
                return self.values[offset + position]
        else:
            def value(position):
                return self._interpolate(coordinates, axis + 1, offset + position * stride)
        if len(index) == 1:
            return value(0)
        upper = min(max(bisect.bisect_left(index, coordinates[axis]), 1), len(index) - 1)
        low, high = index[upper - 1], index[upper]
        share = (coordinates[axis] - low) / (high - low)
        return value(upper - 1) + (value(upper) - value(upper - 1)) * share


class Arc:
    def __init__(self, group, templates):
        self.related = group.attributes.get("related_pin", "")
        self.type = group.attributes.get("timing_type", "combinational")
        self.sense = group.attributes.get("timing_sense", "")
        self.early = "sdf_cond" in group.attributes
        self.tables = {table.kind: Table(table, templates) for table in group.groups if "values" in table.complex}


class Pin:
    def __init__(self, group, templates):
        self.name = group.args[0]
        self.direction = group.attributes.get("direction", "")
        self.attributes = group.attributes
        self.arcs = [Arc(timing, templates) for timing in group.find("timing")]


class Model:
    def __init__(self, path):
        with open(path) as file:
            self.first_line = file.readline().rstrip("\n")
            text = self.first_line + "\n" + file.read()
        library = parse(text)
        self.library = library
        self.name = library.args[0] if library.args else ""
        templates = {template.args[0]: template for template in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError("liberty: %s holds %d cells, not one" % (path, len(cells)))
        self.cell = cells[0].args[0]
        self.pins = {}
        for pin in cells[0].find("pin"):
            self.pins[pin.args[0]] = Pin(pin, templates)
        for bus in cells[0].find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.args[0]] = Pin(pin, templates)


def table_values(arc, kinds, **point):
    return [arc.tables[kind].at(**point) for kind in kinds if kind in arc.tables]


CONSTRAINT = ("rise_constraint", "fall_constraint")
DELAY = ("cell_rise", "cell_fall")


def figures(model, load):
    """The model's figures as the port check names them, at ideal input slews and the given external load.

    A timer loads an output with the pin's own capacitance, which the model gives as the block's wire
    to the pin, on top of the external load, so the delay tables are read at their sum."""
    result = {}

    def keep(key, values, pick):
        if values:
            value = pick(values)
            result[key] = pick([result[key], value]) if key in result else value

    for name, pin in model.pins.items():
        ideal = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": load + float(pin.attributes.get("capacitance", 0))}
        for arc in pin.arcs:
            if arc.type == "setup_rising":
                keep(("setup", name, arc.related), table_values(arc, CONSTRAINT, **ideal), max)
            elif arc.type == "hold_rising":
                keep(("hold", name, arc.related), table_values(arc, CONSTRAINT, **ideal), max)
            elif arc.type == "rising_edge":
                kind = "output_min" if arc.early else "output_max"
                keep((kind, name, arc.related), table_values(arc, DELAY, **ideal), min if arc.early else max)
            elif arc.type == "combinational":
                kind = "through_min" if arc.early else "through_max"
                keep((kind, arc.related, name), table_values(arc, DELAY, **ideal), min if arc.early else max)
            elif arc.type in ("max_clock_tree_path", "min_clock_tree_path"):
                values = table_values(arc, ("cell_rise",), **ideal)
                if values:
                    result[(arc.type, name)] = values[0]
    return result
