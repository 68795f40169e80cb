#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_liberty  # noqa: E402

KINDS = ("setup", "hold", "output_max", "output_min")
CLOCK_TREE = (("max_clock_tree_path", "late", 1), ("min_clock_tree_path", "early", 0))


def read_timing(path):
    figures = {}
    insertion = {}
    libraries = []
    untimed = set()
    corner = None
    unannotated = None
    try:
        file = open(path)
    except OSError as error:
        raise SystemExit("records tile views: %s" % error)
    with file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "corner" and len(words) == 2:
                    corner = words[1]
                elif kind == "library" and len(words) == 2:
                    libraries.append(words[1])
                elif kind == "unannotated_drivers" and len(words) == 4 and words[2] == "other":
                    unannotated = (int(words[1]), int(words[3]))
                elif kind == "untimed" and len(words) == 2:
                    untimed.add(words[1])
                elif kind in KINDS and len(words) == 4:
                    figures[(kind, words[1], words[2])] = float(words[3])
                elif kind == "insertion" and len(words) == 11:
                    insertion[(words[1], words[2])] = ((float(words[6]), float(words[7])), (float(words[9]), float(words[10])))
                else:
                    raise ValueError
            except ValueError:
                raise SystemExit("records tile views: %s:%d: cannot read '%s'" % (path, number, line.strip()))
    if corner is None or unannotated is None or not libraries or not figures or ("clk", "nominal") not in insertion:
        raise SystemExit("records tile views: %s: no corner, libraries, annotation count, port figures or insertion delay" % path)
    return corner, libraries, unannotated, figures, insertion, untimed


# the timer loads an output with the pin's own capacitance, which is the tile's wire to the pin,
# on top of the external load, so the tables are read there
def view_figures(model, load):
    ideal = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
    result = {}
    for name, pin in model.pins.items():
        point = dict(ideal, total_output_net_capacitance=load + float(pin.attributes.get("capacitance", 0)))
        for arc in pin.arcs:
            if arc.type in ("setup_rising", "hold_rising"):
                kind, tables, pick = arc.type.split("_")[0], handoff_liberty.CONSTRAINT, max
            elif arc.type == "rising_edge":
                kind, tables, pick = ("output_min", handoff_liberty.DELAY, min) if arc.early else ("output_max", handoff_liberty.DELAY, max)
            elif arc.type in ("max_clock_tree_path", "min_clock_tree_path"):
                kind, tables, pick = arc.type, ("cell_rise",), max
            else:
                continue
            values = handoff_liberty.table_values(arc, tables, **point)
            if not values:
                continue
            key = (kind, name, arc.related) if kind in KINDS else (kind, name)
            result[key] = pick(values + ([result[key]] if key in result else []))
    return result


def main():
    parser = argparse.ArgumentParser(description="Compare the tile's timing view of one corner with the routed tile's own timing.")
    parser.add_argument("--view", required=True)
    parser.add_argument("--timing", required=True, help="report of scripts/records_tile_views.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps, either way")
    parser.add_argument("--load", type=float, default=10.0, help="fF on every output, as the constraints set")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        model = handoff_liberty.Model(options.view)
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit("records tile views: %s: %s" % (options.view, error))
    corner, libraries, unannotated, timing, insertion, untimed = read_timing(options.timing)
    faults = []
    if corner != options.corner:
        faults.append("the timing report is at %s, not %s" % (corner, options.corner))
    if model.name != "oei_tile_%s" % options.corner:
        faults.append("the view is library %s, not oei_tile_%s" % (model.name, options.corner))
    own = [name for name in libraries if name.startswith("oei_tile")]
    if own:
        faults.append("the timing session read the tile's own view %s" % own[0])
    if unannotated[1]:
        faults.append("%d drivers with loads have no parasitics" % unannotated[1])

    view = view_figures(model, options.load)
    lines = ["view %s (library %s), routed tile at %s, tolerance %.1f ps, load %.0f fF plus each pin's own"
             % (options.view, model.name, corner, options.tolerance, options.load),
             "timing session: %d kit libraries, %d drivers without loads or parasitics" % (len(libraries), unannotated[0])]

    # every arc either way
    worst = {}
    for key, value in sorted(timing.items()):
        if key not in view:
            faults.append("%s %s from %s: routed tile %.2f ps, no arc in the view" % (key[0], key[1], key[2], value))
            continue
        difference = view[key] - value
        if abs(difference) > options.tolerance:
            faults.append("%s %s from %s: view %.2f ps, routed tile %.2f ps, %+.2f ps"
                          % (key[0], key[1], key[2], view[key], value, difference))
        if key[0] not in worst or abs(difference) > abs(worst[key[0]][0]):
            worst[key[0]] = (difference, key[1])
    for key in sorted(view):
        if key[0] in KINDS and key not in timing:
            reason = "untimed" if key[1] in untimed else "no path"
            faults.append("%s %s from %s: view %.2f ps, %s in the routed tile" % (key[0], key[1], key[2], view[key], reason))
    for kind in KINDS:
        count = sum(1 for key in timing if key[0] == kind)
        if kind in worst:
            lines.append("%-10s %4d arcs, largest view - routed %+.2f ps at %s" % (kind, count, worst[kind][0], worst[kind][1]))
        else:
            faults.append("no %s figure in the routed tile's timing" % kind)

    # insertion delay, nominal
    late, early = insertion[("clk", "nominal")]
    for arc, side, end in CLOCK_TREE:
        measured = (late if side == "late" else early)[end]
        value = view.get((arc, "clk"))
        if value is None:
            faults.append("%s of clk missing in the view" % arc)
            continue
        lines.append("%-19s view %.2f ps, routed tile %.2f ps, %+.2f ps" % (arc, value, measured, value - measured))
        if abs(value - measured) > options.tolerance:
            faults.append("%s of clk: view %.2f ps, routed tile %.2f ps" % (arc, value, measured))
    if untimed:
        lines.append("untimed in the routed tile: %s" % " ".join(sorted(untimed)))

    lines += ["fault: " + fault for fault in faults]
    lines.append("tile view check %s: %s" % (options.corner, "%d faults" % len(faults) if faults else "pass"))
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    shown = lines[:len(lines) - len(faults) - 1] + lines[-len(faults) - 1:][:30]
    if len(faults) > 29:
        shown += ["fault: %d more in %s" % (len(faults) - 29, options.report), lines[-1]]
    print("\n".join(shown))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
