#!/usr/bin/env python3
"""Hold the port slack of the hand-off views, timed alone with the hand-off SDCs, to sign-off's and to the
committed SDCs' in the same kind of session."""

import argparse
import json
import re
import sys

FIGURES = ("input_setup", "input_hold", "output_setup", "output_hold")


def read_ports(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] != ["handoff", "timing"]:
                raise SystemExit(f"handoff_ports: unread line in {path}: {line.strip()}")
            mode, corner = words[2], words[3].upper()
            pairs = dict(zip(words[4::2], words[5::2]))
            for figure in FIGURES:
                if figure not in pairs:
                    raise SystemExit(f"handoff_ports: {path} gives no {figure} for {mode} {corner}")
            found[(mode, corner)] = {figure: None if pairs[figure] == "none" else float(pairs[figure])
                                     for figure in FIGURES}
    return found


def signoff_outputs(run):
    with open(f"{run}/report.json") as handle:
        report = json.load(handle)
    found = {}
    for item in report["checks"]["slack"]["items"]:
        match = re.match(r"(output_setup|output_hold)/(\w+)/(\w+)$", item["name"])
        if match:
            value = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
            if not value:
                raise SystemExit(f"handoff_ports: unread item {item['name']}: {item['text']}")
            found[(match.group(2), match.group(3), match.group(1))] = float(value.group(1)) * 1000
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="lines of handoff_sdc_check.tcl with the hand-off SDCs")
    parser.add_argument("--committed", required=True, help="the same lines with the committed SDCs")
    parser.add_argument("--run", required=True, help="the top's sign-off run")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    handoff = read_ports(args.handoff)
    committed = read_ports(args.committed)
    signoff = signoff_outputs(args.run)
    failures = 0
    print(f"{'mode':15} {'corner':6} {'figure':13} {'hand-off':>9} {'committed':>10} {'sign-off':>9}  (ps)")
    for key in sorted(committed):
        if key not in handoff:
            print(f"FAIL {key[0]} {key[1]}: no hand-off session")
            failures += 1
            continue
        for figure in FIGURES:
            ours = handoff[key][figure]
            theirs = committed[key][figure]
            judged = signoff.get((key[0], key[1], figure))
            if figure.startswith("output") and judged is None:
                print(f"FAIL {key[0]} {key[1]} {figure}: sign-off's report has no such item")
                failures += 1
            bad = []
            if (ours is None) != (theirs is None):
                bad.append("timed in one session only")
            elif ours is not None and abs(ours - theirs) > args.tolerance_ps:
                bad.append("differs from the committed SDC")
            if judged is not None and (ours is None or abs(ours - judged) > args.tolerance_ps):
                bad.append("differs from sign-off")
            text = lambda value: "-" if value is None else f"{value:.1f}"
            print(f"{key[0]:15} {key[1]:6} {figure:13} {text(ours):>9} {text(theirs):>10} {text(judged):>9}"
                  + (f"  FAIL: {', '.join(bad)}" if bad else ""))
            failures += len(bad) > 0
    print(f"handoff ports: {'PASS' if not failures else 'FAIL'}, {failures} differences over "
          f"{args.tolerance_ps} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
