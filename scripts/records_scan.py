#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re

import records_netlist as records
from records_netlist import RecordError


def scan_output(cell):
    return "QN" if "QN" in cell.pins else "Q"


class Chains:
    """The scan chains of one module, traced from each scan input bit to the scan output of the same index."""

    def __init__(self, graph, blocks, in_port, out_port):
        self.graph = graph
        self.module = graph.module
        self.blocks = blocks
        self.in_port = in_port
        self.out_port = out_port
        self.chains = {}

    def next_stages(self, net):
        found = []
        work = [(net, 0)]
        seen = set()
        while work:
            net, inversions = work.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for kind, name, pin in self.graph.loads.get(net, []):
                if kind == "port":
                    if pin.startswith(self.out_port + "["):
                        found.append(("end", pin, inversions))
                    continue
                cell = self.module.cells[name]
                if records.is_scan_flop(cell.master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif cell.master in self.blocks and pin.startswith(self.blocks[cell.master].in_port + "["):
                    found.append(("block", name, pin, inversions))
                elif records.is_buffer(cell.master) and pin == "A":
                    work.append((self.graph.net(name, "Y"), inversions))
                elif records.is_inverter(cell.master) and pin == "A":
                    work.append((self.graph.net(name, "Y"), inversions + 1))
        return found

    def trace(self, index):
        start = f"{self.in_port}[{index}]"
        end = f"{self.out_port}[{index}]"
        net = records.resolve(self.module, start)
        members = []
        length = 0
        parity = 0
        reached = set()
        while True:
            stages = self.next_stages(net)
            if len(stages) != 1:
                names = ", ".join(stage[1] for stage in stages) or "nothing"
                raise RecordError(f"{self.module.name}: chain {index} from {start} does not close: after {length} flops"
                                  f" net {net} reaches {names}")
            stage = stages[0]
            parity += stage[-1]
            if stage[0] == "end":
                if stage[1] != end:
                    raise RecordError(f"{self.module.name}: chain {index} from {start} ends at {stage[1]}, not {end}")
                self.chains[index] = (members, length, parity % 2)
                return
            name = stage[1]
            if name in reached:
                raise RecordError(f"{self.module.name}: chain {index} passes {name} twice")
            reached.add(name)
            cell = self.module.cells[name]
            if stage[0] == "flop":
                members.append(("flop", name))
                length += 1
                if scan_output(cell) == "QN":
                    parity += 1
                net = self.graph.net(name, scan_output(cell))
            else:
                block = self.blocks[cell.master]
                inner = int(re.fullmatch(r".*\[(\d+)\]", stage[2]).group(1))
                inner_members, inner_length, inner_parity = block.chains[inner]
                members.append(("block", name, inner))
                length += inner_length
                parity += inner_parity
                out_bits = cell.pins.get(block.out_port, [])
                names = block.module.port_bits(block.out_port)
                if len(out_bits) != len(names):
                    raise RecordError(f"{self.module.name}: {name} has {len(out_bits)} scan output bits, not {len(names)}")
                net = out_bits[names.index(f"{block.out_port}[{inner}]")]
                net = None if net == "const" else records.resolve(self.module, net)

    def trace_all(self):
        if self.in_port not in self.module.ports or self.out_port not in self.module.ports:
            raise RecordError(f"{self.module.name}: no port {self.in_port} or {self.out_port}")
        width = len(self.module.port_bits(self.in_port))
        if width != len(self.module.port_bits(self.out_port)):
            raise RecordError(f"{self.module.name}: {self.in_port} and {self.out_port} differ in width")
        for index in range(width):
            self.trace(index)
        return self

    def flops(self, index, prefix=""):
        """Every flop of a chain in shift order, the first behind the scan input at position 1."""
        members, length, parity = self.chains[index]
        for member in members:
            if member[0] == "flop":
                yield prefix + member[1]
            else:
                cell = self.module.cells[member[1]]
                yield from self.blocks[cell.master].flops(member[2], f"{prefix}{member[1]}/")


def clock_of(graph, cell, pin):
    kind, name, inversions = records.trace_back(graph, graph.net(cell, pin), clock=True)
    return name if kind == "port" else f"{kind} {name}"


def enable_of(graph, cell):
    kind, name, inversions = records.trace_back(graph, graph.net(cell, "SE"))
    return name if kind == "port" and inversions % 2 == 0 else f"{kind} {name}"


def off_chain_reason(name, master, args):
    if master.startswith("DFFASR") and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.reset_sync):
        return "reset synchronizer: clears asynchronously, has no scan twin, bypassed by test_mode in shift"
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep_plain):
        return "retimes a scan output and is kept plain by the scan swap"
    return None


def level_summary(name, chains, args, graph):
    lines = [name, ""]
    lines.append(f"  {'chain':>5} {'flops':>6} {'clock':<8} {'inverting':<9} last flop")
    problems = []
    for index, (members, length, parity) in sorted(chains.chains.items()):
        last = None
        clocks = set()
        for member in members:
            if member[0] == "flop":
                clocks.add(clock_of(graph, member[1], "CLK"))
                last = member[1]
            else:
                clocks.add(clock_of(graph, member[1], "clk"))
                block = chains.blocks[chains.module.cells[member[1]].master]
                inner_last = block.chains[member[2]][0][-1]
                last = f"{member[1]}/{inner_last[1]}" if inner_last[0] == "flop" else member[1]
        clock = ",".join(sorted(clocks))
        lines.append(f"  {index:>5} {length:>6} {clock:<8} {'yes' if parity else 'no':<9} {last}")
        if length == 0:
            problems.append(f"chain {index} holds no flop")
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks {clock}")
        if last and any(fnmatch.fnmatchcase(last.split("/")[-1], pattern) for pattern in args.sync_first):
            problems.append(f"chain {index} ends on a synchronizer's first stage, {last}")
    lines.append("")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="every flop of both levels with its scan chain and position")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", default="oei_tile")
    parser.add_argument("--reset-sync", action="append", default=["*rst_sync.*"])
    parser.add_argument("--keep-plain", action="append", default=["*scan_out_q*"])
    parser.add_argument("--sync-first", action="append", default=["*u_sync.meta*"])
    parser.add_argument("--out", required=True, help="folder for scan.txt and scan_flops.txt")
    args = parser.parse_args()

    macros = records.read_lef(args.lef)
    tile_module = records.read_verilog(args.tile_netlist).get(args.block)
    if tile_module is None:
        raise RecordError(f"{args.tile_netlist}: no module {args.block}")
    top_modules = records.read_verilog(args.top_netlist)
    if len(top_modules) != 1:
        raise RecordError(f"{args.top_netlist}: expected one module, found {', '.join(top_modules)}")
    top_module = next(iter(top_modules.values()))
    tile_graph = records.Graph(tile_module, macros)
    top_graph = records.Graph(top_module, macros)
    tile = Chains(tile_graph, {}, "scan_in", "scan_out").trace_all()
    top = Chains(top_graph, {args.block: tile}, "scan_in", "scan_out").trace_all()
    tiles = sorted(name for name, cell in top_module.cells.items() if cell.master == args.block)

    lines = [f"netlists: top {args.top_netlist}, tile {args.tile_netlist}", ""]
    listing = ["# level chain position flop", ""]
    problems = []
    shares = {}
    for level, chains, module, graph in (("tile", tile, tile_module, tile_graph), ("top", top, top_module, top_graph)):
        flops = {name: cell.master for name, cell in module.cells.items()
                 if records.is_flop(cell.master) or records.is_latch(cell.master)}
        on_chain = {}
        for index in chains.chains:
            for position, flop in enumerate(chains.flops(index), 1):
                if "/" not in flop:
                    on_chain[flop] = (index, position)
                listing.append(f"{level} {index} {position} {flop}")
        off = {}
        for name, master in sorted(flops.items()):
            if name in on_chain:
                continue
            if records.is_scan_flop(master):
                problems.append(f"{level}: scan flop {name} is on no chain")
                continue
            reason = off_chain_reason(name, master, args)
            if reason is None:
                problems.append(f"{level}: {name} ({master}) is on no chain and no reason is known")
                reason = "no reason known"
            off[name] = (master, reason)
            listing.append(f"{level} off - {name} {master}: {reason}")
        latches = [name for name, master in flops.items() if records.is_latch(master)]
        enables = {}
        for name in on_chain:
            enables.setdefault(enable_of(graph, name), []).append(name)
        title = f"{args.block} (one instance)" if level == "tile" else "oei_top, own flops and the tiles' chains"
        summary, chain_problems = level_summary(title, chains, args, graph)
        problems += chain_problems
        lines += summary
        lines.append(f"  flops {len(flops)}, on chains {len(on_chain)}, off chains {len(off)}"
                     f" ({100.0 * len(on_chain) / len(flops):.2f}% on chains)")
        lines.append(f"  lockup latches {len(latches)}")
        for source, members in sorted(enables.items()):
            lines.append(f"  scan enable of {len(members)} chained flops from {source}")
            if source != "scan_en":
                problems.append(f"{level}: {len(members)} chained flops take their scan enable from {source}, such as {members[0]}")
        for name, (master, reason) in off.items():
            lines.append(f"  off chain: {name} ({master}): {reason}")
        lines.append("")
        shares[level] = (len(flops), len(on_chain))

    tile_flops, tile_on = shares["tile"]
    top_flops, top_on = shares["top"]
    count = len(tiles)
    total = count * tile_flops + top_flops
    total_on = count * tile_on + top_on
    lines.append("design")
    lines.append("")
    lines.append(f"  flops {count} x {tile_flops} + {top_flops} = {total}, on chains {count} x {tile_on} + {top_on} = {total_on}"
                 f" ({100.0 * total_on / total:.3f}%)")
    chained = sum(1 for line in listing if line.startswith("top ") and " off " not in line)
    lines.append(f"  flops shifted through the top's scan ports: {chained}")
    if chained != total_on:
        problems.append(f"the top's chains hold {chained} flops, the levels {total_on}")
    for name in tiles:
        if not any(member[0] == "block" and member[1] == name for chains_entry in top.chains.values() for member in chains_entry[0]):
            problems.append(f"tile instance {name} is on no chain of the top")
    lines.append("")
    for problem in problems:
        lines.append(f"problem: {problem}")
    records.write_text(os.path.join(args.out, "scan.txt"), lines)
    records.write_text(os.path.join(args.out, "scan_flops.txt"), listing)
    print("\n".join(lines))
    if problems:
        raise RecordError(f"{len(problems)} problems, the first: {problems[0]}")


if __name__ == "__main__":
    records.run(main)
