#!/usr/bin/env python3
"""fails at once when the disk or memory left is short of what a run needs"""
import argparse
import os
import sys


def available_memory_gb(meminfo):
    for line in open(meminfo):
        name, value = line.split(":", 1)
        if name == "MemAvailable":
            return int(value.split()[0]) / 1024 ** 2
    raise SystemExit(f"check_resources: no MemAvailable line in {meminfo}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--path", required=True, help="folder whose file system the run writes to")
    parser.add_argument("--disk-gb", type=float, required=True, help="free disk the run needs")
    parser.add_argument("--memory-gb", type=float, required=True, help="memory the largest step needs")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    args = parser.parse_args()

    os.makedirs(args.path, exist_ok=True)
    stat = os.statvfs(os.path.realpath(args.path))
    disk = stat.f_bavail * stat.f_frsize / 1024 ** 3
    memory = available_memory_gb(args.meminfo)
    faults = []
    if disk < args.disk_gb:
        faults.append(f"disk: {disk:.1f} GB free under {os.path.realpath(args.path)}, the run needs {args.disk_gb:.0f} GB")
    if memory < args.memory_gb:
        faults.append(f"memory: {memory:.1f} GB available, the largest step needs {args.memory_gb:.0f} GB")
    for fault in faults:
        print(f"check_resources: {fault}")
    if faults:
        return 1
    print(f"check_resources: {disk:.1f} GB free, {memory:.1f} GB of memory available")
    return 0


if __name__ == "__main__":
    sys.exit(main())
