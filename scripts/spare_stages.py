#!/usr/bin/env python3
"""Hold the spare cells of every stage after detailed placement to that stage's: the same places and
connections, and every spare fixed.

    python3 scripts/spare_stages.py place_timing.log cts_timing.log grt_timing.log final_timing.log

Each log is a stage report of flow/common/report_stage.tcl, whose 'spares:' line gives the count of spare
cells, how many are fixed, and checksums of their places and of their connections. The first log is the
reference (the legalized placement, where the spares were fixed). A log without that line, a stage without
spares, a spare not fixed, or a checksum that differs from the first stage's fails the script.
"""
import re
import sys

LINE = re.compile(r"^spares: (\d+) cells, (\d+) flops, (\d+) kept from repair, (\d+) fixed, "
                  r"connections ([0-9a-f]{8}),\s*places ([0-9a-f]{8})$")


def read(path):
    found = None
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if match:
                found = match
    if found is None:
        sys.exit(f"spare_stages: {path} has no spares line")
    cells, flops, kept, fixed, connections, places = found.groups()
    return int(cells), int(fixed), connections, places


def main():
    logs = sys.argv[1:]
    if len(logs) < 2:
        sys.exit(__doc__)
    reference = None
    failed = False
    for path in logs:
        cells, fixed, connections, places = read(path)
        problems = []
        if cells == 0:
            problems.append("no spare cells")
        if fixed != cells:
            problems.append(f"{cells - fixed} of {cells} spares not fixed")
        if reference is None:
            reference = (cells, connections, places, path)
        else:
            if cells != reference[0]:
                problems.append(f"{cells} spares against {reference[0]}")
            if connections != reference[1]:
                problems.append(f"connections {connections} against {reference[1]}")
            if places != reference[2]:
                problems.append(f"places {places} against {reference[2]}")
        verdict = "FAIL " + "; ".join(problems) if problems else "pass"
        print(f"spare stages: {path}: {cells} spares, {fixed} fixed, connections {connections}, "
              f"places {places}: {verdict}")
        failed |= bool(problems)
    if failed:
        sys.exit(f"spare stages: FAIL, spares differ from {reference[3]} or are not fixed")
    print(f"spare stages: pass, {len(logs)} stages hold the places and connections of {reference[3]}")


if __name__ == "__main__":
    main()
