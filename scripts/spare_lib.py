#!/usr/bin/env python3
"""Copy a Liberty file with only the named cells, so that synthesis maps onto the spare kinds alone."""

import argparse
import gzip
import re
import sys


def cell_groups(text):
    """Start and end of every top-level cell group."""
    for found in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        depth = 0
        for index in range(found.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield found.group(1), found.start(), index + 1
                    break
        else:
            sys.exit(f"spare_lib: cell {found.group(1)} has no end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--cell", action="append", required=True)
    args = parser.parse_args()

    opener = gzip.open if args.source.endswith(".gz") else open
    with opener(args.source, "rt") as source:
        text = source.read()
    groups = list(cell_groups(text))
    if not groups:
        sys.exit(f"spare_lib: no cell in {args.source}")
    kept = [(name, start, end) for name, start, end in groups if name in args.cell]
    if not kept:
        sys.exit(f"spare_lib: none of {', '.join(args.cell)} in {args.source}")

    header = text[:groups[0][1]]
    body = "".join(text[start:end] for _, start, end in kept)
    with open(args.out, "w") as out:
        out.write(header + body + "\n}\n")
    print(f"spare_lib: {', '.join(name for name, _, _ in kept)} from {args.source}")


if __name__ == "__main__":
    main()
