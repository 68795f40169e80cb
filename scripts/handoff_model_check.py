#!/usr/bin/env python3
"""Compare a block's Liberty model with flat timing of its routed layout, port by port."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_liberty  # noqa: E402

KINDS = ("setup", "hold", "output_max", "output_min", "through_max", "through_min")


def read_flat(path):
    figures = {}
    insertion = {}
    untimed = set()
    corner = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "corner":
                corner = words[1]
            elif kind == "untimed":
                untimed.add(words[1])
            elif kind in ("setup", "hold", "output_max", "output_min") and len(words) == 4:
                figures[(kind, words[1], words[2])] = float(words[3])
            elif kind in ("through_max", "through_min") and len(words) == 5:
                figures[(kind, words[1], words[2])] = float(words[4])
            elif kind == "insertion" and len(words) == 11:
                clock, label = words[1], words[2]
                insertion[(clock, label)] = {"late_max": float(words[7]), "early_min": float(words[9])}
            else:
                raise SystemExit("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    if corner is None or not figures or not insertion:
        raise SystemExit("%s: no corner, port figures or insertion delay" % path)
    return corner, figures, insertion, untimed


def matches(key, patterns):
    return any(fnmatch.fnmatchcase("%s:%s" % (key[0], key[1]), pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--flat", required=True, help="report of flow/oei_top/handoff_ports.tcl")
    parser.add_argument("--tolerance", type=float, required=True, help="ps, either way")
    parser.add_argument("--load", type=float, default=10.0, help="fF on every output")
    parser.add_argument("--model-only", action="append", default=[],
                        help="KIND:PORT pattern that the model may time where flat timing does not")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    model = handoff_liberty.Model(args.lib)
    model_figures = handoff_liberty.figures(model, args.load)
    corner, flat, insertion, untimed = read_flat(args.flat)
    lines = ["model %s (library %s, cell %s), flat timing at %s, tolerance %.1f ps"
             % (args.lib, model.name, model.cell, corner, args.tolerance)]
    faults = []

    # pins, with their loads and limits
    for name, pin in sorted(model.pins.items()):
        needed = ["capacitance", "max_transition"] + (["max_capacitance"] if pin.direction == "output" else [])
        missing = [key for key in needed if key not in pin.attributes]
        if missing:
            faults.append("pin %s has no %s" % (name, ", ".join(missing)))

    # each port figure against the model
    worst = {}
    for key, value in sorted(flat.items()):
        kind = key[0]
        if key not in model_figures:
            faults.append("%s %s %s: flat timing %.2f ps, no arc in the model" % (kind, key[1], key[2], value))
            continue
        difference = model_figures[key] - value
        if abs(difference) > args.tolerance:
            faults.append("%s %s %s: model %.2f ps, flat %.2f ps, %+.2f ps"
                          % (kind, key[1], key[2], model_figures[key], value, difference))
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)
    for key in sorted(model_figures):
        if key[0] in KINDS and key not in flat:
            if matches(key, args.model_only):
                continue
            faults.append("%s %s %s: model %.2f ps, no path in flat timing" % (key[0], key[1], key[2], model_figures[key]))
    for kind in KINDS:
        count = sum(1 for key in flat if key[0] == kind)
        if kind in worst:
            difference, key = worst[kind]
            lines.append("%-11s %4d figures, worst model - flat %+.2f ps at %s %s" % (kind, count, difference, key[1], key[2]))
        else:
            lines.append("%-11s %4d figures" % (kind, count))

    # insertion delay, nominal, as the model's clock tree arcs hold it
    for clock in sorted({clock for clock, label in insertion}):
        measured = insertion.get((clock, "nominal"))
        if measured is None:
            faults.append("no nominal insertion delay of %s in %s" % (clock, args.flat))
            continue
        for arc, side in (("max_clock_tree_path", "late_max"), ("min_clock_tree_path", "early_min")):
            value = model_figures.get((arc, clock))
            if value is None:
                faults.append("%s of %s missing in the model" % (arc, clock))
                continue
            lines.append("insertion %-7s %-19s model %.2f ps, flat %.2f ps" % (clock, arc, value, measured[side]))
            if abs(value - measured[side]) > args.tolerance:
                faults.append("%s of %s: model %.2f ps, flat %.2f ps" % (arc, clock, value, measured[side]))
        derated = insertion.get((clock, "derated"))
        if derated:
            lines.append("insertion %-7s derated in flat timing %.2f to %.2f ps" % (clock, derated["early_min"], derated["late_max"]))
    if untimed:
        lines.append("untimed in flat timing: %s" % " ".join(sorted(untimed)))
    for key in sorted(model_figures):
        if key[0] in KINDS and key[1] in untimed and key[0] in ("setup", "hold"):
            faults.append("%s %s: the model times a port that flat timing leaves untimed" % (key[0], key[1]))

    lines.extend("fault: " + fault for fault in faults)
    lines.append("model check: %s" % ("%d faults" % len(faults) if faults else "pass"))
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[-min(len(lines) - 1, 40):]))
    if faults:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
