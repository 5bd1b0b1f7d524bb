#!/usr/bin/env python3
"""Run the routed targets on the stand-in reports, then on copies with one fault planted in each."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHECKER = os.path.join(ROOT, "scripts", "check_targets.py")
CONFIGS = {"top": os.path.join(ROOT, "flow", "gisors_cabac", "config.mk"),
           "tile": os.path.join(ROOT, "flow", "cabac_tile", "config.mk")}
INPUTS = ["top_routed.json", "tile_routed.json", "flat_ss.log", "flat_ff.log", "bump_map.csv"]


def edit_json(name, change):
    def plant(folder):
        path = os.path.join(folder, name)
        with open(path) as handle:
            report = json.load(handle)
        change(report)
        with open(path, "w") as handle:
            json.dump(report, handle, indent=1)
    return plant


def edit_line(name, pattern, replacement):
    def plant(folder):
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        changed, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"plant: {pattern!r} matches nothing in {name}")
        with open(path, "w") as handle:
            handle.write(changed)
    return plant


def copy_over(source, name):
    def plant(folder):
        shutil.copy(os.path.join(HERE, source), os.path.join(folder, name))
    return plant


def set_share(percent):
    def change(report):
        by_vt = report["cells"]["by_vt"]
        others = sum(count for vt, count in by_vt.items() if vt != "SL")
        by_vt["SL"] = round(others * percent / (100 - percent))
    return change


def signal_on(layer):
    def change(report):
        report["routing"]["signal_layers"][layer] = {"nets": 1, "wire_um": 24.0, "first": ["planted"]}
    return change


def without(*keys):
    def change(report):
        target = report
        for key in keys[:-1]:
            target = target[key]
        del target[keys[-1]]
    return change


def unrouted(report):
    report["routing"]["routed_signal_nets"] = 0


# Name, level, plant, what the checker must print
FAULTS = [
    ("top SLVT share", "top", edit_json("top_routed.json", set_share(30.0)), r"^MISS +SLVT share"),
    ("tile SLVT share", "tile", edit_json("tile_routed.json", set_share(29.0)), r"^MISS +SLVT share"),
    ("top signal on M8", "top", edit_json("top_routed.json", signal_on("M8")), r"^MISS +signal nets on M8 and M9"),
    ("tile signal on M7", "tile", edit_json("tile_routed.json", signal_on("M7")), r"^MISS +signal wire layers"),
    ("top mesh without M9", "top", edit_json("top_routed.json", without("routing", "supply_layers", "M9")),
     r"^MISS +supply mesh layers"),
    ("insertion", "top", edit_line("flat_ss.log", r"(^all .* max )430\.2", r"\g<1>612.0"),
     r"^MISS +insertion, flat, SS"),
    ("skew", "top", edit_line("flat_ss.log", r"(^all .* spread )62\.7", r"\g<1>104.0"),
     r"^MISS +skew across the hierarchy, SS"),
    ("divider insertion", "top", edit_line("flat_ss.log", r"(^cfg_clk .* max )420\.1", r"\g<1>722.5"),
     r"^MISS +insertion through the divider, SS"),
    ("tile tree", "top", edit_line("flat_ss.log", r"(^u_tile_n2 +clk pin .* max )196\.0", r"\g<1>356.0"),
     r"^MISS +tile tree, SS"),
    ("skew inside a tile", "top", edit_line("flat_ff.log", r"(^u_tile_s1 +flops .* spread )17\.3", r"\g<1>84.0"),
     r"^MISS +skew inside a tile, FF"),
    ("bumps on two grids", "top", copy_over("bump_map_two_grids.csv", "bump_map.csv"), r"^MISS +closest bumps"),
    ("VDD_SW bump in the south", "top", edit_line("bump_map.csv", r"^VDD,9\.125,27\.856$", "VDD_SW,9.125,27.856"),
     r"^MISS +VDD_SW bumps off the north row"),
    ("VDD bump over the north row", "top", edit_line("bump_map.csv", r"^VDD_SW,9\.125,227\.856$", "VDD,9.125,227.856"),
     r"^MISS +VDD bumps over the north row"),
    ("bump pad off the die", "top", edit_line("bump_map.csv", r"^VDD,9\.125,27\.856$", "VDD,5.0,27.856"),
     r"^MISS +bump pads off the die"),
    ("no divider line", "top", edit_line("flat_ss.log", r"^cfg_clk .*\n", ""), r"^ERROR .*no flops line for cfg_clk"),
    ("no tile pin line", "top", edit_line("flat_ff.log", r"^u_tile_s3 +clk pin .*\n", ""),
     r"^ERROR .*no clk pin line for u_tile_s3"),
    ("no corner line", "top", edit_line("flat_ff.log", r"^corner .*\n", ""), r"^ERROR .*no corner line"),
    ("unparsed arrival", "top", edit_line("flat_ff.log", r"(^all .* max )258\.5", r"\g<1>nan"),
     r"^ERROR .*unparsed line: all"),
    ("failed flat run", "top", edit_line("flat_ss.log", r"^(boundary setup)", r"Error: flat_clock.tcl, 52 no core_clk\n\1"),
     r"^ERROR .*the run failed"),
    ("flat run on another layout", "top", edit_line("flat_ff.log", r"results/asap7", r"run4/results/asap7"),
     r"^ERROR .*timed on .*run4"),
    ("no bump rows", "top", edit_line("bump_map.csv", r"^V.*\n(?:.*\n?)*", ""), r"^ERROR .*no bumps"),
    ("unparsed bump", "top", edit_line("bump_map.csv", r"^VDD,9\.125,27\.856$", "VDD,9.125 um,27.856"),
     r"^ERROR .*unparsed line: VDD"),
    ("no routing section", "top", edit_json("top_routed.json", without("routing")),
     r"^ERROR .*no 'routing' section"),
    ("no cell section", "tile", edit_json("tile_routed.json", without("cells")), r"^ERROR .*no 'cells' section"),
    ("unrouted database", "top", edit_json("top_routed.json", unrouted), r"^ERROR .*not a routed database"),
]


def run(folder, level, corners=("ss", "ff")):
    command = [sys.executable, CHECKER, "--level", level, "--stage", "routed",
               "--report", f"{level}_routed.json", "--config", CONFIGS[level]]
    if level == "top":
        command += [arg for corner in corners for arg in ("--clock", f"flat_{corner}.log")]
        command += ["--bumps", "bump_map.csv"]
    return subprocess.run(command, cwd=folder, capture_output=True, text=True)


def fresh(folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in INPUTS:
        shutil.copy(os.path.join(HERE, name), folder)
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    failed = 0

    # The stand-in reports meet every target
    for level in ("tile", "top"):
        result = run(fresh(os.path.join(args.out, f"clean_{level}")), level)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(f"FAIL  the clean {level} reports did not pass")
            failed += 1

    cases = FAULTS + [("no FF log", "top", None, r"^ERROR .*no flat clock log at FF")]
    for number, (name, level, plant, expected) in enumerate(cases, 1):
        folder = fresh(os.path.join(args.out, f"fault_{number:02d}"))
        if plant:
            plant(folder)
        result = run(folder, level, ("ss", "ff") if plant else ("ss",))
        caught = result.returncode != 0 and re.search(expected, result.stdout, re.MULTILINE)
        print(f"{'caught' if caught else 'MISSED':7} {name:28} {folder}")
        if not caught:
            print(result.stdout + result.stderr)
            failed += 1

    print(f"{len(cases)} planted faults, {failed} check(s) failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
