#!/usr/bin/env python3
"""Compare a block's LEF abstract with its routed DEF and netlist: outline, pins, supply straps, obstructions."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_def  # noqa: E402


def read_lef(path, units):
    macro = {"pins": {}, "obs": {}, "size": None, "origin": (0, 0), "name": None}
    pin = None
    layer = None
    in_obs = False
    in_port = False

    def dbu(value):
        return int(round(float(value) * units))

    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (dbu(words[1]), dbu(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (dbu(words[1]), dbu(words[2]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif key == "USE" and pin:
                pin["use"] = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [dbu(value) for value in words[1:5]]
                box = (layer, min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(box[1:])
                elif pin and in_port:
                    pin["shapes"].append(box)
                else:
                    raise SystemExit("%s:%d: RECT outside a port or OBS" % (path, number))
            elif key == "END":
                if len(words) > 1 and pin and words[1] == pin["name"]:
                    pin = None
                elif in_port and (len(words) == 1 or words[1] == ";"):
                    in_port = False
                elif in_obs and (len(words) == 1 or words[1] == ";"):
                    in_obs = False
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "FOREIGN", "SHAPE", "SYMMETRY",
                         "UNITS", "DATABASE"):
                continue
            else:
                raise SystemExit("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    if macro["name"] is None or macro["size"] is None:
        raise SystemExit("%s: no MACRO or SIZE" % path)
    return macro


def netlist_ports(path, module):
    """Port bits of one module, with their directions, from its declarations."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(module), text, flags=re.S)
    if not match:
        raise SystemExit("%s: no module %s" % (path, module))
    ports = {}
    for statement in match.group(1).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
        if not declaration:
            continue
        direction = declaration.group(1).upper()
        for name in declaration.group(4).split(","):
            name = name.strip().lstrip("\\").strip()
            if declaration.group(2) is None:
                ports[name] = direction
            else:
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
    if not ports:
        raise SystemExit("%s: module %s declares no ports" % (path, module))
    return ports


def open_area(die, covers):
    """Rectangles of the die that no cover touches."""
    xs = sorted({die[0], die[2]} | {min(max(x, die[0]), die[2]) for box in covers for x in (box[0], box[2])})
    free = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in covers if box[0] < right and box[2] > left)
        bottom = die[1]
        for low, high in spans:
            if low > bottom:
                free.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < die[3]:
            free.append((left, bottom, right, die[3]))
    return free


def covered(box, boxes):
    """Whether the union of boxes covers box."""
    return not open_area(box, [other for other in boxes if other[0] < box[2] and other[2] > box[0]
                               and other[1] < box[3] and other[3] > box[1]])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="oei_top")
    parser.add_argument("--covered", default="M1,M2,M3,M4,M5,M6,M7", help="layers that must be obstructed")
    parser.add_argument("--supply-layers", default="M8,M9")
    parser.add_argument("--clearance", type=float, required=True, help="um of opening allowed round a pin")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = handoff_def.read(args.def_file, want=("die", "pins", "straps"))
    units = layout.units
    macro = read_lef(args.lef, units)
    ports = netlist_ports(args.netlist, args.module)
    die = layout.die
    faults = []
    lines = ["abstract %s against %s and %s" % (args.lef, args.def_file, args.netlist)]

    def shift(box):
        return (box[0], box[1] - die[0], box[2] - die[1], box[3] - die[0], box[4] - die[1])

    # outline
    size = (die[2] - die[0], die[3] - die[1])
    if macro["name"] != args.module:
        faults.append("macro %s, not %s" % (macro["name"], args.module))
    if macro["size"] != size or macro["origin"] != (0, 0):
        faults.append("outline %s at origin %s, the DEF's die is %s" % (macro["size"], macro["origin"], size))
    lines.append("outline %.3f by %.3f um" % (macro["size"][0] / units, macro["size"][1] / units))

    # signal pins
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, direction in sorted(ports.items()):
        pin = signal_pins.get(name)
        if pin is None:
            faults.append("port %s has no pin" % name)
            continue
        if pin["direction"] != direction:
            faults.append("pin %s is %s, the port %s" % (name, pin["direction"], direction))
        placed = layout.pins.get(name)
        if placed is None:
            faults.append("port %s has no pin in the DEF" % name)
            continue
        if sorted(pin["shapes"]) != sorted(shift(shape) for shape in placed["shapes"]):
            faults.append("pin %s: %s in the abstract, %s in the DEF" % (name, sorted(pin["shapes"]),
                                                                       sorted(shift(shape) for shape in placed["shapes"])))
    for name in sorted(set(signal_pins) - set(ports)):
        faults.append("pin %s is no port of the netlist" % name)
    layers = {}
    for pin in signal_pins.values():
        for shape in pin["shapes"]:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
    lines.append("signal pins %d (%s)" % (len(signal_pins), ", ".join("%s %d" % item for item in sorted(layers.items()))))

    # supply pins, every strap of their net on the top layers
    supply_layers = args.supply_layers.split(",")
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] != use:
            faults.append("no %s pin %s" % (use.lower(), net))
            continue
        straps = sorted({shift(box) for box in layout.straps.get(net, [])})
        shapes = sorted(pin["shapes"])
        if not straps:
            faults.append("the DEF has no straps of %s on %s" % (net, args.supply_layers))
        for layer in supply_layers:
            if not any(shape[0] == layer for shape in shapes):
                faults.append("pin %s has no shape on %s" % (net, layer))
        if [shape for shape in shapes if shape[0] in supply_layers] != straps:
            faults.append("pin %s: %d shapes on %s, the DEF has %d straps" % (net, len(shapes), args.supply_layers, len(straps)))
        for shape in layout.pins.get(net, {"shapes": []})["shapes"]:
            box = shift(shape)
            if not covered(box[1:], [other[1:] for other in shapes if other[0] == box[0]]):
                faults.append("pin %s: the DEF's pin shape %s lies outside the abstract's" % (net, box))
        lines.append("supply pin %s: %s" % (net, ", ".join("%s %d" % (layer, sum(1 for shape in shapes if shape[0] == layer))
                                                        for layer in supply_layers)))

    # obstructions: the covered layers closed but round the pins, the pins themselves free
    clearance = int(round(args.clearance * units))
    outline = (0, 0, size[0], size[1])
    for layer in args.covered.split(","):
        obstructions = macro["obs"].get(layer, [])
        if not obstructions:
            faults.append("no obstruction on %s" % layer)
            continue
        pin_boxes = [shape[1:] for pin in macro["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
        allowed = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for x0, y0, x1, y1 in pin_boxes]
        gaps = open_area(outline, obstructions)
        stray = [gap for gap in gaps if not covered(gap, allowed)]
        if stray:
            faults.append("%s: %d open areas away from the pins, such as %s" % (layer, len(stray), [
                tuple(value / units for value in gap) for gap in stray[:3]]))
        for box in pin_boxes:
            if any(obs[0] < box[2] and obs[2] > box[0] and obs[1] < box[3] and obs[3] > box[1] for obs in obstructions):
                faults.append("%s: a pin at %s lies under an obstruction" % (layer, tuple(value / units for value in box)))
        area = sum((gap[2] - gap[0]) * (gap[3] - gap[1]) for gap in gaps) / units / units
        lines.append("%s: %d obstructions, %.3f um2 open round %d pins" % (layer, len(obstructions), area, len(pin_boxes)))
    for layer in supply_layers:
        if layer in macro["obs"]:
            lines.append("%s: %d obstructions" % (layer, len(macro["obs"][layer])))

    lines.extend("fault: " + fault for fault in faults[:50])
    if len(faults) > 50:
        lines.append("fault: and %d more" % (len(faults) - 50))
    lines.append("abstract check: %s" % ("%d faults" % len(faults) if faults else "pass"))
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
