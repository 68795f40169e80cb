#!/usr/bin/env python3
"""Whether each corner's timing view of a level carries that corner's delays.

A view written with several corners loaded in one timer session can take the slow corner's
clock-to-output into the fast view, which hides hold misses at the level above. This reads the
three views of one level (SS, TT and FF) with the Liberty reader of the hand-off checks, and takes
every clock-to-output arc at an ideal clock slew and a fixed load: the late figure from the arcs
without an sdf_cond, the early one from those with one. It fails unless every arc is slower at SS
than at TT and slower at TT than at FF, both late and early, unless the three views time the same
arcs, unless each view names its corner's supply voltage, and on a file or table it cannot read.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_liberty  # noqa: E402

# the kit's corners, slowest first, with the supply voltage of the standard cells' libraries
CORNERS = (("slow", 0.63), ("typical", 0.70), ("fast", 0.77))
LOAD_FF = 10.0
KINDS = (("output_max", "late"), ("output_min", "early"))


def read(path, volts):
    try:
        model = handoff_liberty.Model(path)
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit("records views: %s: %s" % (path, error))
    unit = model.library.attributes.get("time_unit")
    if unit != "1ps":
        raise SystemExit("records views: %s: time unit %r, not 1ps" % (path, unit))
    faults = []
    nominal = model.library.attributes.get("nom_voltage")
    try:
        if abs(float(nominal) - volts) > 1e-6:
            faults.append("%s is written at %s V, not %.2f V" % (path, nominal, volts))
    except (TypeError, ValueError):
        raise SystemExit("records views: %s: no nom_voltage" % path)
    arcs = {kind: {} for kind, _ in KINDS}
    for key, value in handoff_liberty.figures(model, LOAD_FF).items():
        if key[0] in arcs:
            arcs[key[0]][key[1:]] = value
    if not arcs["output_max"]:
        raise SystemExit("records views: %s: no clock-to-output arc" % path)
    return float(nominal), arcs, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="name of the level or model in the record")
    for corner, _ in CORNERS:
        parser.add_argument("--" + corner, required=True, help="the view at " + corner)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    faults = []
    views = {}
    lines = []
    for corner, volts in CORNERS:
        nominal, arcs, own = read(getattr(options, corner), volts)
        faults += ["%s view %s" % (corner, fault) for fault in own]
        views[corner] = arcs
        line = "%s %-8s %4.2f V  %3d clock arcs" % (options.level, corner, nominal, len(arcs["output_max"]))
        for kind, label in KINDS:
            figures = arcs[kind].values()
            line += "  %s %6.1f .. %6.1f ps" % (label, min(figures), max(figures)) if figures else "  no %s arcs" % label
        lines.append(line)

    for kind, label in KINDS:
        for corner, _ in CORNERS[1:]:
            other = set(views[corner][kind]) ^ set(views["slow"][kind])
            if other:
                faults.append("%s arcs of the %s view differ from the slow view's at %d pins, such as %s" % (
                    label, corner, len(other), "%s from %s" % sorted(other)[0]))
        for (upper, _), (lower, _) in zip(CORNERS, CORNERS[1:]):
            common = sorted(set(views[upper][kind]) & set(views[lower][kind]))
            if not common:
                continue
            gaps = [(views[upper][kind][key] - views[lower][kind][key], key) for key in common]
            for gap, (pin, clock) in gaps:
                if gap <= 0:
                    faults.append("pin %s from %s: %s clock-to-output %.1f ps at %s is not above %.1f ps at %s" % (
                        pin, clock, label, views[upper][kind][(pin, clock)], upper,
                        views[lower][kind][(pin, clock)], lower))
            gap, (pin, clock) = min(gaps)
            lines.append("%s %s minus %s, %s: smallest gap %.1f ps (pin %s from %s)" % (
                options.level, upper, lower, label, gap, pin, clock))
    lines += ["fault: " + fault for fault in faults[:20]]
    if len(faults) > 20:
        lines.append("fault: %d more" % (len(faults) - 20))
    lines.append("%s: %s (clock slew 0, load %.0f fF)" % (options.level, "FAIL" if faults else "PASS", LOAD_FF))
    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
