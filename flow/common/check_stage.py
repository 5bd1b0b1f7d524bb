#!/usr/bin/env python3
"""Verdict of a stage check from the router's log of check_stage.tcl: exit 1 on any fault."""

import re
import sys

# Names in the constraints that match nothing, and the timer's gaps
UNMATCHED = re.compile(r"\bnot found\b|matches nothing|is empty")
GAPS = re.compile(r"unconstrained endpoint|no clock|unclocked|combinational loop|not connected to", re.I)


UNCLOCKED = re.compile(r"^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.")


def main():
    faults = []
    in_constraints = False
    with open(sys.argv[1]) as handle:
        lines = [line.rstrip() for line in handle]

    # Spare flops, whose clock pin is on a tie cell, are the only unclocked pins that may stand
    tied = {line.split()[-1] for line in lines if line.startswith("check_stage: tied clock pin ")}

    for index, line in enumerate(lines):
        if "check_stage: reading constraints" in line:
            in_constraints = True
        elif "check_stage: constraints read" in line:
            in_constraints = False
        unclocked = UNCLOCKED.match(line)
        if unclocked:
            pins = []
            for listed in lines[index + 1:]:
                if not listed.startswith("  "):
                    break
                pins.append(listed.strip().replace("\\", ""))
            if len(pins) != int(unclocked.group(1)):
                faults.append(f"MISS timing: {line} ({len(pins)} listed)")
            for pin in pins:
                if pin not in {name.replace("\\", "") for name in tied}:
                    faults.append(f"MISS timing: unclocked pin {pin}")
            continue
        if line.startswith("MISS"):
            faults.append(line)
        elif "WARNING" in line and in_constraints and UNMATCHED.search(line):
            faults.append(f"MISS constraint: {line}")
        elif re.search(r"WARNING|^Warning:", line) and GAPS.search(line):
            faults.append(f"MISS timing: {line}")
    for fault in faults:
        print(fault)
    print(f"stage check: {len(faults)} faults in {sys.argv[1]}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
