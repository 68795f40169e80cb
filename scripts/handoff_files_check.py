#!/usr/bin/env python3
"""Compare the packaged netlist, DEF, GDS, SDC and SPEF with what sign-off judged."""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import handoff_def  # noqa: E402
from handoff_scan import scan_shift  # noqa: E402


SDC_NAME = re.compile(r"oei_top_([a-z]+)_(slow|typical|fast)(_model)?\.sdc")
SDC_HEADER = re.compile(r"# oei_top (?P<mode>[a-z]+) mode(?P<model> without set_driving_cell)?: written by flow/oei_top/handoff_sdc\.tcl "
                        r"\(make handoff\) from (?P<source>\S+) \(sha256 (?P<sha256>[0-9a-f]{64})\) at the (?P<corner>[a-z]+) corner, "
                        r"times in ps and loads in fF")
DRIVING_CELL = re.compile(r"^\s*set_driving_cell")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_spef(path):
    """Total capacitance of each net, and whether it reaches an instance pin."""
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                    key, _, value = line.partition(" ")
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1])
                nets[current] = [float(words[2]), False]
            elif line.startswith("*I ") and current is not None:
                nets[current][1] = True
            elif line.startswith("*END"):
                current = None
    if not nets:
        raise SystemExit("handoff files: no nets in %s" % path)
    return {handoff_def.plain(name): value for name, value in nets.items()}


def netlist_connectivity(path, blocks, module_name):
    """Each net of the module as the set of instance pins and ports on it, and each instance's cell."""
    modules = {}
    for block in blocks:
        modules.update(scan_shift.parse_netlist(block))
    modules.update(scan_shift.parse_netlist(path))
    module = modules.get(module_name)
    if module is None:
        raise SystemExit("handoff files: no module %s in %s" % (module_name, path))
    nets = {}
    masters = {}
    for cell, name, pins in module.cells:
        masters[name] = cell
        for pin, expression in pins.items():
            bits = scan_shift.net_bits(expression, module)
            port = modules[cell].ports.get(pin) if cell in modules else None
            if port and port[1] > 1:
                high, low = port[2], port[3]
                step = -1 if high >= low else 1
                labels = ["%s[%d]" % (pin, bit) for bit in range(high, low + step, step)]
            elif len(bits) > 1:
                # a library macro's bus, declared from its highest bit down to 0
                labels = ["%s[%d]" % (pin, bit) for bit in range(len(bits) - 1, -1, -1)]
            else:
                labels = [pin]
            for label, bit in zip(labels, bits):
                if bit.startswith("const:"):
                    continue
                nets.setdefault(scan_shift.resolve(module, bit), set()).add((name, label))
    for name, (direction, width, high, low) in module.ports.items():
        for bit in scan_shift.net_bits(name, module):
            nets.setdefault(scan_shift.resolve(module, bit), set()).add(("PIN", bit))
    return {frozenset(terms) for terms in nets.values() if terms}, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="sign-off configuration of the top")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of its last whole run")
    parser.add_argument("--layout", required=True, help="folder of the routed layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block, for its ports")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sdc", action="append", default=[], help="packaged SDC")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE of the package")
    parser.add_argument("--spef-tolerance", type=float, required=True, help="percent on the total capacitance")
    parser.add_argument("--spef-net-tolerance", type=float, required=True, help="fF on a net against the layout's SPEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as file:
        config = tomllib.load(file)
    report_path = os.path.join(args.signoff, "report.json")
    with open(report_path) as file:
        judged = json.load(file).get("inputs", {})
    if not judged:
        raise SystemExit("handoff files: %s lists no inputs" % report_path)
    faults = []
    lines = ["package against sign-off's run in %s" % args.signoff]

    def same(label, packaged, reference_path):
        expected = judged.get(reference_path)
        if expected is None:
            faults.append("%s: sign-off's report has no checksum of %s" % (label, reference_path))
            return
        actual = sha256(packaged)
        lines.append("%-10s %s %s, judged %s" % (label, actual[:16], "equal" if actual == expected else "DIFFERS", reference_path))
        if actual != expected:
            faults.append("%s: %s is not the %s that sign-off judged" % (label, packaged, reference_path))

    # layout files that sign-off names
    files = config.get("files", {})
    for key, packaged in (("def", args.def_file), ("gds", args.gds)):
        if key not in files:
            faults.append("%s names no %s under [files]" % (args.config, key))
            continue
        same(key, packaged, files[key])

    # constraints of each mode and corner: the generator's output from the committed file that sign-off judged
    modes = {mode["name"]: mode.get("sdc", []) for mode in config.get("mode", [])}
    bodies = {}
    for packaged in args.sdc:
        name = os.path.basename(packaged)
        match = SDC_NAME.fullmatch(name)
        if not match:
            faults.append("sdc: %s is not named oei_top_MODE_CORNER.sdc or oei_top_MODE_CORNER_model.sdc" % packaged)
            continue
        mode, corner, model = match.groups()
        if len(modes.get(mode, [])) != 1:
            faults.append("mode %s has not exactly one SDC in %s" % (mode, args.config))
            continue
        committed = modes[mode][0]
        with open(packaged) as file:
            first, _, body = file.read().partition("\n")
        header = SDC_HEADER.fullmatch(first)
        if not header:
            faults.append("sdc: the first line of %s is not the generator's: %s" % (name, first))
            continue
        if header.group("mode") != mode or header.group("corner") != corner or bool(header.group("model")) != bool(model) \
                or header.group("source") != committed:
            faults.append("sdc: %s says it is %s" % (name, first))
            continue
        actual = sha256(committed)
        expected = judged.get(committed)
        if expected is None:
            faults.append("sdc %s: sign-off's report has no checksum of %s" % (name, committed))
        elif header.group("sha256") != actual or actual != expected:
            faults.append("sdc: %s was written from another %s than the committed one that sign-off judged" % (name, committed))
        lines.append("%-10s from %s %s, judged %s" % ("sdc", committed, header.group("sha256")[:16],
                                                      "equal" if header.group("sha256") == expected else "DIFFERS"))
        bodies[(mode, corner, bool(model))] = body
    for (mode, corner, model), body in sorted(bodies.items()):
        driven = any(DRIVING_CELL.match(line) for line in body.splitlines())
        if driven == model:
            faults.append("sdc: oei_top_%s_%s%s.sdc %s set_driving_cell" % (mode, corner, "_model" if model else "",
                                                                          "holds" if model else "lacks"))

    # the netlist: the layout's own, wired as the judged DEF is
    layout_netlist = os.path.join(args.layout, "final.v")
    if sha256(args.netlist) != sha256(layout_netlist):
        faults.append("netlist: %s differs from %s" % (args.netlist, layout_netlist))
    verilog_nets, verilog_masters = netlist_connectivity(args.netlist, args.block, "oei_top")
    layout = handoff_def.read(args.def_file, want=("die", "components", "nets"))
    def_nets = {frozenset(terms) for terms in layout.nets.values() if terms}
    cells = {name: master for name, master in layout.components.items() if name in verilog_masters}
    wrong_cells = sorted(name for name, master in verilog_masters.items() if layout.components.get(name) != master)
    only_def_cells = sorted(set(layout.components) - set(verilog_masters))
    if wrong_cells:
        faults.append("netlist: %d instances missing from the DEF or of another cell, such as %s" % (len(wrong_cells), wrong_cells[:3]))
    if only_def_cells:
        faults.append("netlist: %d DEF components missing from the netlist, such as %s" % (len(only_def_cells), only_def_cells[:3]))
    only_verilog = verilog_nets - def_nets
    only_def = def_nets - verilog_nets
    if only_verilog or only_def:
        sample = sorted(sorted(terms)[:3] for terms in list(only_verilog or only_def)[:2])
        faults.append("netlist: %d nets wired otherwise than in the DEF, %d in the DEF alone, such as %s"
                      % (len(only_verilog), len(only_def), sample))
    lines.append("netlist    %d instances and %d nets, wired as the DEF (%d instances, %d nets)"
                 % (len(verilog_masters), len(verilog_nets), len(cells), len(def_nets)))

    # parasitics: the package holds this flow's extraction, sign-off judged its own
    layout_spef = os.path.join(args.layout, "final.spef")
    ours = read_spef(layout_spef)
    for item in args.spef:
        corner, _, path = item.partition("=")
        packaged = read_spef(path)
        if set(packaged) != set(ours):
            faults.append("spef %s: %d nets differ from the layout's final.spef" % (corner, len(set(packaged) ^ set(ours))))
            continue
        worst = max(abs(packaged[name][0] - ours[name][0]) for name in ours) * 1000.0
        lines.append("spef %-7s %d nets as in the layout's final.spef, capacitance within %.4f fF" % (corner, len(packaged), worst))
        if worst > args.spef_net_tolerance:
            faults.append("spef %s: a net's capacitance is %.4f fF off the layout's final.spef" % (corner, worst))
    judged_spefs = sorted(os.path.join(args.signoff, "parasitics", name) for name in os.listdir(os.path.join(args.signoff, "parasitics"))
                          if name.endswith(".spef"))
    if not judged_spefs:
        faults.append("no SPEF in %s/parasitics" % args.signoff)
    else:
        digests = {sha256(path) for path in judged_spefs}
        lines.append("sign-off's %s: %s" % (", ".join(os.path.basename(path) for path in judged_spefs),
                                             "one file for every corner" if len(digests) == 1 else "%d different files" % len(digests)))
        if len(digests) != 1:
            faults.append("sign-off's corners have different parasitics, and the package one for all")
        theirs = read_spef(judged_spefs[0])
        missing = sorted(set(theirs) - set(ours))
        extra = sorted(name for name in set(ours) - set(theirs) if ours[name][1])
        if missing or extra:
            faults.append("spef: %d nets only in sign-off's, %d wired nets only in the package's, such as %s"
                          % (len(missing), len(extra), (missing + extra)[:3]))
        total_ours = sum(value[0] for value in ours.values())
        total_theirs = sum(value[0] for value in theirs.values())
        share = 100.0 * (total_ours - total_theirs) / total_theirs
        ratios = sorted((ours[name][0] - theirs[name][0]) / theirs[name][0] * 100.0 for name in theirs if name in ours and theirs[name][0] > 0)
        middle = [ratios[int(share_of * (len(ratios) - 1))] for share_of in (0.05, 0.5, 0.95)]
        lines.append("spef nets  %d here, %d in sign-off's; total %.2f pF here, %.2f pF there (%+.1f%%); per net %+.1f%% median, %+.1f%% to %+.1f%% for nine nets in ten"
                     % (len(ours), len(theirs), total_ours, total_theirs, share, middle[1], middle[0], middle[2]))
        if abs(share) > args.spef_tolerance:
            faults.append("spef: total capacitance %+.1f%% from sign-off's, more than %.1f%%" % (share, args.spef_tolerance))

    lines.extend("fault: " + fault for fault in faults)
    lines.append("files check: %s" % ("%d faults" % len(faults) if faults else "pass"))
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
