#!/usr/bin/env python3
"""Copy a netlist with one spare flop's clock pin moved from its tie cell onto a chain flop's clock net."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    clock = re.search(r"\n\s*SDF\w+\s+(?!\\?spare_)\S+\s*\((?:[^;]*?)\.CLK\(([^()]+?)\)", text)
    spare = re.search(r"\n\s*SDF\w+\s+\\?(spare_\S+)\s*\(([^;]*?)\.CLK\(([^()]+?)\)", text)
    if not clock or not spare:
        sys.exit("plant_spare: no chain flop or no spare flop found")
    start, end = spare.span(3)
    text = text[:start] + clock.group(1) + text[end:]
    open(args.out, "w").write(text)
    print(f"plant_spare: {spare.group(1)} clocked from {clock.group(1).strip()}")


if __name__ == "__main__":
    sys.exit(main())
