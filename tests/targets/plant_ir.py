#!/usr/bin/env python3
"""Run the north-off drop analysis on bump maps and loads with faults planted, each of which must fail."""

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCRIPT = os.path.join(ROOT, "flow", "gisors_cabac", "ir_north_off.tcl")
CHECKER = os.path.join(ROOT, "scripts", "check_targets.py")
FEED_POINT = re.compile(r'\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]')


def vdd_list(text):
    start = text.index("[power.sources]")
    head = text.index("\nVDD = [", start)
    return head, text.index("\n]", head)


def off_strap(text):
    # The first VDD feed point moved 3.5 um across its strap, which is 1.6 um wide
    head, tail = vdd_list(text)
    point = FEED_POINT.search(text, head, tail)
    moved = f'["M9", {float(point.group(2)) + 3.5:.3f}, {point.group(3)}]'
    return text[:point.start()] + moved + text[point.end():]


def on_m8(text):
    head, tail = vdd_list(text)
    point = FEED_POINT.search(text, head, tail)
    return text[:point.start()] + point.group(0).replace('"M9"', '"M8"') + text[point.end():]


def no_vdd(text):
    head, _ = vdd_list(text)
    return text[:head] + "\nVDD_CORE = [" + text[head + len("\nVDD = ["):]


BUMP_FAULTS = [
    ("feed point off its strap", off_strap, r"lies on no M9 strap of VDD"),
    ("feed point on M8", on_m8, r"is on M8, not M9"),
    ("no VDD list", no_vdd, r"no VDD list under"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--router", required=True, help="the router's command line for a script")
    parser.add_argument("--results", required=True, help="folder of the routed top's 6_final files")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tile-lib", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--report", required=True, help="targets report of the routed top")
    parser.add_argument("--clock", action="append", required=True, help="flat clock log, SS and FF")
    parser.add_argument("--tile-power-mw", type=float, required=True)
    parser.add_argument("--top-power-mw", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.bumps) as handle:
        bumps = handle.read()

    def analyse(name, bump_file, tile_power):
        environment = dict(os.environ, ODB=os.path.join(args.results, "6_final.odb"),
                           SPEF=os.path.join(args.results, "6_final.spef"), SDC=args.sdc, TILE_LIB=args.tile_lib,
                           BUMPS=bump_file, RAIL="VDD", NORTH="off", TILE_POWER_MW=str(tile_power),
                           TOP_POWER_MW=args.top_power_mw, OUT=os.path.join(args.out, name))
        log = os.path.join(args.out, f"{name}.log")
        command = shlex.split(args.router) + ["-log", log, SCRIPT]
        result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        with open(log) as handle:
            return result.returncode, handle.read(), log

    failed = 0
    for number, (name, plant, expected) in enumerate(BUMP_FAULTS, 1):
        bump_file = os.path.join(args.out, f"bumps_{number}.toml")
        with open(bump_file, "w") as handle:
            handle.write(plant(bumps))
        code, text, log = analyse(f"bumps_{number}", bump_file, args.tile_power_mw)
        caught = code != 0 and re.search(expected, text)
        print(f"{'caught' if caught else 'MISSED':7} {name:28} {log}")
        failed += 0 if caught else 1

    # Six times the tile's power must break the drop target
    code, text, log = analyse("overload", args.bumps, 6 * args.tile_power_mw)
    verdict = subprocess.run([sys.executable, CHECKER, "--level", "top", "--stage", "routed", "--report", args.report,
                              "--config", os.path.join(ROOT, "flow", "gisors_cabac", "config.mk"), "--ir", log]
                             + [arg for clock in args.clock for arg in ("--clock", clock)],
                             capture_output=True, text=True)
    caught = code == 0 and verdict.returncode != 0 and re.search(r"^MISS +VDD drop", verdict.stdout, re.MULTILINE)
    drop = re.search(r"^drop .*", text, re.MULTILINE)
    print(f"{'caught' if caught else 'MISSED':7} {'tiles at six times power':28} {drop.group(0) if drop else log}")
    failed += 0 if caught else 1

    print(f"{len(BUMP_FAULTS) + 1} planted faults, {failed} not caught")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
