#!/usr/bin/env python3
import argparse

import records_netlist as records
from records_netlist import RecordError

CLASSES = (
    ("load_inputs", "load stream inputs", ("setup", "hold")),
    ("load_outputs", "load stream output", ("setup", "hold")),
    ("result_inputs", "result stream input", ("setup", "hold")),
    ("result_outputs", "result stream outputs", ("setup", "hold")),
    ("apb_inputs", "APB inputs", ("setup", "hold")),
    ("apb_outputs", "APB outputs", ("setup", "hold")),
    ("spine_launch", "from spine registers", ("setup", "hold")),
    ("spine_capture", "into spine registers", ("setup", "hold")),
    ("tile_feed", "through the tiles' feed inputs", ("setup", "hold")),
    ("sram_outputs", "from SRAM outputs", ("setup", "hold")),
    ("crossing_launch", "from u_cdc_* registers", ("setup", "hold")),
    ("crossing_capture", "into u_cdc_* registers", ("setup", "hold")),
    ("apb_to_core", "apb_clk to clk", ("setup",)),
    ("core_to_apb", "clk to apb_clk", ("setup",)),
    ("accumulator", "accumulator loop", ("setup", "hold")),
)
CORNERS = (("slow", "SS"), ("fast", "FF"))


class Path:
    def __init__(self, slack, start, start_clock, end, end_clock):
        self.slack = slack
        self.start = start
        self.start_clock = start_clock
        self.end = end
        self.end_clock = end_clock


def read_report(path, corner):
    header = {}
    paths = {}
    for number, line in enumerate(open(records.need_file(path)), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if line.startswith("path\t"):
            fields = line.split("\t")
            if len(fields) == 4 and fields[3] == "none":
                raise RecordError(f"{path}:{number}: the class {fields[1]} has no {fields[2]} path")
            if len(fields) != 8:
                raise RecordError(f"{path}:{number}: cannot read path line: {line[:120]}")
            try:
                slack = float(fields[3])
            except ValueError:
                raise RecordError(f"{path}:{number}: slack '{fields[3]}' is not a number")
            key = (fields[1], fields[2])
            if key in paths:
                raise RecordError(f"{path}:{number}: {fields[1]} {fields[2]} appears twice")
            paths[key] = Path(slack, *fields[4:8])
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in ("corner", "unannotated_drivers", "tiles"):
            raise RecordError(f"{path}:{number}: cannot read line: {line[:120]}")
        header[words[0]] = words[1]
    for name in ("corner", "unannotated_drivers", "tiles"):
        if name not in header:
            raise RecordError(f"{path}: section '{name}' is missing")
    if header["corner"] != corner:
        raise RecordError(f"{path}: corner {header['corner']}, expected {corner}")
    for name, title, checks in CLASSES:
        for check in checks:
            if (name, check) not in paths:
                raise RecordError(f"{path}: no {check} path of the class {name} ({title})")
    known = {(name, check) for name, title, checks in CLASSES for check in checks}
    extra = sorted(set(paths) - known)
    if extra:
        raise RecordError(f"{path}: unknown class {extra[0][0]} {extra[0][1]}")
    return header, paths


def main():
    parser = argparse.ArgumentParser(description="worst path of each class at SS and FF, flat across both levels")
    parser.add_argument("--slow", required=True, help="the timer's report at SS")
    parser.add_argument("--fast", required=True, help="the timer's report at FF")
    parser.add_argument("--layout", required=True, help="the top's layout folder, named in the record")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = {"slow": read_report(args.slow, "slow"), "fast": read_report(args.fast, "fast")}
    tiles = {corner: header["tiles"] for corner, (header, paths) in reports.items()}
    if len(set(tiles.values())) != 1:
        raise RecordError(f"the corners count different numbers of tiles: {tiles}")

    lines = [f"layout: {args.layout}, {tiles['slow']} tiles read flat", ""]
    for corner, code in CORNERS:
        header, paths = reports[corner]
        lines.append(f"{code}: {header['unannotated_drivers']} drivers without parasitics")
    lines.append("")
    lines.append(f"  {'class':<32} {'corner':<6} {'check':<6} {'slack ps':>9}  startpoint -> endpoint")
    worst = {}
    for name, title, checks in CLASSES:
        for check in checks:
            for corner, code in CORNERS:
                path = reports[corner][1][(name, check)]
                lines.append(f"  {title:<32} {code:<6} {check:<6} {path.slack:>9.1f}  "
                             f"{path.start} ({path.start_clock}) -> {path.end} ({path.end_clock})")
                if (corner, check) not in worst or path.slack < worst[(corner, check)][0]:
                    worst[(corner, check)] = (path.slack, title)
    lines.append("")
    for corner, code in CORNERS:
        for check in ("setup", "hold"):
            slack, title = worst[(corner, check)]
            lines.append(f"least {check} slack at {code}: {slack:.1f} ps, {title}")
    records.write_text(args.out, lines)
    print("\n".join(lines))
    negative = [f"{dict(CORNERS)[corner]} {check}" for (corner, check), (slack, title) in worst.items() if slack < 0]
    if negative:
        raise RecordError(f"negative slack at {', '.join(negative)}")


if __name__ == "__main__":
    records.run(main)
