#!/usr/bin/env python3
import argparse
import re

import records_netlist as records
from records_netlist import RecordError


def gated_sinks(graph, gate):
    """Flops, gates and macros on the clock that a gate drives, through the tree's buffers and inverters."""
    module = graph.module
    flops, others = [], []
    work = [graph.net(gate, "GCLK")]
    seen = set()
    while work:
        net = work.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for kind, name, pin in graph.loads.get(net, []):
            if kind == "port":
                others.append(f"port {pin}")
                continue
            master = module.cells[name].master
            if records.is_buffer(master) or records.is_inverter(master):
                work.append(graph.net(name, "Y"))
            elif (records.is_flop(master) or records.is_latch(master)) and pin == "CLK":
                flops.append(name)
            else:
                others.append(f"{name}/{pin}")
    return flops, others


def bus(name):
    """A register's RTL name without its last bit index, so that the bits of one register group."""
    name = records.rtl_name(name)
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return match.group(1) if match else name


def enable_cone(graph, net, limit):
    """The registers, ports and macros that feed a net through logic, by RTL name with their bit counts."""
    module = graph.module
    sources = {}
    work = [net]
    seen = set()
    cells = 0
    while work:
        net = work.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = graph.drivers.get(net)
        if driver is None:
            raise RecordError(f"{module.path}: net {net} in a clock gate's enable has no driver")
        if driver[0] == "port":
            key = "port " + re.sub(r"\[\d+\]$", "", driver[2])
            sources.setdefault(key, set()).add(driver[2])
            continue
        cell = module.cells[driver[1]]
        if records.is_flop(cell.master) or records.is_latch(cell.master):
            sources.setdefault(bus(cell.name), set()).add(cell.name)
            continue
        if not records.is_standard(cell.master):
            sources.setdefault(f"{cell.master} output {driver[2]}", set()).add(cell.name)
            continue
        cells += 1
        if cells > limit:
            raise RecordError(f"{module.path}: a clock gate's enable cone exceeds {limit} cells")
        for pin in cell.pins:
            if pin not in ("Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"):
                work.append(graph.net(cell.name, pin))
    return sources, cells


def describe_sources(sources):
    parts = []
    for key in sorted(sources):
        count = len(sources[key])
        unit = "instances" if " output " in key else "bits"
        parts.append(key if count == 1 else f"{key} ({count} {unit})")
    return ", ".join(parts) or "constant"


def level_report(title, graph, limit):
    module = graph.module
    flops = {name for name, cell in module.cells.items() if records.is_flop(cell.master) or records.is_latch(cell.master)}
    gates = sorted(name for name, cell in module.cells.items() if records.is_clock_gate(cell.master))
    rows = []
    gated = set()
    for gate in gates:
        cell = module.cells[gate]
        if graph.net(gate, "ENA") is None:
            raise RecordError(f"{module.path}: clock gate {gate} has no enable")
        members, others = gated_sinks(graph, gate)
        overlap = gated.intersection(members)
        if overlap:
            raise RecordError(f"{module.path}: {sorted(overlap)[0]} sits behind two clock gates")
        gated.update(members)
        kind, name, inversions = records.trace_back(graph, graph.net(gate, "ENA"))
        if kind == "port":
            driver = f"port {name}"
        elif kind == "cell":
            master = module.cells[name].master
            if records.is_flop(master):
                driver = f"register {records.rtl_name(name)}"
            else:
                driver = f"{records.function(master)} {name}"
        else:
            raise RecordError(f"{module.path}: the enable of clock gate {gate} is not driven")
        if inversions % 2:
            driver += " (inverted)"
        sources, depth = enable_cone(graph, graph.net(gate, "ENA"), limit)
        rows.append((gate, cell.master, len(members), others, driver, depth, describe_sources(sources)))

    lines = [title, ""]
    share = 100.0 * len(gated) / len(flops) if flops else 0.0
    lines.append(f"  flops {len(flops)}, behind a clock gate {len(gated)} ({share:.1f}%), clock gates {len(gates)}")
    lines.append("")
    for gate, master, count, others, driver, depth, sources in rows:
        lines.append(f"  {records.rtl_name(gate)} ({records.function(master)})")
        lines.append(f"    flops {count}" + (f", other sinks {', '.join(others)}" if others else ""))
        lines.append(f"    enable driven by {driver}, through {depth} logic cells from {sources}")
    lines.append("")
    return lines, len(flops), len(gated)


def main():
    parser = argparse.ArgumentParser(description="flops behind each clock gate and the source of its enable")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", default="oei_tile")
    parser.add_argument("--cone-limit", type=int, default=5000, help="most logic cells in one enable's cone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = records.read_lef(args.lef)
    tile_module = records.read_verilog(args.tile_netlist).get(args.block)
    if tile_module is None:
        raise RecordError(f"{args.tile_netlist}: no module {args.block}")
    top_modules = records.read_verilog(args.top_netlist)
    if len(top_modules) != 1:
        raise RecordError(f"{args.top_netlist}: expected one module, found {', '.join(top_modules)}")
    top_module = next(iter(top_modules.values()))
    tiles = sum(1 for cell in top_module.cells.values() if cell.master == args.block)

    lines = [f"netlists: top {args.top_netlist}, tile {args.tile_netlist}", ""]
    tile_lines, tile_flops, tile_gated = level_report(f"{args.block} (one instance)", records.Graph(tile_module, macros),
                                                      args.cone_limit)
    top_lines, top_flops, top_gated = level_report("oei_top, own flops", records.Graph(top_module, macros), args.cone_limit)
    lines += tile_lines + top_lines
    total = tiles * tile_flops + top_flops
    gated = tiles * tile_gated + top_gated
    lines.append("design")
    lines.append("")
    lines.append(f"  flops {tiles} x {tile_flops} + {top_flops} = {total}, behind a clock gate"
                 f" {tiles} x {tile_gated} + {top_gated} = {gated} ({100.0 * gated / total:.1f}%)")
    records.write_text(args.out, lines)
    print("\n".join(lines))


if __name__ == "__main__":
    records.run(main)
