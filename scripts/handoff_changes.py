#!/usr/bin/env python3
"""List the hand-off files of one manifest that differ from, or are missing in, another manifest."""

import argparse
import csv
import sys


def read(path):
    with open(path) as stream:
        return {row["file"]: row["sha256"] for row in csv.DictReader(stream)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("manifest")
    parser.add_argument("--against", required=True, help="the base release's manifest")
    parser.add_argument("--label", required=True, help="name of the base release in the output")
    args = parser.parse_args()

    files = read(args.manifest)
    base = read(args.against)
    if not files or not base:
        sys.exit("handoff changes: a manifest lists no file")
    writer = csv.writer(sys.stdout)
    writer.writerow(["file", f"against {args.label}"])
    for name in sorted(set(files) | set(base)):
        if name not in base:
            state = "new"
        elif name not in files:
            state = "missing"
        elif files[name] != base[name]:
            state = "differs"
        else:
            state = "same"
        writer.writerow([name, state])


if __name__ == "__main__":
    main()
