#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="a copy of a tile view with one pin's early clock-to-output made faster")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--faster", type=float, required=True, help="ps taken off every delay of the arc")
    args = parser.parse_args()
    text = open(args.source).read()

    start = text.find('    pin("%s") {' % args.pin)
    if start < 0:
        sys.exit("records_tile_spoil: no pin %s" % args.pin)
    end = text.find('\n    pin("', start + 1)
    end = len(text) if end < 0 else end
    pieces = re.split(r"(timing\(\) \{)", text[start:end])

    # the early arc is the one with an sdf_cond; only its delay tables change, not its slews
    changed = 0
    for index, piece in enumerate(pieces):
        if "timing_type : rising_edge;" not in piece or "sdf_cond" not in piece:
            continue
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(r"%s\([^)]*\) \{\s*values\(" % kind, piece)
            if not table:
                continue
            close = piece.index(");", table.end())
            values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                            lambda number: "%.2f" % (float(number.group(0)) - args.faster), piece[table.end():close])
            piece = piece[:table.end()] + values + piece[close:]
            changed += 1
        pieces[index] = piece
    if changed != 2:
        sys.exit("records_tile_spoil: pin %s has %d early delay tables, not 2" % (args.pin, changed))

    with open(args.copy, "w") as file:
        file.write(text[:start] + "".join(pieces) + text[end:])
    print("pin %s: early clock-to-output %.1f ps faster in %s" % (args.pin, args.faster, args.copy))


if __name__ == "__main__":
    main()
