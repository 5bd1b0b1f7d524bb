#!/usr/bin/env python3
"""Spares next to the router's last violations, from its log and the bound DEF, to leave out of the next
binding. Prints nothing when the route closed."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("route_log")
    parser.add_argument("bound_def")
    parser.add_argument("touched")
    parser.add_argument("--near-um", type=float, default=1.0)
    args = parser.parse_args()

    log = open(args.route_log).read()
    calls = log.split("Complete detail routing.")
    last = calls[-2] if len(calls) > 1 else log
    if "violations are left" not in log.split("[INFO DRT-0198]")[-1] and "Violations left" not in last:
        return 0
    boxes = [tuple(float(v) for v in found.groups()) for found in
             re.finditer(r"\d+ at \( (\S+) (\S+) \) - \( (\S+) (\S+) \)", last)]
    if not boxes:
        sys.exit("eco avoid: the route left violations, but the log gives no place for them")

    text = open(args.bound_def).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Spares that the binding used: those on a touched net other than a tie net
    touched = {name for name in open(args.touched).read().split() if not name.endswith("_low")}
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    used = set()
    for entry in re.finditer(r"- (\S+)(.*?);", nets, re.S):
        if entry.group(1) in touched:
            used.update(re.findall(r"\( (spare_g\S+) \S+ \)", entry.group(2)))

    near = set()
    for found in re.finditer(r"- (spare_g\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", text):
        name, x, y = found.group(1), float(found.group(2)) / units, float(found.group(3)) / units
        if name not in used:
            continue
        for x0, y0, x1, y1 in boxes:
            if x0 - args.near_um <= x <= x1 + args.near_um and y0 - args.near_um <= y <= y1 + args.near_um:
                near.add(name)
    for name in sorted(near):
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
