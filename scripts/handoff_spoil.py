#!/usr/bin/env python3
"""Deliberately wrong copies of hand-off views, on which the hand-off checks must fail."""

import argparse
import re


def spoil_lib(text, pin, shift):
    """Takes shift ps off every hold table of one pin, so the model reads hold too easy."""
    start = text.index('pin("%s")' % pin)
    end = text.find('\n    pin("', start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]
    changed = 0

    def lower(match):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: "%.2f" % (float(number.group(0)) - shift), match.group(0)[7:])
        return "values(" + values

    pieces = re.split(r"(timing\(\) \{)", block)
    for index, piece in enumerate(pieces):
        if "timing_type : hold_rising;" in piece:
            pieces[index], count = re.subn(r'values\("[^)]*\)', lower, piece)
            changed += count
    if not changed:
        raise SystemExit("handoff spoil: pin %s has no hold table" % pin)
    return text[:start] + "".join(pieces) + text[end:]


def spoil_capacitance(text, pin):
    """Sets an output pin's own capacitance to zero, so a timer reads its delays at the external load alone."""
    start = text.index('pin("%s")' % pin)
    end = text.find("timing()", start)
    head, count = re.subn(r"(\n\s+(?:rise_|fall_)?capacitance : )[\d.]+;", r"\g<1>0;", text[start:end])
    if "direction : output;" not in head or not count:
        raise SystemExit("handoff spoil: pin %s is no output with a capacitance" % pin)
    return text[:start] + head + text[end:]


def spoil_lef(text, pin, layer):
    """Moves one pin a track up and drops the first obstruction of one layer."""
    match = re.search(r"(  PIN %s\n(?:.*\n)*?\s+RECT )([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)" % re.escape(pin), text)
    if not match:
        raise SystemExit("handoff spoil: no pin %s" % pin)
    x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
    moved = "%s%g %g %g %g" % (match.group(1), x0, y0 + 0.048, x1, y1 + 0.048)
    text = text[:match.start()] + moved + text[match.end():]
    obstruction = re.search(r"(  OBS\n(?:.*\n)*?    LAYER %s ;\n)(\s+RECT [^\n]*\n)" % re.escape(layer), text)
    if not obstruction:
        raise SystemExit("handoff spoil: no obstruction on %s" % layer)
    return text[:obstruction.start(2)] + text[obstruction.end(2):]


def spoil_netlist(text):
    """Moves one buffer's input to another net."""
    buffers = list(re.finditer(r"BUFx\w+ [^;]*?\.A\(([^)]*)\)", text))
    if len(buffers) < 2:
        raise SystemExit("handoff spoil: too few buffers")
    first, other = buffers[0], buffers[-1]
    if first.group(1) == other.group(1):
        raise SystemExit("handoff spoil: both buffers read one net")
    return text[:first.start(1)] + other.group(1) + text[first.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kind", choices=("lib", "capacitance", "lef", "netlist"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="load_valid")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--shift", type=float, default=20.0)
    args = parser.parse_args()
    with open(args.source) as file:
        text = file.read()
    if args.kind == "lib":
        text = spoil_lib(text, args.pin, args.shift)
    elif args.kind == "capacitance":
        text = spoil_capacitance(text, args.pin)
    elif args.kind == "lef":
        text = spoil_lef(text, args.pin, args.layer)
    else:
        text = spoil_netlist(text)
    with open(args.target, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
