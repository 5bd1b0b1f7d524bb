#!/usr/bin/env python3
"""Derive the tile's port budgets from the top's paths into and out of the tiles.

    python3 scripts/tile_budgets.py OUT.out.json OUT.in.json --tile-sdc GRADE/cabac_tile.func.sdc \
      --tile-run build/signoff/cabac_tile_900

The files are those of flow/gisors_cabac/tile_budgets.tcl. The tile's SDC sets each port's budget from the
tile's mean register clock arrival, which lies the tile's insertion delay after its clk pin. So:

- an output's share outside the tile is the top's delay from the tile's output pin to the capturing
  register, with its setup time, less the capture clock's lead over the tile's registers' clock:
  (end arrival - pin arrival) + setup - (capture clock - tile clk pin - insertion);
- an input's share outside the tile is its arrival at the tile's input pin after the tile's registers'
  clock: pin arrival - (tile clk pin + insertion).

Paths from a tile straight to a port of the top (the scan outputs, chained through the tiles) are left
out and counted: the top's own port budget times them, on the tile's view. It prints the largest share on
each side with its path, and how many paths exceed the budget given. A file without paths fails it, and so
does a share above the budget. With --table, it also writes each tile port's largest share, by tile copy and
port (over the port's bits), as CSV.
"""
import argparse
import json
import re
import sys


def load(path):
    """Every report in the file, one after another; text between or after them fails it"""
    with open(path) as handle:
        text = handle.read()
    if '{"checks"' not in text:
        sys.exit(f"tile_budgets: {path} holds no report")
    decoder = json.JSONDecoder()
    checks = []
    position = text.index('{"checks"')
    while position < len(text):
        try:
            report, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            sys.exit(f"tile_budgets: {path} has a report that does not parse: {error}")
        checks.extend(report["checks"])
        while position < len(text) and text[position].isspace():
            position += 1
    if not checks:
        sys.exit(f"tile_budgets: {path} has no paths")
    return checks


def output_share(check, insertion):
    path = check["source_path"]
    # the tile's output pin is the last point on the tile instance
    tile_points = [index for index, point in enumerate(path) if point.get("cell") == "cabac_tile"]
    if not tile_points:
        raise ValueError(f"no tile pin on the path to {check['endpoint']}")
    pin = path[tile_points[-1]]
    clock_pin = check["source_clock_path"][-1]["arrival"]
    target = check["target_clock_path"]
    capture = target[-1]["arrival"] - target[0]["arrival"]
    top_delay = path[-1]["arrival"] - pin["arrival"]
    return top_delay + check["margin"] - (capture - clock_pin - insertion), pin["pin"], check["endpoint"]


def input_share(check, insertion):
    path = check["source_path"]
    pin = path[-1]
    target = check["target_clock_path"]
    clock_pin = target[-1]["arrival"] - target[0]["arrival"]
    return pin["arrival"] - (clock_pin + insertion), check["startpoint"], pin["pin"]


SPINE_INPUTS = re.compile(r"^(syn_valid|syn_data|rst_n|ctx_init_\w+|scan_in)(\[\d+\])?$")
SPINE_OUTPUTS = re.compile(r"^(syn_ready|sub_\w+)(\[\d+\])?$")


def budgets(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (PORT_IN_PS|PORT_OUT_PS|SPINE_IN_PS|SPINE_OUT_PS) (\d+(\.\d+)?)$", line.strip())
            if match:
                found[match.group(1)] = float(match.group(2)) * 1e-12
    if len(found) != 4:
        sys.exit(f"tile_budgets: {path} sets {sorted(found)}, not the four budgets")
    return found


def insertion_of(run):
    with open(f"{run}/report.json") as handle:
        figures = json.load(handle)["figures"]
    key = "clock_arrival_core_clk_func_SS_ns"
    if key not in figures:
        sys.exit(f"tile_budgets: {run}/report.json gives no {key}")
    return figures[key] * 1e-9


def write_table(path, groups, limits):
    largest = {}
    for key, rows in groups.items():
        for share, start, end in rows:
            tile_pin = start if key.endswith("OUT_PS") else end
            tile, pin = tile_pin.split("/")
            port = re.sub(r"\[\d+\]$", "", pin)
            if (tile, port) not in largest or share > largest[(tile, port)][0]:
                largest[(tile, port)] = (share, key)
    with open(path, "w") as handle:
        handle.write("# written by scripts/tile_budgets.py --table\n")
        handle.write("tile,port,group,share_ps,budget_ps\n")
        for (tile, port), (share, key) in sorted(largest.items()):
            handle.write(f"{tile},{port},{key},{share * 1e12:.1f},{limits[key] * 1e12:.0f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("outputs")
    parser.add_argument("inputs")
    parser.add_argument("--tile-sdc", required=True, help="the grade's tile SDC, as scripts/grade_sdc.py writes it")
    parser.add_argument("--tile-run", required=True, help="the grade's tile sign-off run")
    parser.add_argument("--table", help="CSV of the largest share of each port of each tile copy")
    args = parser.parse_args()
    insertion = insertion_of(args.tile_run)
    limits = budgets(args.tile_sdc)
    print(f"tile budgets: insertion {insertion * 1e12:.1f} ps; budgets " +
          ", ".join(f"{key} {value * 1e12:.0f}" for key, value in sorted(limits.items())))

    out_checks = load(args.outputs)
    to_ports = [check for check in out_checks if "target_clock_path" not in check or "/" not in check["endpoint"]]
    outs = [output_share(check, insertion) for check in out_checks if check not in to_ports]
    print(f"tile budgets: {len(to_ports)} paths from a tile to a port of the top, left to the top's port budgets")
    ins = [input_share(check, insertion) for check in load(args.inputs)]
    groups = {}
    for share, start, end in outs:
        port = start.split("/")[-1]
        key = "SPINE_OUT_PS" if SPINE_OUTPUTS.match(port) else "PORT_OUT_PS"
        groups.setdefault(key, []).append((share, start, end))
    for share, start, end in ins:
        port = end.split("/")[-1]
        key = "SPINE_IN_PS" if SPINE_INPUTS.match(port) else "PORT_IN_PS"
        groups.setdefault(key, []).append((share, start, end))
    if args.table:
        write_table(args.table, groups, limits)
    failed = False
    for key in ("SPINE_IN_PS", "PORT_IN_PS", "SPINE_OUT_PS", "PORT_OUT_PS"):
        if key not in groups:
            sys.exit(f"tile budgets: no path of group {key}")
        worst = max(groups[key], key=lambda item: item[0])
        over = sum(share > limits[key] for share, *_ in groups[key])
        print(f"tile budgets: {key}: {len(groups[key])} paths, largest share outside the tile "
              f"{worst[0] * 1e12:.1f} ps ({worst[1]} to {worst[2]}), {over} above {limits[key] * 1e12:.0f} ps")
        failed |= over > 0
    if failed:
        sys.exit("tile budgets: FAIL, a path of the top takes more than the tile's budget")
    print("tile budgets: pass, every path within its group's budget")


if __name__ == "__main__":
    main()
