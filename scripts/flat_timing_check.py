#!/usr/bin/env python3
"""Judge a flat timing report of both levels against the specification's limits."""

import argparse
import re
import sys

NUMBER = r"(-?\d+\.\d)"
CLOCKS = ("clk", "apb_clk")
LINES = {
    "corner": re.compile(r"corner (slow|fast)$"),
    "mode": re.compile(r"mode (func|shift)$"),
    "unannotated_nets": re.compile(r"unannotated_nets (\d+)$"),
    "unloaded_drivers": re.compile(r"unloaded_drivers (\d+)$"),
    "acc_loop": re.compile(r"acc_loop (\S+) setup_ps %s registers (\d+)$" % NUMBER),
    "clock": re.compile(r"clock (\S+) (clk|apb_clk) registers (\d+) latency_ps %s %s skew_ps %s$" % (NUMBER, NUMBER, NUMBER)),
    "clock_tap": re.compile(r"clock_tap (\S+) registers (\d+) latency_ps %s %s skew_ps %s$" % (NUMBER, NUMBER, NUMBER)),
    "worst": re.compile(r"worst (setup|hold)_ps %s$" % NUMBER),
}
SECTIONS = ("corner", "mode", "unannotated_nets", "unloaded_drivers", "acc_loop", "clock top", "clock all clk", "clock all apb_clk",
            "clock_tap", "worst setup_ps", "worst hold_ps")


class Spread:
    def __init__(self, registers, low, high, skew):
        self.registers = int(registers)
        self.low = float(low)
        self.high = float(high)
        self.skew = float(skew)


def read_report(path, faults):
    report = {"loops": {}, "clocks": {}, "taps": {}, "worst": {}, "sections": set()}
    try:
        text = open(path).read()
    except OSError as error:
        faults.append("cannot read %s: %s" % (path, error.strerror))
        return report
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        pattern = LINES.get(line.split()[0])
        match = pattern.match(line) if pattern else None
        if not match:
            faults.append("%s:%d: cannot read '%s'" % (path, number, line[:120]))
            continue
        kind = line.split()[0]
        fields = match.groups()
        if kind in ("corner", "mode", "unannotated_nets", "unloaded_drivers"):
            key, table, value = kind, report, fields[0]
        elif kind == "acc_loop":
            key, table, value = fields[0], report["loops"], float(fields[1])
        elif kind == "clock":
            key, table, value = fields[:2], report["clocks"], Spread(*fields[2:])
        elif kind == "clock_tap":
            key, table, value = fields[0], report["taps"], Spread(*fields[1:])
        else:
            key, table, value = fields[0], report["worst"], float(fields[1])
        if key in table:
            faults.append("%s:%d: '%s' appears twice" % (path, number, line[:120]))
            continue
        table[key] = value
        if isinstance(value, Spread) and abs(value.high - value.low - value.skew) > 0.15:
            faults.append("%s:%d: skew %.1f ps is not the spread of %.1f to %.1f ps" % (path, number, value.skew, value.low, value.high))
        report["sections"].update({kind, " ".join(line.split()[:2]), " ".join(line.split()[:3])})
    for section in SECTIONS:
        if section not in report["sections"]:
            faults.append("%s: section '%s' is missing" % (path, section))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="report of scripts/flat_timing.tcl")
    parser.add_argument("--insertion-ps", type=float, required=True, help="latest clk arrival at any register")
    parser.add_argument("--skew-ps", type=float, required=True, help="spread of each clock over all its registers")
    parser.add_argument("--corner", choices=("slow", "fast"))
    parser.add_argument("--mode", choices=("func", "shift"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    report = read_report(args.report, faults)
    lines = ["report %s, %s corner, %s mode" % (args.report, report.get("corner", "no"), report.get("mode", "no")),
             "limits               clk insertion %.0f ps, skew %.0f ps" % (args.insertion_ps, args.skew_ps)]
    for name in ("corner", "mode"):
        expected = getattr(args, name)
        if expected and name in report and report[name] != expected:
            faults.append("the report is of %s %s, not %s" % (name, report[name], expected))

    # parasitics
    if "unannotated_nets" in report:
        lines.append("unannotated nets     %s" % report["unannotated_nets"])
        if int(report["unannotated_nets"]) > 0:
            faults.append("%s nets carry no parasitics" % report["unannotated_nets"])
    if "unloaded_drivers" in report:
        lines.append("unloaded drivers     %s, without parasitics since they drive nothing" % report["unloaded_drivers"])

    # accumulator loop of every tile
    loops = report["loops"]
    if loops:
        tile = min(loops, key=loops.get)
        lines.append("accumulator loop     %d tiles, least setup %+.1f ps at %s" % (len(loops), loops[tile], tile))
    for tile, slack in sorted(loops.items()):
        if slack <= 0:
            faults.append("accumulator loop of %s: setup %+.1f ps" % (tile, slack))
    owners = {owner for owner, clock in report["clocks"] if owner not in ("top", "all")}
    for tile in sorted(set(loops) - owners):
        faults.append("tile %s has an accumulator loop but no clock line" % tile)
    for tile in sorted(owners - set(loops)):
        faults.append("tile %s has a clock line but no accumulator loop" % tile)

    # each clock over every register of both levels
    for clock in CLOCKS:
        parts = {owner: spread for (owner, name), spread in report["clocks"].items() if name == clock and owner != "all"}
        total = report["clocks"].get(("all", clock))
        if not total:
            continue
        if not parts:
            faults.append("clock all %s has no line of its own registers at the top or a tile" % clock)
            continue
        registers = sum(spread.registers for spread in parts.values())
        low = min(spread.low for spread in parts.values())
        latest = max(parts, key=lambda owner: parts[owner].high)
        high = parts[latest].high
        if (registers, low, high) != (total.registers, total.low, total.high):
            faults.append("clock all %s gives %d registers at %.1f to %.1f ps, its owners %d at %.1f to %.1f ps"
                          % (clock, total.registers, total.low, total.high, registers, low, high))
        high = max(high, total.high)
        skew = max(high - min(low, total.low), total.skew)
        lines.append("%-20s %d registers, %.1f to %.1f ps, skew %.1f ps" % (clock, registers, low, high, skew))
        if clock == "clk" and high > args.insertion_ps:
            faults.append("clk reaches a register of %s at %.1f ps, above the specification's %.0f ps"
                          % (latest, high, args.insertion_ps))
        if skew > args.skew_ps:
            faults.append("%s skew %.1f ps over every register, above the specification's %.0f ps" % (clock, skew, args.skew_ps))

    # whole design
    for check in ("setup", "hold"):
        if check in report["worst"]:
            slack = report["worst"][check]
            lines.append("worst %-14s %+.1f ps" % (check, slack))
            if slack < 0:
                faults.append("worst %s %+.1f ps" % (check, slack))

    lines.extend("fault: " + fault for fault in faults)
    lines.append("flat timing check: %s" % ("%d faults" % len(faults) if faults else "pass"))
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
