#!/usr/bin/env python3
"""Placed timing against the clock period, before routing starts.

    python3 scripts/placed_timing.py --period-ps 1111 --share 0.05 LEVEL=place_timing.log ...

Each log is the placed stage's report (flow/common/report_stage.tcl, legalized placement, ideal clock, the
implementation grade's SDC with its derates and uncertainty). Its worst setup slack at the slow corner must
be no worse than the given share of the period below zero. A log without the line fails.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("logs", nargs="+", help="LEVEL=FILE")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--share", type=float, default=0.05)
    args = parser.parse_args()
    bound = -args.share * args.period_ps
    failed = []
    for item in args.logs:
        level, _, path = item.partition("=")
        with open(path) as handle:
            found = re.findall(r"^slow setup wns (-?[\d.]+)$", handle.read(), re.M)
        if not found:
            sys.exit(f"placed timing: {path} has no slow setup wns line")
        wns = float(found[-1])
        verdict = "pass" if wns >= bound else "FAIL"
        print(f"placed timing: {level}: setup {wns:+.1f} ps at SS, bound {bound:+.1f} ps "
              f"({100 * args.share:.0f}% of {args.period_ps:g} ps): {verdict}")
        if verdict != "pass":
            failed.append(level)
    if failed:
        sys.exit(f"placed timing: FAIL at {' and '.join(failed)}")


if __name__ == "__main__":
    main()
