#!/usr/bin/env python3
"""Functional patch of a routed top from a new synthesis.

Compares the new netlist with the released one by register name, and writes the cells and
connections that the new registers, the new clock gates and the changed output ports need, so
that the layout's ECO stage can add them to the routed database. Nets at the edge of a copied
cone are named by the register, macro or port that drives them, since the layout's gate and net
names differ from synthesis."""

import argparse
import collections
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_PINS = {"CLK"}


def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    pins = collections.defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                    pins[macro][pin.split("[")[0]] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, blocks


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net}), with bus pins split into bits."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    widths = {}
    for kind, rng, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = unescape(name.strip())
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
                widths[name] = (high, low)
            else:
                ports[name] = kind
    instances = {}
    cell = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in cell.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [unescape(v.strip()) for v in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = unescape(value)
        instances[unescape(name)] = (master, pins)
    return ports, instances


def is_sequential(master, blocks):
    return bool(SEQUENTIAL.match(master)) or master in blocks


def drivers(instances, lef_pins, ports):
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = lef_pins.get(master, {}).get(base)
            if direction is None:
                sys.exit(f"eco_cones: no direction for {master}/{base}")
            if direction == "OUTPUT":
                if net in driver:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                driver[net] = (name, pin)
    for port, kind in ports.items():
        if kind == "input":
            driver[port] = ("", port)
    return driver


def cone_hash(net, instances, driver, blocks, cache, stack=()):
    """Structural hash of the logic behind a net, down to registers, macros and ports."""
    if net in cache:
        return cache[net]
    source = driver.get(net)
    if source is None:
        value = f"const:{net}"
    elif source[0] == "":
        value = f"port:{net}"
    else:
        inst, pin = source
        master, pins = instances[inst]
        if is_sequential(master, blocks) or net in stack:
            value = f"reg:{inst}/{pin}"
        else:
            inputs = sorted((p, cone_hash(n, instances, driver, blocks, cache, stack + (net,)))
                            for p, n in pins.items() if driver.get(n) != (inst, p))
            value = hashlib.sha1(f"{master}:{pin}:{inputs}".encode()).hexdigest()
    cache[net] = value
    return value


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesis netlist of the released top")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--expect", action="append", default=[],
                        help="pattern that every new register or clock gate must match")
    parser.add_argument("--port", action="append", default=[],
                        help="pattern of the output ports whose logic the patch changes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_pins, blocks = read_lef_pins(args.lef)
    old_ports, old = read_netlist(args.released)
    new_ports, new = read_netlist(args.patched)
    if old_ports != new_ports:
        sys.exit("eco_cones: the ports differ")
    old_driver = drivers(old, lef_pins, old_ports)
    new_driver = drivers(new, lef_pins, new_ports)

    old_sequential = {n for n, (m, _) in old.items() if is_sequential(m, blocks)}
    new_sequential = {n for n, (m, _) in new.items() if is_sequential(m, blocks)}
    added = sorted(new_sequential - old_sequential)
    lost = sorted(old_sequential - new_sequential)
    report = []
    faults = []
    for name in lost:
        faults.append(f"register {name} of the released netlist is missing")
    for name in added:
        if args.expect and not any(re.fullmatch(p, name) for p in args.expect):
            faults.append(f"new register {name} matches no expected pattern")
    for name in sorted(old_sequential & new_sequential):
        if old[name][0].split("_ASAP7")[0] != new[name][0].split("_ASAP7")[0] and not old[name][0].startswith("oei_tile"):
            report.append(f"note: {name} is {old[name][0]} released and {new[name][0]} now")

    # existing registers whose next state reads differently now
    old_cache = {}
    new_cache = {}
    changed_registers = []
    for name in sorted(old_sequential & new_sequential):
        master, pins = new[name]
        if master in blocks:
            continue
        for pin, net in pins.items():
            if pin in CLOCK_PINS or new_driver.get(net) == (name, pin):
                continue
            before = cone_hash(old[name][1].get(pin), old, old_driver, blocks, old_cache)
            after = cone_hash(net, new, new_driver, blocks, new_cache)
            if before != after:
                changed_registers.append(f"{name}/{pin}")
    # synthesis restructures logic that the patch did not change, so a port takes its new logic
    # only where the patch names it; the proofs of equivalence judge the rest
    changed_ports = []
    restructured_ports = []
    for port, kind in sorted(new_ports.items()):
        if kind != "output":
            continue
        if any(re.fullmatch(p, port) for p in args.port):
            changed_ports.append(port)
        elif cone_hash(port, old, old_driver, blocks, old_cache) != cone_hash(port, new, new_driver, blocks, new_cache):
            restructured_ports.append(port)

    # copy the cones
    cells = {}
    connections = []
    nets = {}
    clock_pins = []
    test_pins = []

    def edge(net):
        """The patch's name for a net of the patched netlist."""
        if net in nets:
            return nets[net]
        source = new_driver.get(net)
        if source is None:
            sys.exit(f"eco_cones: undriven net {net} in a copied cone")
        inst, pin = source
        if inst == "":
            name = f"port:{pin}"
        elif inst in old_sequential and inst in new_sequential:
            name = f"pin:{inst}/{pin}"
        else:
            name = f"net:eco_{len(nets)}"
            nets[net] = name
            copy(inst)
            return name
        nets[net] = name
        return name

    def copy(inst):
        if inst in cells:
            return
        master, pins = new[inst]
        cells[inst] = master if inst in added else master
        for pin, net in sorted(pins.items()):
            direction = lef_pins[master][pin.split("[")[0]]
            if direction == "OUTPUT":
                if net not in nets:
                    nets[net] = f"net:eco_{len(nets)}"
                connections.append((inst, pin, nets[net]))
        for pin, net in sorted(pins.items()):
            direction = lef_pins[master][pin.split("[")[0]]
            if direction == "OUTPUT":
                continue
            if is_sequential(master, blocks) and pin in CLOCK_PINS:
                source = new_driver.get(net)
                if source and source[0] == "":
                    clock_pins.append((inst, pin, f"port:{source[1]}"))
                    continue
                # a released gate's net carries a tree in the layout, so the flop takes one of its leaves
                if source and source[0] in old_sequential and new[source[0]][0].startswith("ICG"):
                    clock_pins.append((inst, pin, f"gate:{source[0]}"))
                    continue
            if master.startswith("ICG") and pin == "SE":
                test_pins.append((inst, pin))
                continue
            connections.append((inst, pin, edge(net)))

    for name in added:
        copy(name)
    port_drives = []
    for port in changed_ports:
        port_drives.append((port, edge(port) if new_driver[port][0] != "" else f"port:{port}"))

    copied = {}
    for inst in cells:
        kind = "register" if inst in added and not new[inst][0].startswith("ICG") else \
            "clock gate" if new[inst][0].startswith("ICG") else "logic"
        copied[kind] = copied.get(kind, 0) + 1

    with open(args.out, "w") as out:
        for inst, master in sorted(cells.items()):
            out.write(f"cell {{{eco_name(inst, added)}}} {master}\n")
        for inst, pin, net in connections:
            out.write(f"connect {{{eco_name(inst, added)}}} {pin} {{{net}}}\n")
        for inst, pin, port in clock_pins:
            out.write(f"clock {{{eco_name(inst, added)}}} {pin} {port}\n")
        for inst, pin in test_pins:
            out.write(f"test {{{eco_name(inst, added)}}} {pin}\n")
        for port, net in port_drives:
            out.write(f"drive {{{port}}} {{{net}}}\n")

    lines = [f"released netlist: {len(old)} cells, {len(old_sequential)} registers, clock gates and macros",
             f"patched netlist: {len(new)} cells, {len(new_sequential)} registers, clock gates and macros",
             f"new registers and clock gates: {len(added)}",
             f"registers of the released netlist missing: {len(lost)}",
             f"released registers whose logic synthesis restructured: {len(changed_registers)}",
             f"output ports whose logic synthesis restructured: {' '.join(restructured_ports) or 'none'}",
             f"output ports taking new logic: {len(changed_ports)} ({' '.join(changed_ports)})",
             f"cells to add: {len(cells)} ({', '.join(f'{k} {v}' for k, v in sorted(copied.items()))})",
             f"clock pins to connect: {len(clock_pins)}, test enable pins: {len(test_pins)}"]
    lines += report
    lines += [f"restructured: {name}" for name in changed_registers]
    lines += [f"fault: {fault}" for fault in faults]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))
    if faults:
        for fault in faults[:20]:
            print(f"fault: {fault}")
        sys.exit(1)


def eco_name(inst, added):
    # registers keep their names, so that the proofs pair them; copied gates are marked
    return inst if inst in added else f"eco_{inst}"


if __name__ == "__main__":
    main()
