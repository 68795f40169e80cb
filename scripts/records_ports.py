#!/usr/bin/env python3
import argparse
import re

import records_netlist as records
from records_netlist import RecordError


def top_ports(path, top):
    text = open(records.need_file(path)).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(top), text, flags=re.S)
    if not match:
        raise RecordError(f"{path}: no module {top}")
    return {name.strip().lstrip("\\") for name in match.group(1).split(",") if name.strip()}


def main():
    parser = argparse.ArgumentParser(description="the top's ports of a simulation dump")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="oei_top")
    parser.add_argument("--scope", default="oei_top_tb.dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = top_ports(args.netlist, args.top)
    wanted = args.scope.split(".")
    stack = []
    header = []
    timescale = None
    kept = {}
    source = open(records.need_file(args.vcd))
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack == wanted:
            if words[4] in ports:
                kept[words[3]] = words[4]
                header.append(line)
        elif words[0] in ("$timescale", "$date", "$version"):
            block = [line]
            while "$end" not in line:
                line = next(source)
                block.append(line)
            if words[0] == "$timescale":
                timescale = "".join(block)
        elif words[0] == "$enddefinitions":
            break
    else:
        raise RecordError(f"{args.vcd}: no $enddefinitions")
    if timescale is None:
        raise RecordError(f"{args.vcd}: no $timescale")
    missing = sorted(ports - set(kept.values()))
    if missing:
        raise RecordError(f"{args.vcd}: scope {args.scope} has no signal for the ports {', '.join(missing[:5])}")

    changes = 0
    with open(args.out, "w") as out:
        out.write(timescale)
        for name in wanted:
            out.write(f"$scope module {name} $end\n")
        out.writelines(header)
        out.write("$upscope $end\n" * len(wanted))
        out.write("$enddefinitions $end\n")
        time = None
        for line in source:
            first = line[:1]
            if first == "#":
                time = line
                continue
            if first in "bBrR":
                code = line.split()[-1]
            elif first in "01xXzZ":
                code = line[1:].strip()
            else:
                if line.startswith(("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff")) or not line.strip():
                    continue
                raise RecordError(f"{args.vcd}: cannot read the change {line.strip()[:80]}")
            if code in kept:
                if time is not None:
                    out.write(time)
                    time = None
                out.write(line)
                changes += 1
    if changes == 0:
        raise RecordError(f"{args.vcd}: no change on any port")
    print(f"{len(kept)} ports, {changes} changes written to {args.out}")


if __name__ == "__main__":
    records.run(main)
