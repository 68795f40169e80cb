#!/usr/bin/env python3
"""Check a packaged SDC read alone against the committed one read with sign-off's helper."""

import argparse
import re

# words that tie a file to sign-off's helper or to another file
HELPER = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff|(?<![\w.])sdc\.tcl")
SOURCE = re.compile(r"(^|[;\[{]|\s)source\s")
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)\b|(Warning|Error)\b)")


def read_slacks(path, faults, label):
    slacks = {}
    count = None
    with open(path) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 2 and words[0] == "end":
            count = int(words[1])
        elif line.startswith("fault"):
            faults.append("%s: %s" % (label, line))
        elif len(words) == 3 and words[0] in ("setup", "hold"):
            value = None if words[2] == "INF" else float(words[2])
            slacks[(words[0], words[1])] = value
        else:
            faults.append("%s: line %d of %s not understood: %s" % (label, number, path, line))
    if count is None:
        faults.append("%s: %s has no end line, so its session did not finish" % (label, path))
    elif count != len(lines) - 1:
        faults.append("%s: %s holds %d lines, its end line says %d" % (label, path, len(lines) - 1, count))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="packaged SDC")
    parser.add_argument("--log", required=True, help="log of the session that read it alone")
    parser.add_argument("--slacks", required=True, help="port slacks of that session")
    parser.add_argument("--reference", required=True, help="port slacks of the committed SDC with the helper")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    faults = []
    name = args.sdc.rsplit("/", 1)[-1]

    # the text
    with open(args.sdc) as file:
        text = file.read().splitlines()
    for number, line in enumerate(text, 1):
        code = "" if line.lstrip().startswith("#") else line
        if SOURCE.search(code + " "):
            faults.append("%s line %d sources another file: %s" % (name, number, line.strip()))
        for word in HELPER.findall(line):
            faults.append("%s line %d names the helper (%s): %s" % (name, number, word, line.strip()))

    # the session's messages from the constraints on
    with open(args.log) as file:
        log = file.read().splitlines()
    start = [number for number, line in enumerate(log) if line.startswith("handoff sdc slacks: reading ")]
    if len(start) != 1:
        faults.append("%s: the log %s does not show the constraints read once" % (name, args.log))
    else:
        for line in log[start[0]:]:
            if MESSAGE.match(line) or line.startswith("handoff sdc slacks: fault"):
                faults.append("%s: the timer said: %s" % (name, line.strip()))
        if not any(line.startswith("handoff sdc slacks: done") for line in log[start[0]:]):
            faults.append("%s: the log %s does not show the session finished" % (name, args.log))

    # slacks, port by port
    ours = read_slacks(args.slacks, faults, name)
    theirs = read_slacks(args.reference, faults, "committed")
    if not theirs:
        faults.append("the committed SDC gave no port slack in %s" % args.reference)
    largest = 0.0
    if not ours:
        faults.append("%s: no port slack, since its session did not read the constraints" % name)
    for key in sorted(set(ours) | set(theirs) if ours else ()):
        if key not in ours or key not in theirs:
            faults.append("%s: %s %s is in one session alone" % (name, key[0], key[1]))
            continue
        mine, reference = ours[key], theirs[key]
        if mine is None or reference is None:
            if mine is not reference:
                faults.append("%s: %s slack at %s is %s, the committed SDC gives %s" % (name, key[0], key[1], mine, reference))
            continue
        gap = abs(mine - reference)
        largest = max(largest, gap)
        if gap > args.tolerance:
            faults.append("%s: %s slack at %s is %.3f ps, the committed SDC gives %.3f ps" % (name, key[0], key[1], mine, reference))

    ports = len({port for _, port in ours})
    lines = ["sdc %s read alone, %d ports, setup and hold slack within %.3f ps of the committed SDC at worst"
             % (name, ports, largest)]
    lines += ["fault: " + fault for fault in faults]
    lines.append("%s: %s" % ("FAIL" if faults else "pass", name))
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[1:21] + ([] if len(lines) <= 22 else ["... %d more faults" % (len(lines) - 22)]) + lines[-1:]))
    if faults:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
