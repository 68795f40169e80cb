#!/usr/bin/env python3
import argparse
import re

import records_netlist as records
from records_netlist import RecordError

GROUPS = [
    ("logic from synthesis", ["flops", "logic"]),
    ("spine repeaters", ["spine repeaters"]),
    ("timing and design repair", ["timing buffers", "design-repair buffers", "remapped gates", "tie cells"]),
    ("hold buffers", ["hold buffers"]),
    ("clock cells", ["clock gates", "tree buffers", "trunk drivers", "clock taps", "clock pads"]),
    ("port buffers", ["port buffers"]),
    ("ECO cells", ["test-enable buffers", "slew buffers"]),
    ("taps and end caps", ["taps", "end caps"]),
]
KINDS = [kind for title, kinds in GROUPS for kind in kinds]
TAPS = ("taps", "end caps")

# inserted cells by the names that the layout steps give them
NAMED = [
    (r"rebuffer\d+", "timing buffers"),
    (r"(load_slew|max_length)\d+", "design-repair buffers"),
    (r"remap\d+", "remapped gates"),
    (r"hold\d+", "hold buffers"),
    (r"clkbuf_\w+", "tree buffers"),
    (r"clk_(trunk|west)_\d+", "trunk drivers"),
    (r"clk_tap_\w+", "clock taps"),
    (r"clk_pad_\w+", "clock pads"),
    (r"(input|output)\d+", "port buffers"),
    (r"eco_enable_\d+_\d+", "test-enable buffers"),
    (r"buf\d+", "slew buffers"),
]


def synthesized_cells(path):
    modules = records.read_verilog(path)
    if len(modules) != 1:
        raise RecordError(f"{path}: expected one module, found {', '.join(modules)}")
    module = next(iter(modules.values()))
    return {name: cell.master for name, cell in module.cells.items()}


class Level:
    def __init__(self, name, components, synthesized, macros):
        self.name = name
        self.components = components
        self.synthesized = synthesized
        self.macros = macros
        self.count = {kind: 0 for kind in KINDS}
        self.area = {kind: 0.0 for kind in KINDS}
        self.fill = 0
        self.fill_area = 0.0
        self.blocks = {}
        self.kept = 0

    def add(self, kind, master):
        self.count[kind] += 1
        self.area[kind] += records.area(self.macros, master)

    def total(self, taps=True):
        return sum(count for kind, count in self.count.items() if taps or kind not in TAPS)

    def total_area(self, taps=True):
        return sum(area for kind, area in self.area.items() if taps or kind not in TAPS)

    def synthesis_cells(self):
        return sum(1 for master in self.synthesized.values() if records.is_standard(master))


def classify(component, synthesized):
    name, master = component.name, component.master
    if name in synthesized:
        if records.is_clock_gate(master):
            return "clock gates"
        if records.is_flop(master) or records.is_latch(master):
            return "flops"
        return "logic"
    if master.startswith("TAPCELL"):
        if name.startswith("TAP_TAPCELL_ROW_"):
            return "taps"
        if name.startswith("PHY_EDGE_ROW_"):
            return "end caps"
        raise RecordError(f"tap cell {name} is neither a row tap nor an end cap")
    for pattern, kind in NAMED:
        if re.fullmatch(pattern, name):
            return kind
    # design repair gives every load of a tie cell its own, named after the load
    if master.startswith(("TIEHI", "TIELO")):
        load = re.fullmatch(r"(.+)_\d+", name)
        if load:
            return "tie cells"
    return None


def spine_box(components, macros, block, units):
    """The band between the two tile rows, east of the west region."""
    tiles = [component for component in components if component.master == block]
    if not tiles:
        return None
    width, height = macros[block]["size"]
    width, height = width * units, height * units
    rows = sorted({tile.y for tile in tiles})
    if len(rows) != 2:
        raise RecordError(f"expected two rows of {block}, found rows at y {rows}")
    west = min(tile.x for tile in tiles)
    east = max(tile.x for tile in tiles) + width
    return (west, rows[0] + height, east, rows[1])


def repair_buffer_on_spine(graph, name, stage_prefixes, block):
    """True when a design-repair buffer carries a bus between a spine stage and the tiles."""
    module = graph.module

    def through(cell):
        master = module.cells[cell].master
        return records.is_buffer(master) or records.is_inverter(master)

    net = graph.net(name, "A")
    for _ in range(64):
        driver = graph.drivers.get(net)
        if driver is None or driver[0] == "port":
            break
        cell = driver[1]
        master = module.cells[cell].master
        if master == block:
            return True
        if records.is_flop(master):
            return cell.startswith(stage_prefixes)
        if not through(cell):
            break
        net = graph.net(cell, "A")
    work = [graph.net(name, "Y")]
    seen = set()
    while work:
        net = work.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for kind, cell, pin in graph.loads.get(net, []):
            if kind != "cell":
                continue
            master = module.cells[cell].master
            if master == block:
                return True
            if records.is_flop(master) and cell.startswith(stage_prefixes):
                return True
            if through(cell):
                work.append(graph.net(cell, "Y"))
    return False


def read_level(name, def_path, synth_path, macros, netlist_path=None, block=None, stage_prefixes=()):
    components, units = records.read_def_components(def_path)
    synthesized = synthesized_cells(synth_path)
    level = Level(name, components, synthesized, macros)
    unknown = []
    box = spine_box(components, macros, block, units) if block else None
    graph = None
    if box and netlist_path:
        modules = records.read_verilog(netlist_path)
        if name not in modules:
            raise RecordError(f"{netlist_path}: no module {name}")
        graph = records.Graph(modules[name], macros)
    for component in components:
        master = component.master
        if master.startswith(("FILLER", "DECAP")):
            level.fill += 1
            level.fill_area += records.area(macros, master)
            continue
        if not records.is_standard(master):
            level.blocks[master] = level.blocks.get(master, 0) + 1
            continue
        if component.status == "UNPLACED":
            raise RecordError(f"{def_path}: {component.name} is not placed")
        kind = classify(component, synthesized)
        if kind is None:
            unknown.append(f"{component.name} ({master})")
            continue
        if component.name in synthesized:
            level.kept += 1
        if kind == "design-repair buffers" and graph is not None:
            x0, y0, x1, y1 = box
            inside = x0 <= component.x < x1 and y0 <= component.y < y1
            if inside and repair_buffer_on_spine(graph, component.name, stage_prefixes, block):
                kind = "spine repeaters"
        level.add(kind, master)
    if unknown:
        raise RecordError(f"{def_path}: {len(unknown)} cells of no known kind, such as {', '.join(unknown[:5])}")
    return level


def level_table(level):
    lines = [f"{level.name}", ""]
    lines.append(f"  {'kind':<28} {'cells':>8} {'area um2':>11}")
    for title, kinds in GROUPS:
        count = sum(level.count[kind] for kind in kinds)
        lines.append(f"  {title:<28} {count:>8} {sum(level.area[kind] for kind in kinds):>11.1f}")
        if len(kinds) == 1:
            continue
        for kind in kinds:
            lines.append(f"    {kind:<26} {level.count[kind]:>8} {level.area[kind]:>11.1f}")
    lines.append(f"  {'placed, with taps':<28} {level.total():>8} {level.total_area():>11.1f}")
    lines.append(f"  {'placed, without taps':<28} {level.total(False):>8} {level.total_area(False):>11.1f}")
    lines.append(f"  {'fill and decap (not counted)':<28} {level.fill:>8} {level.fill_area:>11.1f}")
    for master, count in sorted(level.blocks.items()):
        lines.append(f"  {'macro ' + master:<28} {count:>8}")
    synthesis = level.synthesis_cells()
    lines.append("")
    lines.append(f"  cells after synthesis {synthesis}, of which {level.kept} are placed under their own names"
                 f" and {synthesis - level.kept} were removed or replaced by the layout steps")
    lines.append(f"  synthesis to placed: {level.total() / synthesis:.3f} with taps, {level.total(False) / synthesis:.3f} without")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="placed cells by kind at both levels and in the whole design")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True, help="the top's routed netlist, for the spine's buses")
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-synth", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", default="oei_tile")
    parser.add_argument("--spine-stage", action="append", default=["u_spine_west.", "u_spine_mid."])
    parser.add_argument("--spec-cells", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = records.read_lef(args.lef)
    if args.block not in macros:
        raise RecordError(f"no LEF view of {args.block}")
    tile = read_level(args.block, args.tile_def, args.tile_synth, macros)
    top = read_level("oei_top", args.top_def, args.top_synth, macros, args.top_netlist, args.block,
                     tuple(args.spine_stage))
    tiles = top.blocks.get(args.block, 0)
    if tiles == 0:
        raise RecordError(f"{args.top_def}: no instance of {args.block}")

    lines = [f"layout: top {args.top_def}, tile {args.tile_def}",
             f"synthesis: top {args.top_synth}, tile {args.tile_synth}", ""]
    lines += level_table(tile)
    lines += level_table(top)
    lines.append("design")
    lines.append("")
    for taps, label in ((True, "with taps"), (False, "without taps")):
        total = tiles * tile.total(taps) + top.total(taps)
        difference = total - args.spec_cells
        lines.append(f"  placed cells {label}: {tiles} x {tile.total(taps)} + {top.total(taps)} = {total},"
                     f" {difference:+d} ({100.0 * difference / args.spec_cells:+.1f}%) against {args.spec_cells}")
    synthesis = tiles * tile.synthesis_cells() + top.synthesis_cells()
    lines.append(f"  cells after synthesis: {tiles} x {tile.synthesis_cells()} + {top.synthesis_cells()} = {synthesis}")
    records.write_text(args.out, lines)
    print("\n".join(lines))


if __name__ == "__main__":
    records.run(main)
