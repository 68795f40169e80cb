#!/usr/bin/env python3
import statistics
import sys
from pathlib import Path

CHECKS = [("slow", "setup, SS"), ("fast", "hold, FF")]
CLASSES = [
    "input ports to registers",
    "register to register",
    "tile outputs to registers",
    "SRAM outputs",
    "registers to output ports",
    "input to output ports",
    "clock crossings",
    "reset inputs (delay bound)",
]
# ends this close to failing at sign-off are the ones a hold margin has to cover
NEAR_PS = 60.0


def read_table(path):
    if not path.is_file():
        sys.exit(f"rc correlation: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# corner "):
        sys.exit(f"rc correlation: {path} has no header line")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"rc correlation: {path}:{number} cannot be read: {line!r}")
        kind, end, end_kind, launch, capture, slack = fields
        if kind not in ("port", "register", "tile", "sram") or end_kind not in ("port", "pin"):
            sys.exit(f"rc correlation: {path}:{number} names an unknown start or end: {line!r}")
        try:
            rows[(kind, end, launch, capture)] = (end_kind, float(slack))
        except ValueError:
            sys.exit(f"rc correlation: {path}:{number} has no slack: {line!r}")
    if not rows:
        sys.exit(f"rc correlation: {path} holds no paths")
    return rows


def classify(kind, end_kind, launch, capture):
    if capture == "-":
        return "reset inputs (delay bound)", launch
    if launch != capture:
        return "clock crossings", f"{launch} to {capture}"
    if kind == "sram":
        return "SRAM outputs", launch
    if end_kind == "port":
        return ("input to output ports" if kind == "port" else "registers to output ports"), launch
    return {"port": "input ports to registers", "register": "register to register",
            "tile": "tile outputs to registers"}[kind], launch


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rc_correlation.py DIR (holding slow_flow.tsv, slow_signoff.tsv, fast_flow.tsv, fast_signoff.tsv)")
    folder = Path(sys.argv[1])
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Check",
        "     - Path class",
        "     - Clock",
        "     - Ends",
        "     - Worst slack, flow (ps)",
        "     - Worst slack, sign-off (ps)",
        "     - Flow less sign-off, mean (ps)",
        "     - Flow less sign-off, largest (ps)",
        f"     - Largest where sign-off reads under {NEAR_PS:.0f} ps (ends)",
    ]
    for corner, title in CHECKS:
        flow = read_table(folder / f"{corner}_flow.tsv")
        signoff = read_table(folder / f"{corner}_signoff.tsv")
        # both sessions time the same layout, so each end must be timed in both
        unmatched = sorted(set(flow) ^ set(signoff))
        if unmatched:
            sys.exit(f"rc correlation: {len(unmatched)} ends at {corner} are timed in one session only, "
                     f"first {unmatched[0]}")
        groups = {}
        for key, (end_kind, slack) in flow.items():
            if signoff[key][0] != end_kind:
                sys.exit(f"rc correlation: {key[1]} is a {end_kind} in one session and not the other")
            groups.setdefault(classify(key[0], end_kind, key[2], key[3]), []).append((slack, signoff[key][1]))
        for name, clock in sorted(groups, key=lambda group: (CLASSES.index(group[0]), group[1] != "clk", group[1])):
            pairs = groups[(name, clock)]
            differences = [flow_slack - signoff_slack for flow_slack, signoff_slack in pairs]
            near = [flow_slack - signoff_slack for flow_slack, signoff_slack in pairs if signoff_slack < NEAR_PS]
            lines += [
                f"   * - {title}",
                f"     - {name}",
                f"     - {clock}",
                f"     - {len(pairs)}",
                f"     - {min(flow_slack for flow_slack, _ in pairs):+.1f}",
                f"     - {min(signoff_slack for _, signoff_slack in pairs):+.1f}",
                f"     - {statistics.mean(differences):+.1f}",
                f"     - {max(differences):+.1f}",
                f"     - {max(near):+.1f} ({len(near)})" if near else "     - none",
            ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
