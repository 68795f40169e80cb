#!/usr/bin/env python3
"""Design description of the ECO's top: the patched tree's design.json with its paths moved into
the tree, so that sign-off reads the patched RTL, bench and specification."""

import argparse
import json
import pathlib


def moved(path, tree):
    return str(pathlib.Path(tree) / path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="the patched copy, relative to the project")
    parser.add_argument("--out", help="design file to write")
    parser.add_argument("--files", action="store_true", help="print the RTL files and stop")
    parser.add_argument("--period-ps", type=int, help="period of clk, for a grade of another core clock")
    args = parser.parse_args()

    design = json.load(open(pathlib.Path(args.tree) / "design.json"))
    if args.files:
        print(" ".join(moved(f, args.tree) for f in design["files"]))
        return
    design["files"] = [moved(f, args.tree) for f in design["files"]]
    design["inc"] = [moved(f, args.tree) for f in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(f, args.tree) for f in bench[key]]
    # the bench reads its case files relative to where it runs, which for sign-off is the project
    bench["plusargs"] = [f"{entry} +cases={moved('tests/cases', args.tree)}" for entry in bench["plusargs"]]
    design["spec"] = moved(design["spec"], args.tree)
    if args.period_ps is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1:
            raise SystemExit("the design names no single clk to give the period")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = args.period_ps / 1000
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
