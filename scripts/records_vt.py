#!/usr/bin/env python3
import argparse

import records_netlist as records
from records_netlist import RecordError

FLAVOURS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))


class Mix:
    def __init__(self):
        self.count = {flavour: 0 for flavour, name in FLAVOURS}
        self.area = {flavour: 0.0 for flavour, name in FLAVOURS}

    def add(self, flavour, area, times=1):
        self.count[flavour] += times
        self.area[flavour] += area * times

    def merge(self, other, times=1):
        for flavour in self.count:
            self.count[flavour] += other.count[flavour] * times
            self.area[flavour] += other.area[flavour] * times

    def share(self, flavour):
        total = sum(self.count.values())
        total_area = sum(self.area.values())
        return 100.0 * self.count[flavour] / total, 100.0 * self.area[flavour] / total_area


def read_mix(path, macros):
    components, units = records.read_def_components(path)
    cells, taps = Mix(), Mix()
    blocks = {}
    for component in components:
        master = component.master
        if master.startswith(("FILLER", "DECAP")):
            continue
        flavour = records.flavour(master)
        if flavour is None:
            if master.endswith("_ASAP7_75t") or "ASAP7" in master:
                raise RecordError(f"{path}: no threshold flavour in {master} ({component.name})")
            blocks[master] = blocks.get(master, 0) + 1
            continue
        target = taps if master.startswith("TAPCELL") else cells
        target.add(flavour, records.area(macros, master))
    if sum(cells.count.values()) == 0:
        raise RecordError(f"{path}: no standard cells")
    return cells, taps, blocks


def table(title, mix, taps, limit):
    lines = [title, ""]
    lines.append(f"  {'flavour':<8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
    total = sum(mix.count.values())
    total_area = sum(mix.area.values())
    for flavour, name in FLAVOURS:
        count_share, area_share = mix.share(flavour)
        lines.append(f"  {name:<8} {mix.count[flavour]:>8} {count_share:>6.1f}% {mix.area[flavour]:>10.1f} {area_share:>6.1f}%")
    lines.append(f"  {'all':<8} {total:>8} {'':>7} {total_area:>10.1f}")
    if taps is not None:
        tap_text = ", ".join(f"{taps.count[flavour]} {name}" for flavour, name in FLAVOURS if taps.count[flavour])
        lines.append(f"  taps and end caps, not counted above: {tap_text or 'none'}")
    count_share, area_share = mix.share("SL")
    verdict = "within" if count_share <= limit else "OVER"
    lines.append(f"  SLVT {count_share:.1f}% of cells ({area_share:.1f}% of area), {verdict} the limit of {limit:g}% of cells")
    lines.append("")
    return lines, count_share <= limit


def main():
    parser = argparse.ArgumentParser(description="cells and area by threshold flavour at both levels")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", default="oei_tile")
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share of cells, in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = records.read_lef(args.lef)
    tile, tile_taps, tile_blocks = read_mix(args.tile_def, macros)
    top, top_taps, top_blocks = read_mix(args.top_def, macros)
    tiles = top_blocks.get(args.block, 0)
    if tiles == 0:
        raise RecordError(f"{args.top_def}: no instance of {args.block}")

    # fill, decap, taps and end caps are left out, as in the limit's own count
    lines = [f"layout: top {args.top_def}, tile {args.tile_def}", ""]
    tile_lines, tile_ok = table(f"{args.block} (one instance)", tile, tile_taps, args.max)
    top_lines, top_ok = table("oei_top, own cells", top, top_taps, args.max)
    design = Mix()
    design.merge(tile, tiles)
    design.merge(top)
    design_lines, design_ok = table(f"design ({tiles} tiles and the top)", design, None, args.max)
    lines += tile_lines + top_lines + design_lines
    records.write_text(args.out, lines)
    print("\n".join(lines))
    if not (tile_ok and top_ok):
        raise RecordError(f"SLVT share over {args.max:g}% of cells at a level")


if __name__ == "__main__":
    records.run(main)
