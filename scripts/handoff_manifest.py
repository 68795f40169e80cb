#!/usr/bin/env python3
"""Write the hand-off manifest: every view with its sha256, the commit and the layout run."""

import argparse
import hashlib
import json
import os
import subprocess


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--layout", required=True, help="folder of the routed layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if commit.returncode != 0 or not commit.stdout.strip():
        raise SystemExit("handoff manifest: git describe failed: %s" % commit.stderr.strip())
    folder = os.path.dirname(os.path.abspath(args.out))
    views = []
    for path in sorted(args.files):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise SystemExit("handoff manifest: %s is missing or empty" % path)
        views.append({"file": os.path.relpath(os.path.abspath(path), folder), "bytes": os.path.getsize(path),
                      "sha256": sha256(path)})
    manifest = {"design": "oei_top", "run": args.run, "layout": args.layout, "commit": commit.stdout.strip(),
                "views": views}
    with open(args.out, "w") as file:
        json.dump(manifest, file, indent=1)
        file.write("\n")
    print("handoff manifest: %d views, run %s, commit %s" % (len(views), args.run, manifest["commit"]))


if __name__ == "__main__":
    main()
