#!/usr/bin/env python3
"""Copy a netlist with one flop taken out of a scan chain: its successor's SI moves to the flop's own SI net."""

import argparse
import re
import sys

from trace_chains import read_block, read_netlist, trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST")
    args = parser.parse_args()

    blocks = dict(read_block(spec) for spec in args.block)
    cells, loads, outputs, assigns = read_netlist(args.netlist, args.top, blocks)
    results, errors, _ = trace(cells, loads, outputs, assigns, args.chains, blocks)
    if errors:
        sys.exit("plant_break: the netlist's chains are broken already")
    flops = results[args.chain][1]
    skipped, successor = flops[args.position - 1], flops[args.position]
    if "/" in skipped + successor:
        sys.exit(f"plant_break: flop {args.position} of chain {args.chain} is inside a block")

    text = open(args.netlist).read()
    source = text.split("\n")
    skipped_si = None
    for name in (skipped, successor):
        pattern = re.compile(r"\s\\?" + re.escape(name) + r"\s*\(")
        start = next((i for i, line in enumerate(source) if pattern.search(line)), None)
        if start is None:
            sys.exit(f"plant_break: instance {name} not found")
        end = start
        while not source[end].rstrip().endswith(");"):
            end += 1
        for i in range(start, end + 1):
            found = re.search(r"\.SI\((.*?)\)", source[i])
            if not found:
                continue
            if name == skipped:
                skipped_si = found.group(1)
            else:
                source[i] = source[i][:found.start(1)] + skipped_si + source[i][found.end(1):]
                print(f"plant_break: chain {args.chain}, {successor} SI from {found.group(1)} to {skipped_si}, "
                      f"which leaves out {skipped}")
    open(args.out, "w").write("\n".join(source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
