#!/usr/bin/env python3
"""compares a placed layout with the floorplan settings of its flow"""
import argparse
import re
import sys
import tomllib
from collections import defaultdict

SETTING = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = SETTING.match(line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes, blocks, layers = {}, set(), []
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layers.append(words[1])
    return sizes, blocks, layers


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [" ".join(part.split()) for part in re.split(r"^\s*- ", body, flags=re.M) if part.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units, y / units))
    design["rows"] = rows

    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[unescape(words[0])] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in statements(text, "PINS"):
        words = entry.split()
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pin = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
        }
        if layer and place:
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            px, py = int(place.group(2)), int(place.group(3))
            pin["box"] = ((px + x0) / units, (py + y0) / units, (px + x1) / units, (py + y1) / units)
        pins[unescape(words[0])] = pin
    design["pins"] = pins

    nets = {}
    for entry in statements(text, "NETS"):
        name = unescape(entry.split()[0])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", entry)]
    design["nets"] = nets

    special_layers = set()
    for entry in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", entry))
    design["special_layers"] = special_layers
    return design


def check_utilization(design, sizes, settings, faults, notes):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            faults.append(f"utilization: no LEF size for {master} ({name})")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    utilization = 100.0 * area / core_area
    notes.append(f"utilization {utilization:.2f}% of a {core_area:.0f} um2 core, {area:.0f} um2 of cells")
    if "routed_band" in settings:
        low, high = (float(value) for value in settings["routed_band"])
        if not low <= utilization <= high:
            faults.append(f"utilization: {utilization:.2f}% of the routed design is outside {low:.0f} to {high:.0f}%")
        return
    target = float(settings["target_utilization"])
    if utilization > target:
        faults.append(f"utilization: {utilization:.1f}% is over the target of {target:.0f}% before the clock tree")


def core_box(design):
    rows = design["rows"]
    if not rows:
        return design["die"]
    heights = sorted({round(r[1], 4) for r in rows})
    height = heights[1] - heights[0] if len(heights) > 1 else 0.27
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + height)


def check_keepouts(design, sizes, settings, faults, notes):
    die = design["die"]
    margin = float(settings["core_margin"])
    core = core_box(design)
    expected = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    if any(abs(a - b) > 0.01 for a, b in zip(core, expected)):
        faults.append(f"keep-out: core {core} is not the die less a margin of {margin} um {expected}")
    outside = 0
    for name, component in design["components"].items():
        if component["x"] is None:
            faults.append(f"keep-out: {name} is not placed")
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        x, y = component["x"], component["y"]
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            outside += 1
            if outside <= 5:
                faults.append(f"keep-out: {name} at ({x}, {y}) lies outside the core")
    notes.append(f"{len(design['components'])} cells inside the core margin of {margin} um")


def check_pins(design, settings, faults, notes):
    die = design["die"]
    edge = settings["pin_edge"]
    layer = settings["pin_layer"]
    clock = settings["clock_pin"]
    buses = defaultdict(list)
    signal = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != settings["max_routing_layer"]:
                faults.append(f"pins: supply pin {name} is on {pin['layer']}, not {settings['max_routing_layer']}")
            continue
        signal += 1
        if "box" not in pin:
            faults.append(f"pins: {name} is not placed")
            continue
        box = pin["box"]
        on_edge = {"bottom": abs(box[1] - die[1]) < 1e-6, "top": abs(box[3] - die[3]) < 1e-6,
                   "left": abs(box[0] - die[0]) < 1e-6, "right": abs(box[2] - die[2]) < 1e-6}[edge]
        if not on_edge:
            faults.append(f"pins: {name} is not on the {edge} edge")
        if pin["layer"] != layer:
            faults.append(f"pins: {name} is on {pin['layer']}, not {layer}")
        bit = BUS_BIT.match(name)
        if bit:
            buses[bit.group(1)].append((int(bit.group(2)), (box[0] + box[2]) / 2))
    if clock not in design["pins"] or "box" not in design["pins"][clock]:
        faults.append(f"pins: no placed clock pin {clock}")
    else:
        box = design["pins"][clock]["box"]
        middle = (die[0] + die[2]) / 2
        if abs((box[0] + box[2]) / 2 - middle) > 0.5:
            faults.append(f"pins: {clock} is {abs((box[0] + box[2]) / 2 - middle):.2f} um off the middle of the edge")
    for bus, bits in buses.items():
        places = [x for _, x in sorted(bits)]
        if places != sorted(places):
            faults.append(f"pins: {bus} is not in bit order along the edge")
    notes.append(f"{signal} signal pins on the {edge} edge, {len(buses)} buses in order")


def check_macros(design, blocks, settings, faults, notes):
    allowed = settings.get("macro_orientations", "").split()
    count = 0
    for name, component in design["components"].items():
        if component["master"] not in blocks:
            continue
        count += 1
        if component["status"] != "FIXED":
            faults.append(f"macros: {name} is not fixed")
        if component["orient"] not in allowed:
            faults.append(f"macros: {name} is turned {component['orient']}, not one of {allowed}")
    notes.append(f"{count} macros")


def follow(net, loads, net_of, components, flops, port_out):
    found, reaches_port = [], False
    pending, visited = [net], set()
    while pending:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in loads[current]:
            if inst == "PIN" and pin == port_out:
                reaches_port = True
            elif pin == "SI" and inst in flops:
                found.append(inst)
            elif pin == "A" and inst in components and PASS_THROUGH.match(components[inst]["master"]):
                output = net_of.get((inst, "Y"))
                if output is not None:
                    pending.append(output)
    return found, reaches_port


def check_scan(design, settings, faults, notes):
    chains = int(settings["scan_chains"])
    loads = defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in design["components"].items() if c["master"].startswith("DFFHQN")]
    if plain:
        faults.append(f"scan: {len(plain)} flops are not scan flops, such as {plain[0]}")
    seen = set()
    lengths = []
    for k in range(chains):
        port_in, port_out = f"scan_in[{k}]", f"scan_out[{k}]"
        net = net_of.get(("PIN", port_in))
        length = 0
        ended = False
        while net is not None:
            found, reaches_port = follow(net, loads, net_of, design["components"], flops, port_out)
            if reaches_port and not found:
                ended = True
                break
            if len(found) != 1:
                break
            flop = found[0]
            if flop in seen:
                faults.append(f"scan: chain {k} passes {flop} twice")
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        if not ended:
            faults.append(f"scan: chain {k} does not reach {port_out} ({length} flops traced)")
        lengths.append(length)
    missing = len(flops) - len(seen)
    if missing:
        faults.append(f"scan: {missing} of {len(flops)} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"scan: chains are uneven, {min(lengths)} to {max(lengths)} flops")
    notes.append(f"{chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")


def check_layers(design, layers, settings, limits, faults, notes):
    routing = [layer for layer in layers if re.fullmatch(r"M\d+", layer)]
    low, high = settings["min_routing_layer"], settings["max_routing_layer"]
    for layer in (low, high):
        if layer not in routing:
            faults.append(f"layers: {layer} is no routing layer of the technology")
    top = limits.get("routing", {}).get("top_layer")
    supply_top = limits.get("routing", {}).get("top_supply_layer")
    if top and high != top:
        faults.append(f"layers: the flow routes up to {high}, the limits to {top}")
    if routing and high in routing:
        order = {layer: i for i, layer in enumerate(routing)}
        for name, pin in design["pins"].items():
            if pin["layer"] in order and not order[low] <= order[pin["layer"]] <= order[high]:
                faults.append(f"layers: pin {name} on {pin['layer']} is outside {low} to {high}")
        for layer in design["special_layers"]:
            if layer in order and supply_top in order and order[layer] > order[supply_top]:
                faults.append(f"layers: the grid uses {layer}, above {supply_top}")
    notes.append(f"signal layers {low} to {high}, grid on {' '.join(sorted(design['special_layers']))}")


def run_checks(design, sizes, blocks, layers, settings, limits):
    faults, notes = [], []
    check_utilization(design, sizes, settings, faults, notes)
    check_keepouts(design, sizes, settings, faults, notes)
    check_pins(design, settings, faults, notes)
    check_macros(design, blocks, settings, faults, notes)
    check_scan(design, settings, faults, notes)
    check_layers(design, layers, settings, limits, faults, notes)
    return faults, notes


def sample_layout():
    # four flops in two chains, in the shape that read_def gives
    components = {"TAP0": {"master": "TAP", "status": "FIXED", "x": 2.0, "y": 2.0, "orient": "N"},
                  "BUF0": {"master": "BUFx2_ASAP7_75t_R", "status": "PLACED", "x": 5.0, "y": 2.0, "orient": "N"}}
    for i in range(4):
        components[f"f{i}"] = {"master": "SDFHx1_ASAP7_75t_R", "status": "PLACED",
                               "x": 3.0 + 2 * i, "y": 4.0, "orient": "N"}
    pins = {"VDD": {"use": "POWER", "layer": "M6", "direction": "INOUT"},
            "clk": {"use": "SIGNAL", "layer": "M5", "direction": "INPUT", "box": (9.98, 0, 10.02, 0.08)}}
    for k in range(2):
        pins[f"scan_in[{k}]"] = {"use": "SIGNAL", "layer": "M5", "direction": "INPUT",
                                 "box": (4 + k, 0, 4.04 + k, 0.08)}
        pins[f"scan_out[{k}]"] = {"use": "SIGNAL", "layer": "M5", "direction": "OUTPUT",
                                  "box": (14 + k, 0, 14.04 + k, 0.08)}
    nets = {"in0": [("PIN", "scan_in[0]"), ("f0", "SI")], "l0": [("f0", "QN"), ("f1", "SI")],
            "l1": [("f1", "QN"), ("BUF0", "A")], "out0": [("BUF0", "Y"), ("PIN", "scan_out[0]")],
            "in1": [("PIN", "scan_in[1]"), ("f2", "SI")], "l2": [("f2", "QN"), ("f3", "SI")],
            "out1": [("f3", "QN"), ("PIN", "scan_out[1]")]}
    rows = [(1.0, 1.0 + 0.27 * i, 19.0, 1.0 + 0.27 * i) for i in range(66)]
    design = {"die": [0, 0, 20, 19.82], "rows": rows,
              "components": components, "pins": pins, "nets": nets, "special_layers": {"M1", "M6"}}
    sizes = {"TAP": (0.108, 0.27), "BUFx2_ASAP7_75t_R": (0.324, 0.27), "SDFHx1_ASAP7_75t_R": (1.35, 0.27)}
    settings = {"target_utilization": "58", "core_margin": "1.0", "pin_edge": "bottom", "pin_layer": "M5",
                "clock_pin": "clk", "scan_chains": "2", "min_routing_layer": "M2", "max_routing_layer": "M6"}
    layers = ["M1", "V1", "M2", "M3", "M4", "M5", "M6", "M7"]
    limits = {"routing": {"top_layer": "M6", "top_supply_layer": "M6"}}
    return design, sizes, set(), layers, settings, limits


def self_test():
    import copy
    design, sizes, blocks, layers, settings, limits = sample_layout()
    faults, _ = run_checks(design, sizes, blocks, layers, settings, limits)
    if faults:
        print("self-test: the clean layout fails:", *faults, sep="\n  ")
        return 1

    def pin_on_top(d, s):
        d["pins"]["scan_in[1]"]["box"] = (4, 19.74, 4.04, 19.82)

    def broken_chain(d, s):
        d["nets"]["l2"] = [("f2", "QN")]

    def cell_in_margin(d, s):
        d["components"]["f3"]["y"] = 0.2

    def over_utilized(d, s):
        s["target_utilization"] = "0.1"

    def routed_over_band(d, s):
        s["routed_band"] = ("0.1", "0.2")

    def swapped_bus(d, s):
        d["pins"]["scan_out[0]"]["box"], d["pins"]["scan_out[1]"]["box"] = \
            d["pins"]["scan_out[1]"]["box"], d["pins"]["scan_out[0]"]["box"]

    def clock_off_middle(d, s):
        d["pins"]["clk"]["box"] = (3.0, 0, 3.04, 0.08)

    def turned_macro(d, s):
        d["components"]["ram"] = {"master": "RAM", "status": "FIXED", "x": 8.0, "y": 8.0, "orient": "R90"}
        sizes["RAM"] = (2.0, 2.0)
        blocks.add("RAM")
        s["macro_orientations"] = "N FN"

    def high_layer(d, s):
        s["max_routing_layer"] = "M7"

    def plain_flop(d, s):
        d["components"]["f1"]["master"] = "DFFHQNx1_ASAP7_75t_R"

    cases = {"pin on the wrong edge": (pin_on_top, "pins:"), "broken chain": (broken_chain, "scan:"),
             "cell in the margin": (cell_in_margin, "keep-out:"), "over-utilized": (over_utilized, "utilization:"),
             "routed outside the band": (routed_over_band, "utilization:"),
             "bus out of order": (swapped_bus, "pins:"), "clock off the middle": (clock_off_middle, "pins:"),
             "turned macro": (turned_macro, "macros:"), "layer over the limit": (high_layer, "layers:"),
             "plain flop": (plain_flop, "scan:")}
    failed = 0
    for label, (plant, kind) in cases.items():
        bad = copy.deepcopy(sample_layout())
        design, sizes, blocks, layers, settings, limits = bad
        plant(design, settings)
        faults, _ = run_checks(design, sizes, blocks, layers, settings, limits)
        caught = [f for f in faults if f.startswith(kind)]
        print(f"self-test: {label}: {'caught, ' + caught[0] if caught else 'MISSED'}")
        failed += not caught
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limits")
    parser.add_argument("--routed-band", nargs=2, metavar=("MIN", "MAX"),
                        help="a routed layout, whose utilization must lie in this band, in percent")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.settings and args.def_file and args.lef and args.limits):
        parser.error("--settings, --def, --lef and --limits are needed")
    settings = read_settings(args.settings)
    if args.routed_band:
        settings["routed_band"] = tuple(args.routed_band)
    sizes, blocks, layers = read_lef_sizes(args.lef)
    limits = tomllib.load(open(args.limits, "rb"))
    design = read_def(args.def_file)
    try:
        faults, notes = run_checks(design, sizes, blocks, layers, settings, limits)
    except KeyError as missing:
        print(f"check_floorplan: setting {missing} is missing from {args.settings}")
        return 1
    for note in notes:
        print(f"  {note}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{args.def_file}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
