#!/usr/bin/env python3
"""Splice the wiring of the touched nets, routed in the scratch session, into the bound DEF.

Every other net keeps its entry of the bound DEF as it was, wires included. Vias that the router made in the
scratch session and the bound DEF lacks are added to its VIAS section.
"""

import argparse
import re
import sys


def section(lines, name):
    """First and last line index of a DEF section (the header line and its END line)."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    if start is None:
        return None, None
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each as its list of lines, in order."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        head = re.match(r"^\s*-\s+(\S+)", line)
        if head and current is None:
            current = head.group(1)
            found[current] = []
            order.append(current)
        if current is not None:
            found[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bound")
    parser.add_argument("routed")
    parser.add_argument("touched")
    parser.add_argument("out")
    args = parser.parse_args()

    bound = open(args.bound).read().split("\n")
    routed = open(args.routed).read().split("\n")
    touched = [name for name in open(args.touched).read().split() if name]

    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = entries(routed, routed_start, routed_end)
    bound_start, bound_end = section(bound, "NETS")
    bound_nets, order = entries(bound, bound_start, bound_end)

    missing = [name for name in touched if name not in routed_nets or name not in bound_nets]
    if missing:
        sys.exit(f"eco splice: {len(missing)} touched nets missing, first {missing[0]}")
    unrouted = [name for name in touched if not any("ROUTED" in line for line in routed_nets[name])
                and sum(line.count("(") for line in routed_nets[name]) >= 2]
    if unrouted:
        sys.exit(f"eco splice: {len(unrouted)} touched nets have no wires, first {unrouted[0]}")

    nets = []
    for name in order:
        nets.extend(routed_nets[name] if name in touched else bound_nets[name])

    # Vias made by the router
    vias = []
    added = 0
    via_start, via_end = section(bound, "VIAS")
    routed_via_start, routed_via_end = section(routed, "VIAS")
    if routed_via_start is not None:
        routed_vias, routed_via_order = entries(routed, routed_via_start, routed_via_end)
        bound_vias, bound_via_order = entries(bound, via_start, via_end) if via_start is not None else ({}, [])
        vias = [line for name in bound_via_order for line in bound_vias[name]]
        for name in routed_via_order:
            if name not in bound_vias:
                vias.extend(routed_vias[name])
                added += 1
        count = len(bound_via_order) + added

    out = bound[:bound_start] + [f"NETS {len(order)} ;"] + nets + bound[bound_end:]
    if routed_via_start is not None and added:
        via_start, via_end = section(out, "VIAS")
        if via_start is None:
            sys.exit("eco splice: the bound DEF has no VIAS section for the router's vias")
        out = out[:via_start] + [f"VIAS {count} ;"] + vias + out[via_end:]
    open(args.out, "w").write("\n".join(out))
    print(f"eco splice: {len(touched)} nets spliced, {added} vias added, {len(order)} nets in all")


if __name__ == "__main__":
    main()
