#!/usr/bin/env python3
"""Flat timing of the routed top and tiles in every mode and corner: summary table and verdict."""

import argparse
import csv
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).resolve().with_name("flat_timing.tcl")
MODES = ["func", "func_north_off", "scan_shift"]
CORNERS = ["ss", "tt", "ff"]
LEVELS = ["top"] + [f"u_tile_{row}{column}" for row in "ns" for column in range(4)]

# Fields of each result line after its key, and how to read them
LINES = {
    "run": [str, str],
    "input": [str, str],
    "reference": [str, str],
    "setup": [float, float, int],
    "hold": [float, float, int],
    "worst_setup": [float, str, str],
    "worst_hold": [float, str, str],
    "boundary_setup": [float, str, str],
    "boundary_hold": [float, str, str],
    "tiles_setup": [float, str, str],
    "tiles_hold": [float, str, str],
    "unconstrained": [str, int],
    "unannotated": [int, int],
    "arrival": [str, int, float, float, float, float],
    "end": [],
}

COLUMNS = [
    ("mode", "mode"), ("corner", "corner"), ("verdict", "verdict"),
    ("setup_wns_ps", "setup WNS"), ("setup_tns_ps", "setup TNS"), ("setup_failing", "failing"),
    ("hold_wns_ps", "hold WNS"), ("hold_tns_ps", "hold TNS"), ("hold_failing", "failing"),
    ("boundary_setup_ps", "boundary setup"), ("boundary_hold_ps", "boundary hold"),
    ("tiles_setup_ps", "tiles setup"), ("tiles_hold_ps", "tiles hold"),
    ("unconstrained", "unconstrained"), ("unconstrained_top", "in top"), ("unannotated", "unannotated"),
    ("flops", "flops"),
    ("arrival_min_ps", "arrival min"), ("arrival_max_ps", "arrival max"), ("spread_ps", "spread"),
    ("worst_setup_end", "worst setup endpoint"), ("worst_hold_end", "worst hold endpoint"),
]


def level_inputs(label, signoff, results, corners):
    """The netlist and each corner's SPEF of one level: sign-off's own, else the flow's final ones."""
    missing = []
    if signoff:
        folder = Path(signoff)
        netlist = folder / "layout" / "final.v"
        spefs = {corner: folder / "parasitics" / f"{corner.upper()}.spef" for corner in corners}
        missing = [str(path) for path in [netlist, *spefs.values()] if not path.is_file()]
        if not missing:
            return netlist, spefs, str(folder)
        print(f"note: {label}: no {', '.join(missing)}")
    if results:
        folder = Path(results)
        netlist = folder / "6_final.v"
        spef = folder / "6_final.spef"
        missing += [str(path) for path in (netlist, spef) if not path.is_file()]
        if netlist.is_file() and spef.is_file():
            return netlist, {corner: spef for corner in corners}, str(folder)
    if not missing:
        missing = ["neither a sign-off folder nor flow results given"]
    raise FileNotFoundError(f"missing input: {label}: {', '.join(missing)}")


def read_result(path):
    """The result lines of one run as {key: [fields, ...]}; raises ValueError on a line it can't read."""
    found = {}
    text = path.read_text().splitlines()
    for number, line in enumerate(text, 1):
        words = line.split("\t")
        kinds = LINES.get(words[0])
        if kinds is None or len(words) - 1 != len(kinds):
            if words[0].endswith(("_setup", "_hold")) and words[1:] == ["none"]:
                found.setdefault(words[0], []).append(None)
                continue
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        try:
            found.setdefault(words[0], []).append([kind(word) for kind, word in zip(kinds, words[1:])])
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{line}'") from None
    if "end" not in found:
        raise ValueError(f"{path}: the run did not finish (no end line)")
    return found


def judge(out, mode, corner):
    """The summary row of one run, and its faults."""
    row = {"mode": mode, "corner": corner}
    result = out / f"{mode}_{corner}.txt"
    if not result.is_file():
        return row, [f"{mode}/{corner}: no result, the run did not finish"]
    try:
        found = read_result(result)
    except ValueError as error:
        return row, [f"{mode}/{corner}: {error}"]
    faults = []
    if found.get("run") != [[mode, corner]]:
        faults.append(f"{mode}/{corner}: {result} is of the run {found.get('run')}")
    for check in ("setup", "hold"):
        if len(found.get(check, [])) != 1:
            faults.append(f"{mode}/{corner}: no {check} line")
            continue
        wns, tns, failing = found[check][0]
        row.update({f"{check}_wns_ps": wns, f"{check}_tns_ps": tns, f"{check}_failing": failing})
        worst = (found.get(f"worst_{check}") or [None])[0]
        if worst:
            row[f"worst_{check}_end"] = worst[2]
        if wns < 0 or failing:
            where = f" (worst {worst[1]} to {worst[2]})" if worst else ""
            faults.append(f"{mode}/{corner}: {check} {wns:.1f} ps, {failing} failing endpoints, "
                          f"TNS {tns:.1f} ps{where}")
    for place in ("boundary", "tiles"):
        for check in ("setup", "hold"):
            worst = (found.get(f"{place}_{check}") or [None])[0]
            if worst:
                row[f"{place}_{check}_ps"] = worst[0]
    for clock, pin in found.get("reference", []):
        if pin.startswith("u_tile_"):
            faults.append(f"{mode}/{corner}: the port budgets on {clock} count from {pin}, inside a tile")
    for bare, partial in found.get("unannotated", []):
        row["unannotated"] = bare
        if partial:
            faults.append(f"{mode}/{corner}: {partial} drivers partly annotated, so a SPEF does not fit its netlist")
    untimed = dict(found.get("unconstrained", []))
    if sorted(untimed) != sorted(LEVELS):
        faults.append(f"{mode}/{corner}: no count of unconstrained endpoints for every level")
    row["unconstrained"] = sum(untimed.values())
    row["unconstrained_top"] = untimed.get("top", "")
    arrivals = {fields[0]: fields[1:] for fields in found.get("arrival", [])}
    if "all" not in arrivals:
        faults.append(f"{mode}/{corner}: no clock arrival over all flops")
    else:
        flops, low, _, high, spread = arrivals["all"]
        row.update({"flops": flops, "arrival_min_ps": low, "arrival_max_ps": high, "spread_ps": spread})
    missing = [level for level in LEVELS if level not in arrivals]
    if missing and mode != "func_north_off":
        faults.append(f"{mode}/{corner}: no clock arrival for {', '.join(missing)}")
    row["verdict"] = "FAIL" if faults else "pass"
    row["inputs"] = [fields[1] for fields in found.get("input", [])]
    return row, faults


def write_summary(out, rows):
    with open(out / "summary.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=[key for key, _ in COLUMNS], extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    cells = [[title for _, title in COLUMNS]]
    for row in rows:
        cells.append([f"{row[key]:.1f}" if isinstance(row.get(key), float) else str(row.get(key, "-"))
                      for key, _ in COLUMNS])
    widths = [max(len(line[column]) for line in cells) for column in range(len(COLUMNS))]
    text = "\n".join("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()
                     for line in cells)
    inputs = sorted({path for row in rows for path in row.get("inputs", [])})
    text += "\n\nTimes in ps. Inputs:\n" + "\n".join(f"  {path}" for path in inputs)
    (out / "summary.txt").write_text(text + "\n")
    print(text)


def check(out, modes, corners, faults):
    """Summary of the results in out, and exit status 1 on any fault."""
    rows = []
    for mode in modes:
        for corner in corners:
            row, found = judge(out, mode, corner)
            rows.append(row)
            faults.extend(found)
    write_summary(out, rows)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"flat timing: {len(rows)} runs, {len(faults)} faults, summary in {out / 'summary.csv'}")
    return 1 if faults else 0


def run(args):
    """One router session for each mode and corner, then the check."""
    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    for mode in args.modes:
        for corner in args.corners:
            (out / f"{mode}_{corner}.txt").unlink(missing_ok=True)
    faults = []
    sdcs = {mode: ROOT / "constraints" / f"gisors_cabac.{mode}.sdc" for mode in args.modes}
    for pair in args.sdc:
        mode, _, path = pair.partition("=")
        sdcs[mode] = Path(path)
    try:
        top_netlist, top_spefs, top_from = level_inputs("top", args.top_signoff, args.top_results, args.corners)
        tile_netlist, tile_spefs, tile_from = level_inputs("tile", args.tile_signoff, args.tile_results,
                                                           args.corners)
        for mode in args.modes:
            if not sdcs[mode].is_file():
                raise FileNotFoundError(f"missing input: {mode}: no constraints {sdcs[mode]}")
        views = Path(args.sram_views)
        for corner in args.corners:
            for macro in ("fakeram_256x64", "fakeregfile_128x64"):
                if not (views / f"{macro}_{corner}.lib").is_file():
                    raise FileNotFoundError(f"missing input: no SRAM view {views / f'{macro}_{corner}.lib'}")
    except FileNotFoundError as error:
        print(f"FAIL {error}")
        print("flat timing: 0 runs, 1 fault")
        return 1
    print(f"top from {top_from}, tile from {tile_from}")

    router = shlex.split(args.router)
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            env = dict(os.environ, MODE=mode, CORNER=corner, SDC=str(sdcs[mode].absolute()),
                       TOP_NETLIST=str(top_netlist.absolute()), TOP_SPEF=str(top_spefs[corner].absolute()),
                       TILE_NETLIST=str(tile_netlist.absolute()), TILE_SPEF=str(tile_spefs[corner].absolute()),
                       SRAM_VIEWS=str(Path(args.sram_views).absolute()), FLOW_HOME=args.flow_home,
                       REPORT=str(out / f"{name}.rpt"), RESULT=str(out / f"{name}.txt"))
            command = router + ["-log", str(out / f"{name}.log"), str(SCRIPT)]
            print(f"{mode}/{corner}: {' '.join(command)}", flush=True)
            try:
                done = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, timeout=args.timeout)
                if done.returncode:
                    faults.append(f"{mode}/{corner}: the router exited with {done.returncode}, "
                                  f"see {out / f'{name}.log'}")
            except subprocess.TimeoutExpired:
                faults.append(f"{mode}/{corner}: no result after {args.timeout} s")
            except OSError as error:
                faults.append(f"{mode}/{corner}: the router did not start: {error}")
    return check(out, args.modes, args.corners, faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("run", "check"):
        command = commands.add_parser(name)
        command.add_argument("--out", required=True, help="folder of the results and the summary")
        command.add_argument("--modes", nargs="+", default=MODES)
        command.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    command = commands.choices["run"]
    command.add_argument("--router", required=True, help="the router's command line, without script or log")
    command.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    command.add_argument("--top-signoff", help="the top's sign-off folder")
    command.add_argument("--top-results", help="the top's flow results, if the sign-off folder lacks files")
    command.add_argument("--tile-signoff", help="the tile's sign-off folder")
    command.add_argument("--tile-results", help="the tile's flow results, if the sign-off folder lacks files")
    command.add_argument("--sram-views", default=str(ROOT / "build" / "views"))
    command.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                         help="constraints for a mode in place of constraints/gisors_cabac.MODE.sdc")
    command.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    args = parser.parse_args()
    if args.command == "run":
        return run(args)
    return check(Path(args.out), args.modes, args.corners, [])


if __name__ == "__main__":
    sys.exit(main())
