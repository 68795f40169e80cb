#!/usr/bin/env python3
"""Describe the scan chains of the routed top for a tester: ports, clock, length, segments and shift levels."""

import argparse
import importlib.machinery
import importlib.util
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import handoff_def  # noqa: E402


def load_scan_shift():
    loader = importlib.machinery.SourceFileLoader("scan_shift", os.path.join(HERE, "scan_shift"))
    spec = importlib.util.spec_from_loader("scan_shift", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


scan_shift = load_scan_shift()
SCAN_FLOPS = ("SDFH", "SDFL")
# the shift simulation holds both resets released; test_mode bypasses their synchronizers
RESETS_HELD = {"rst_n": 1, "apb_rst_n": 1}


def shift_constraints(path):
    """Clock periods in ns and the ports held by case analysis, from the shift mode's SDC."""
    text = open(path).read()
    periods = {}
    for match in re.finditer(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text):
        periods[match.group(1)] = float(match.group(2)) / 1000.0
    held = {}
    for match in re.finditer(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text, flags=re.M):
        held[match.group(2)] = int(match.group(1))
    if not periods:
        raise SystemExit("handoff scan: no clock in %s" % path)
    return periods, held


def drivers(module, blocks):
    found = {}
    for cell, name, pins in module.cells:
        for pin, expression in pins.items():
            if cell in blocks:
                port = blocks[cell].module.ports.get(pin)
                if not port or port[0] != "output":
                    continue
            elif pin not in scan_shift.OUTPUT_PINS:
                continue
            for net in scan_shift.net_bits(expression, module):
                found[scan_shift.resolve(module, net)] = (cell, name, pins)
    return found


def clock_port(module, driver_of, net):
    """The input port behind a clock net, through buffers, inverters and clock gates."""
    for depth in range(64):
        net = scan_shift.resolve(module, net)
        if net in module.ports and module.ports[net][0] == "input":
            return net
        if net not in driver_of:
            return None
        cell, name, pins = driver_of[net]
        if cell.startswith("ICG"):
            source = pins.get("CLK")
        elif re.match(r"(BUF|HB|INV|CKINV)", cell):
            source = pins.get("A")
        else:
            return None
        bits = scan_shift.net_bits(source or "", module)
        if len(bits) != 1:
            return None
        net = bits[0]
    return None


def enable_parities(graph, net, blocks, depth=0):
    """Inversions from a net to every scan flop's SE pin below it, through the blocks too."""
    found = set()
    if depth > 64:
        return found
    for cell, name, pin, pins in graph.loads.get(scan_shift.resolve(graph.module, net), []):
        if cell.startswith(SCAN_FLOPS) and pin == "SE":
            found.add(0)
        elif cell in blocks and pin == "scan_en":
            found |= blocks[cell]
        elif re.match(r"(BUF|HB)", cell) and pin == "A":
            found |= enable_parities(graph, graph.output_net(pins, "Y"), blocks, depth + 1)
        elif re.match(r"(INV|CKINV)", cell) and pin == "A":
            found |= {1 - parity for parity in enable_parities(graph, graph.output_net(pins, "Y"), blocks, depth + 1)}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="routed netlist of the top")
    parser.add_argument("--block", required=True, help="netlist of the hardened tile")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top, for the pins")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--cells", required=True, help="every scan flop in chain order")
    args = parser.parse_args()

    modules = {}
    for path in (args.block, args.top):
        modules.update(scan_shift.parse_netlist(path))
    top = modules.get("oei_top")
    if top is None:
        raise SystemExit("handoff scan: no module oei_top in %s" % args.top)
    blocks = {name: scan_shift.BlockChains(module) for name, module in modules.items() if name != "oei_top"}
    graph = scan_shift.Chains(top, blocks)
    cells = {name: (cell, pins) for cell, name, pins in top.cells}
    driver_of = drivers(top, blocks)
    layout = handoff_def.read(args.def_file, want=("die", "pins"))
    periods, held = shift_constraints(args.shift_sdc)

    # each tile chain by its first flop, so that a segment names the chain it runs through
    block_chain = {}
    for name, block in blocks.items():
        width = block.module.ports["scan_in"][1]
        for index in range(width):
            length, parity, flops = block.chain("scan_in[%d]" % index)
            block_chain[(name, flops[0])] = (index, length)

    # scan enable polarity at every scan flop of both levels
    block_enable = {name: enable_parities(block.graph, "scan_en", {}) for name, block in blocks.items()}
    parities = enable_parities(graph, "scan_en", block_enable)
    if len(parities) != 1:
        raise SystemExit("handoff scan: scan_en reaches the scan flops with both polarities")
    levels = {"scan_en": 1 - parities.pop()}
    for port in ("test_mode",):
        if port not in held:
            raise SystemExit("handoff scan: %s has no level in %s" % (port, args.shift_sdc))
        levels[port] = held[port]
    levels.update(RESETS_HELD)

    def pin(name):
        shapes = layout.pins.get(name, {}).get("shapes")
        if not shapes:
            raise SystemExit("handoff scan: no pin %s in %s" % (name, args.def_file))
        layer, x0, y0, x1, y1 = shapes[0]
        units = float(layout.units)
        return {"layer": layer, "x_um": round((x0 + x1) / 2 / units, 3), "y_um": round((y0 + y1) / 2 / units, 3)}

    chains = []
    order_lines = []
    width = top.ports["scan_in"][1]
    seen = set()
    for chain in range(width):
        scan_in, scan_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        length, parity, flops = graph.trace(scan_in, scan_out)
        if length == 0:
            raise SystemExit("handoff scan: chain %d holds no flop" % chain)
        seen.update(flops)
        segments = []
        clocks = set()
        for flop in flops:
            owner, _, inner = flop.rpartition("/")
            if owner:
                cell, pins = cells[owner]
                clock_net = pins.get("clk")
                if segments and segments[-1]["cells"] == owner:
                    segments[-1]["flops"] += 1
                else:
                    index, block_length = block_chain[(cell, inner)]
                    segments.append({"cells": owner, "chain": index, "flops": 1})
            else:
                cell, pins = cells[flop]
                clock_net = pins.get("CLK")
                if segments and segments[-1]["cells"] == "oei_top":
                    segments[-1]["flops"] += 1
                else:
                    segments.append({"cells": "oei_top", "flops": 1})
            bits = scan_shift.net_bits(clock_net or "", top)
            clocks.add(clock_port(top, driver_of, bits[0]) if len(bits) == 1 else None)
        if len(clocks) != 1 or None in clocks:
            raise SystemExit("handoff scan: chain %d runs on clocks %s" % (chain, sorted(str(clock) for clock in clocks)))
        clock = clocks.pop()
        if clock not in periods:
            raise SystemExit("handoff scan: chain %d runs on %s, which the shift SDC does not define" % (chain, clock))
        chains.append({"chain": chain, "scan_in": scan_in, "scan_out": scan_out, "clock": clock, "length": length,
                       "inverting": bool(parity), "scan_in_pin": pin(scan_in), "scan_out_pin": pin(scan_out),
                       "segments": segments})
        order_lines.extend("%d %d %s" % (chain, position, flop) for position, flop in enumerate(flops))
        print("chain %2d: %5d flops on %s, %d segments%s" % (chain, length, clock, len(segments), ", inverting" if parity else ""))

    # every scan flop of both levels on exactly one chain
    unstitched = [name for name in graph.scan_flops if name not in seen]
    for cell, name, pins in top.cells:
        if cell in blocks:
            unstitched.extend("%s/%s" % (name, flop) for flop in blocks[cell].graph.scan_flops if "%s/%s" % (name, flop) not in seen)
    if unstitched:
        raise SystemExit("handoff scan: %d scan flops on no chain, such as %s" % (len(unstitched), sorted(unstitched)[:5]))

    description = {
        "generator": "scripts/handoff_scan.py (make handoff), from the routed netlist and DEF",
        "design": "oei_top",
        "order": "segments and cells run from scan_in to scan_out; the first bit shifted in leaves scan_out after length cycles, complemented where inverting is true",
        "shift": {"period_ns": periods, "capture_edge": "rising", "held": levels},
        "chains": chains,
    }
    with open(args.json, "w") as file:
        json.dump(description, file, indent=1)
        file.write("\n")
    with open(args.cells, "w") as file:
        file.write("# chain position flop, from scan_in (position 0) to scan_out\n")
        file.write("\n".join(order_lines) + "\n")
    print("handoff scan: %d chains, %d flops, shift levels %s" % (len(chains), len(order_lines), levels))


if __name__ == "__main__":
    main()
