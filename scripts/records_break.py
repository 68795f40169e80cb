#!/usr/bin/env python3
import argparse
import re
import sys


def first_component(lines, wanted):
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and wanted(line):
            return index
    sys.exit("records_break: no component to break")


def main():
    parser = argparse.ArgumentParser(description="copies of a layout's DEF, netlist or report with one known fault")
    parser.add_argument("fault", choices=["def-line", "flavour", "disconnect", "drop-line"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--master", default="SDFH", help="the first instance of this master loses its pin")
    parser.add_argument("--pin", default="SI")
    parser.add_argument("--match", help="the first line that holds this text is dropped")
    args = parser.parse_args()
    text = open(args.source).read()

    if args.fault == "def-line":
        # a component line cut after its name
        lines = text.splitlines(keepends=True)
        index = first_component(lines, lambda line: re.match(r"\s*-\s+\S+\s+\w+_ASAP7_75t_", line) and "FILLER" not in line)
        name = lines[index].split()[1]
        lines[index] = f"    - {name} ;\n"
        print(f"component {name} cut to its name")
        text = "".join(lines)
    elif args.fault == "flavour":
        lines = text.splitlines(keepends=True)
        index = first_component(lines, lambda line: "_ASAP7_75t_R " in line and not re.search(r"FILLER|TAPCELL", line))
        lines[index] = lines[index].replace("_ASAP7_75t_R ", "_ASAP7_75t_X ", 1)
        print(f"component {lines[index].split()[1]} given the flavour X")
        text = "".join(lines)
    elif args.fault == "drop-line":
        lines = text.splitlines(keepends=True)
        index = next((index for index, line in enumerate(lines) if args.match and args.match in line), None)
        if index is None:
            sys.exit(f"records_break: no line holds {args.match}")
        print(f"line {index + 1} dropped: {lines[index].strip()[:100]}")
        del lines[index]
        text = "".join(lines)
    else:
        match = re.search(r"^\s*%s\w*\s+(\\\S+|\S+)\s*\((.*?)\);" % re.escape(args.master), text, flags=re.M | re.S)
        if not match:
            sys.exit(f"records_break: no instance of {args.master}")
        pin = re.search(r"\.%s\(([^()]*)\)" % re.escape(args.pin), match.group(2))
        if not pin:
            sys.exit(f"records_break: {match.group(1)} has no pin {args.pin}")
        start = match.start(2) + pin.start(1)
        text = text[:start] + text[match.start(2) + pin.end(1):]
        print(f"pin {args.pin} of {match.group(1)} disconnected")
    with open(args.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
