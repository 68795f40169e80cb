#!/usr/bin/env python3
"""Where the top's static drop lies, and what each tile draws, from sign-off's drop analysis.

Reads the per-pin voltage and per-segment current files that sign-off's ir step writes for each
supply net, with the routed DEF for the tiles' places and the tile's LEF for its outline. For each
net it gives the worst instance terminal, and for each tile the drop at its terminal and the
current through the vias from the top's straps into the tile's own supply pins (the tile's pins are
straps on its top layer, so every via of that cut inside the outline lands on one).
"""

import argparse
import csv
import os
import re
import sys
import tomllib

VOLTAGE_HEAD = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEAD = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    raise SystemExit("records ir: " + message)


def plain(name):
    return name.replace("\\", "")


def read_lef(path, cell):
    size = None
    pin_layers = set()
    inside = False
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["MACRO", cell]:
                inside = True
            elif inside and words[:2] == ["END", cell]:
                break
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["PIN"]:
                pin = words[1]
            elif inside and pin is not None and words == ["END", pin]:
                pin = None
            elif inside and words[:1] == ["OBS"]:
                pin = None
            elif inside and pin in ("VDD", "VSS") and words[:1] == ["LAYER"]:
                pin_layers.add(words[1])
    if size is None:
        fail("no SIZE of %s in %s" % (cell, path))
    if len(pin_layers) != 1:
        fail("the supply pins of %s in %s lie on %s, not on one layer" % (cell, path, sorted(pin_layers) or "none"))
    return size, pin_layers.pop()


def read_def(path, cell, size):
    """Outline of each instance of the cell, in um."""
    unit = None
    outlines = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(cell))
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            match = pattern.match(line)
            if match:
                if unit is None:
                    fail("no UNITS line ahead of the components in %s" % path)
                name, x, y, orient = match.groups()
                width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
                x0, y0 = int(x) / unit, int(y) / unit
                outlines[plain(name)] = (x0, y0, x0 + width, y0 + height)
    if not outlines:
        fail("no instance of %s in %s" % (cell, path))
    return outlines


def read_voltage(path):
    rows = []
    with open(path, newline="") as file:
        reader = csv.reader(file)
        head = next(reader, None)
        if head != VOLTAGE_HEAD:
            fail("%s: header %s, not %s" % (path, head, VOLTAGE_HEAD))
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail("%s line %d: %d fields" % (path, number, len(row)))
            try:
                rows.append((plain(row[0]), row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail("%s line %d cannot be read: %s" % (path, number, ",".join(row)))
    if not rows:
        fail("%s holds no terminal" % path)
    return rows


def via_currents(path, layer, outlines):
    """Sum of the via currents between the layer and the one above, inside each outline, in A."""
    sums = {name: 0.0 for name in outlines}
    total = 0.0
    lines = 0
    with open(path, newline="") as file:
        reader = csv.reader(file)
        head = next(reader, None)
        if head != CURRENT_HEAD:
            fail("%s: header %s, not %s" % (path, head, CURRENT_HEAD))
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                fail("%s line %d: %d fields" % (path, number, len(row)))
            lines += 1
            layers = (row[0], row[3])
            if layer not in layers or layers[0] == layers[1]:
                continue
            other = layers[1] if layers[0] == layer else layers[0]
            if int(other[1:]) != int(layer[1:]) + 1:
                continue
            try:
                x, y, current = float(row[1]), float(row[2]), abs(float(row[6]))
            except ValueError:
                fail("%s line %d cannot be read: %s" % (path, number, ",".join(row)))
            total += current
            for name, (x0, y0, x1, y1) in outlines.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    sums[name] += current
                    break
    if not lines:
        fail("%s holds no segment" % path)
    return sums, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder of the top's run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the tile's LEF")
    parser.add_argument("--cell", default="oei_tile")
    parser.add_argument("--volts", type=float, required=True, help="the supply at the power corner")
    parser.add_argument("--config", required=True, help="sign-off configuration that gives the tile's power")
    parser.add_argument("--run", required=True, help="name of the sign-off run read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as file:
        config = tomllib.load(file)
    try:
        args.macro_mw = float(config["power"]["macro_mw"][args.cell])
    except (KeyError, TypeError, ValueError):
        fail("%s gives no power.macro_mw.%s" % (args.config, args.cell))
    size, pin_layer = read_lef(args.lef, args.cell)
    outlines = read_def(args.def_file, args.cell, size)
    expected_ma = args.macro_mw / args.volts
    lines = ["Drop and tile currents from sign-off run %s (%s), %s at %.3f V" % (args.run, args.ir, args.cell, args.volts),
             "each tile is given %.3f mW, so %.3f mA on each supply net" % (args.macro_mw, expected_ma), ""]
    problems = []
    for net in ("VDD", "VSS"):
        for kind in ("voltage", "current"):
            path = os.path.join(args.ir, "%s.%s.csv" % (net, kind))
            if not os.path.isfile(path):
                fail("%s is missing" % path)
        rows = read_voltage(os.path.join(args.ir, net + ".voltage.csv"))
        ground = net == "VSS"

        def drop(volts):
            return volts if ground else args.volts - volts

        worst = max(rows, key=lambda row: drop(row[5]))
        lines.append("%s: %d terminals; worst drop %.3f mV (%.3f%%) at %s/%s on %s at (%.3f, %.3f) um"
                     % (net, len(rows), drop(worst[5]) * 1e3, drop(worst[5]) / args.volts * 100,
                        worst[0], worst[1], worst[2], worst[3], worst[4]))
        terminals = {}
        for row in rows:
            if row[0] in outlines and row[1] == net:
                terminals[row[0]] = row
        missing = sorted(set(outlines) - set(terminals))
        if missing:
            fail("%s: no terminal of %s" % (net, ", ".join(missing)))
        sums, total = via_currents(os.path.join(args.ir, net + ".current.csv"), pin_layer, outlines)
        lines.append("  %-22s %12s %9s %12s" % ("tile", "drop mV", "drop %", "pin vias mA"))
        for name in sorted(outlines, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
            row = terminals[name]
            current_ma = sums[name] * 1e3
            lines.append("  %-22s %12.3f %9.3f %12.3f" % (name, drop(row[5]) * 1e3, drop(row[5]) / args.volts * 100, current_ma))
            # the vias also carry the top's own current along the tile's straps, so allow a third over
            if not 0.9 * expected_ma <= current_ma <= 1.33 * expected_ma:
                problems.append("%s %s: %.3f mA through its pin vias, against %.3f mA given" % (net, name, current_ma, expected_ma))
        tiles_ma = sum(sums.values()) * 1e3
        lines.append("  all tiles %.3f mA of %.3f mA given; all vias on %s %.3f mA" % (tiles_ma, expected_ma * len(outlines), pin_layer, total * 1e3))
        lines.append("")
    for problem in problems:
        lines.append("fault: " + problem)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    if problems:
        print("\n".join("fault: " + problem for problem in problems), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
