#!/usr/bin/env python3
import argparse
import csv
import re
import tomllib

import records_netlist as records
from records_netlist import RecordError

FLAVOURS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
PARTS = ("internal", "switching", "leakage")


class Power:
    def __init__(self):
        self.parts = {part: 0.0 for part in PARTS}
        self.leakage = {flavour: 0.0 for flavour, name in FLAVOURS}
        self.count = {flavour: 0 for flavour, name in FLAVOURS}

    def add(self, values, flavour):
        for part, value in zip(PARTS, values):
            self.parts[part] += value
        if flavour is not None:
            self.leakage[flavour] += values[2]
            self.count[flavour] += 1

    def merge(self, other):
        for part in PARTS:
            self.parts[part] += other.parts[part]
        for flavour in self.leakage:
            self.leakage[flavour] += other.leakage[flavour]
            self.count[flavour] += other.count[flavour]

    @property
    def total(self):
        return sum(self.parts.values())


def read_summary(path):
    summary = {"profile": []}
    groups = {}
    for number, line in enumerate(open(records.need_file(path)), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "profile":
                summary["profile"].append(line.strip().removeprefix("profile "))
            elif words[0] in ("tiles", "unannotated_drivers", "leaves") and len(words) == 2:
                summary[words[0]] = int(words[1])
            elif words[0] == "total" and len(words) == 5:
                summary["total"] = [float(word) for word in words[1:]]
            elif words[0] == "group" and len(words) == 6:
                groups[words[1]] = [float(word) for word in words[2:]]
            else:
                raise ValueError
        except ValueError:
            raise RecordError(f"{path}:{number}: cannot read line: {line.strip()[:120]}")
    for name in ("tiles", "unannotated_drivers", "total", "leaves"):
        if name not in summary:
            raise RecordError(f"{path}: section '{name}' is missing")
    # the simulation's own account of what it played and how much of the netlist moved
    for start in ("Toggle coverage:", "Played ", "Rises of each clock"):
        if not any(line.startswith(start) for line in summary["profile"]):
            raise RecordError(f"{path}: the activity profile has no line '{start}'")
    for name in ("sequential", "combinational", "clock", "macro", "pad"):
        if name not in groups:
            raise RecordError(f"{path}: group '{name}' is missing")
    return summary, groups


TILE = re.compile(r"(g_tile\[\d+\]\.u_tile)/")


def read_instances(path, macro_masters):
    tiles = {}
    top = Power()
    macros = {}
    empty = {}
    count = 0
    with open(records.need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "internal", "switching", "leakage"]:
            raise RecordError(f"{path}:1: not an instance table: {' '.join(header)[:120]}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise RecordError(f"{path}:{number}: cannot read instance line: {line.strip()[:120]}")
            name, master = fields[0].replace("\\", ""), fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise RecordError(f"{path}:{number}: power of {name} is not a number: {' '.join(fields[2:])}")
            count += 1
            if master in macro_masters:
                macros[name] = (master, values)
                continue
            flavour = records.flavour(master)
            if flavour is None:
                raise RecordError(f"{path}:{number}: no threshold flavour in {master} ({name})")
            if master.startswith(records.PHYSICAL):
                if any(values):
                    raise RecordError(f"{path}:{number}: {master} ({name}) draws power")
                empty[master] = empty.get(master, 0) + 1
                continue
            tile = TILE.match(name)
            owner = tiles.setdefault(tile.group(1), Power()) if tile else top
            owner.add(values, flavour)
    if count == 0:
        raise RecordError(f"{path}: no instances")
    return tiles, top, macros, empty, count


def signoff_figure(path, design):
    with open(records.need_file(path)) as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == design and row.get("figure") == "power_mw":
                try:
                    return float(row["value"])
                except ValueError:
                    break
    raise RecordError(f"{path}: no power_mw figure of {design}")


def mw(watts):
    return f"{watts * 1e3:9.3f}"


def row(name, power):
    return f"  {name:<22} {mw(power.parts['internal'])} {mw(power.parts['switching'])} {mw(power.parts['leakage'])} {mw(power.total)}"


def main():
    parser = argparse.ArgumentParser(description="power at TT on a workload, by tile, top and SRAM, with leakage by flavour")
    parser.add_argument("--summary", required=True, help="the router's summary")
    parser.add_argument("--instances", required=True, help="the router's table of leaf cells")
    parser.add_argument("--limits", required=True, help="limits file with the SRAM macros' power budgets")
    parser.add_argument("--signoff", required=True, help="sign-off figures, for its power")
    parser.add_argument("--design", default="oei_top")
    parser.add_argument("--layout", required=True, help="the top's layout folder, named in the record")
    parser.add_argument("--workload", required=True, help="the workload's simulation, named in the record")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        budgets = tomllib.load(open(records.need_file(args.limits), "rb"))["power"]["macro_mw"]
    except (KeyError, tomllib.TOMLDecodeError) as error:
        raise RecordError(f"{args.limits}: no power.macro_mw ({error})")
    summary, groups = read_summary(args.summary)
    tiles, top, macros, empty, count = read_instances(args.instances, set(budgets))
    signoff = signoff_figure(args.signoff, args.design)

    if count != summary["leaves"]:
        raise RecordError(f"{args.instances} holds {count} cells, the summary {summary['leaves']}")
    if len(tiles) != summary["tiles"]:
        raise RecordError(f"{len(tiles)} tiles draw power, of {summary['tiles']} instances")
    if not macros:
        raise RecordError(f"{args.instances}: no SRAM macro")

    design = Power()
    tile_sum = Power()
    for power in tiles.values():
        tile_sum.merge(power)
    design.merge(tile_sum)
    design.merge(top)
    sram = Power()
    for master, values in macros.values():
        sram.add(values, None)
    design.merge(sram)
    reported = sum(summary["total"][:3])
    if abs(design.total - reported) > 1e-3 * reported:
        raise RecordError(f"the cells add up to {design.total * 1e3:.3f} mW, the power report gives {reported * 1e3:.3f} mW")

    lines = [f"layout: {args.layout}, {len(tiles)} tiles read flat, typical corner", f"workload: {args.workload}",
             f"drivers without parasitics: {summary['unannotated_drivers']}", "", "activity:"]
    lines += [f"  {line}" for line in summary["profile"]]
    lines.append("")
    lines.append(f"  {'mW':<22} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    for name in sorted(tiles, key=lambda name: int(re.search(r"\d+", name).group())):
        lines.append(row(name, tiles[name]))
    lines.append(row(f"{len(tiles)} tiles", tile_sum))
    lines.append(row("top, own cells", top))
    for name in sorted(macros):
        power = Power()
        power.add(macros[name][1], None)
        lines.append(row(name.replace(".u_sram.u_macro", ""), power))
    lines.append(row(f"{len(macros)} SRAM macros", sram))
    lines.append(row("design", design))
    lines.append("")

    budget = sum(budgets[master] for master, values in macros.values()) / 1e3
    lines.append(f"SRAM budgets of the limits: {budget * 1e3:.1f} mW for {len(macros)} macros, "
                 + ", ".join(f"{master} {value:g} mW" for master, value in budgets.items()))
    lines.append(f"design with the budgets added, as sign-off counts: {(design.total + budget) * 1e3:.3f} mW")
    lines.append(f"top and SRAMs with the budgets, tiles left out: {(top.total + sram.total + budget) * 1e3:.3f} mW"
                 f" (sign-off {signoff:.1f} mW)")
    lines.append("")

    lines.append("leakage by flavour, uW")
    lines.append(f"  {'':<22} " + " ".join(f"{name:>9}" for flavour, name in FLAVOURS) + f" {'all':>9}")
    cells = Power()
    cells.merge(tile_sum)
    cells.merge(top)
    mean = {flavour: value / len(tiles) for flavour, value in tile_sum.leakage.items()}
    for name, leakage in (("one tile, mean", mean), (f"{len(tiles)} tiles", tile_sum.leakage),
                          ("top, own cells", top.leakage), ("all cells", cells.leakage)):
        values = [leakage[flavour] for flavour, label in FLAVOURS]
        lines.append(f"  {name:<22} " + " ".join(f"{value * 1e6:9.1f}" for value in values) + f" {sum(values) * 1e6:9.1f}")
    lines.append(f"  {'SRAM macros':<22} {'':>29} {sram.parts['leakage'] * 1e6:9.1f}")
    lines.append(f"  {'number of cells':<22} " + " ".join(f"{cells.count[flavour]:9d}" for flavour, name in FLAVOURS)
                 + f" {sum(cells.count.values()):9d}")
    lines.append("")
    lines.append("groups of the power report, mW: " + ", ".join(f"{name} {sum(values[:3]) * 1e3:.3f}" for name, values in groups.items()))
    fill = sum(count for master, count in empty.items() if not master.startswith("TAPCELL"))
    taps = sum(count for master, count in empty.items() if master.startswith("TAPCELL"))
    lines.append(f"cells without power views, not counted: {fill} fill and decap, {taps} taps and end caps")
    records.write_text(args.out, lines)
    print("\n".join(lines))


if __name__ == "__main__":
    records.run(main)
