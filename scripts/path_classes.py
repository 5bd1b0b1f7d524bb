#!/usr/bin/env python3
"""Sort setup paths into classes and say what limits each.

Reads the JSON that flow/common/path_classes.tcl writes (one file per mode, worst path of each endpoint) and
prints, for each class, the endpoints that miss, the worst slack, its path, and the share of that path's
delay that each cause takes: cells, wires, a macro's access (an SRAM, or a hardened tile's clock-to-output or
setup), and clock arrival (capture earlier than launch).

    python3 scripts/path_classes.py --level top func=PATHS.json func_north_off=PATHS.json [--rst OUT.rst]

Classes at the top: tile to spine (from a tile's output pin), spine to tile (into a tile's input pin), clamp
paths from the north row (through a clamp cell), each port group, cfg_clk (launched or captured on it) and
the spine's own logic. In the tile: inside the tile, and its ports. A file that can't be read, or a path
that falls in no class, fails the script.
"""
import argparse
import json
import re
import sys

MACROS = ("fakeram_256x64", "fakeregfile_128x64", "cabac_tile")
PORT_GROUPS = [
    ("syntax streams", r"^syn_"),
    ("AXI4 master", r"^m_axi_"),
    ("AXI4-Lite port and cfg_irq", r"^(s_axil_|cfg_irq)"),
    ("PMU handshake", r"^pmu_"),
    ("cfg_phase", r"^cfg_phase"),
    ("scan ports", r"^scan_"),
    ("resets", r"_rst_n$"),
]


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if re.search(pattern, name):
            return group
    return None


def is_port(pin):
    return "/" not in pin


def split_delay(path):
    """Cell, wire and macro delay along a data path, in seconds."""
    cell = wire = macro = 0.0
    for before, after in zip(path, path[1:]):
        step = after["arrival"] - before["arrival"]
        if before.get("instance") and before.get("instance") == after.get("instance"):
            if after.get("cell") in MACROS:
                macro += step
            else:
                cell += step
        else:
            wire += step
    return cell, wire, macro


def classify(check, level):
    start, end = check["startpoint"], check["endpoint"]
    clocks = {check.get("source_clock"), check.get("target_clock")}
    path = check.get("source_path", [])
    cells = {point.get("cell") for point in path}
    instances = [point.get("instance", "") for point in path]
    if level == "tile":
        if is_port(start) or is_port(end):
            return "tile ports"
        return "inside the tile"
    if "cfg_clk" in clocks:
        return "cfg_clk"
    for pin in (start, end):
        if is_port(pin):
            group = port_group(pin)
            if group is None:
                raise ValueError(f"port {pin} is in no group")
            return "port: " + group
    if any("clamp" in name for name in instances) and path and path[0].get("instance", "").startswith("u_tile_n"):
        return "clamp paths from the north row"
    if path and path[0].get("cell") == "cabac_tile":
        return "tile to spine"
    if path and path[-1].get("cell") == "cabac_tile":
        return "spine to tile"
    return "spine logic"


def causes(check):
    path = check.get("source_path", [])
    cell, wire, macro = split_delay(path)
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    target = check.get("target_clock_path") or []
    capture = target[-1]["arrival"] - target[0]["arrival"] if target else 0.0
    launch_latency = launch - (check["source_clock_path"][0]["arrival"] if check.get("source_clock_path") else 0.0)
    # A port's budget is set at the clock's mean arrival, not at a register, so only register-to-register
    # paths are said to be limited by clock arrival
    late_clock = max(0.0, launch_latency - capture) if target and check.get("source_clock_path") else 0.0
    parts = {"cells": cell, "wires": wire, "macro access": macro, "clock arrival": late_clock}
    return parts, launch_latency, capture


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("runs", nargs="+", help="MODE=FILE.json")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--rst", help="also write the table as reStructuredText")
    args = parser.parse_args()

    classes = {}
    for run in args.runs:
        mode, _, name = run.partition("=")
        with open(name) as handle:
            text = handle.read()
        # the timer's warnings can come before the report in the same file
        if '{"checks"' not in text:
            sys.exit(f"path_classes: {name} holds no report")
        checks = json.loads(text[text.index('{"checks"'):])["checks"]
        for check in checks:
            key = classify(check, args.level)
            entry = classes.setdefault(key, {"failing": set(), "worst": None, "mode": None, "endpoints": set()})
            entry["endpoints"].add(check["endpoint"])
            if check["slack"] < 0:
                entry["failing"].add(check["endpoint"])
            if entry["worst"] is None or check["slack"] < entry["worst"]["slack"]:
                entry["worst"] = check
                entry["mode"] = mode
    rows = []
    for key, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]["slack"]):
        worst = entry["worst"]
        parts, launch, capture = causes(worst)
        total = sum(parts.values()) or 1.0
        limit = max(parts, key=parts.get)
        share = ", ".join(f"{name} {value * 1e12:.0f}" for name, value in parts.items() if value > 0)
        rows.append((key, len(entry["failing"]), f"{worst['slack'] * 1e12:+.1f}", entry["mode"],
                     f"{worst['startpoint']} to {worst['endpoint']}", f"{limit} ({share} ps; clock {launch * 1e12:.0f} "
                     f"at launch, {capture * 1e12:.0f} at capture)"))
    for row in rows:
        print(f"{row[0]}: {row[1]} missing, worst {row[2]} ps ({row[3]}), {row[4]}; limited by {row[5]}")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            for head in ("class", "endpoints missing", "worst setup (ps)", "mode", "worst path", "limited by"):
                handle.write(f"   {'*' if head == 'class' else ' '} - {head}\n")
            for row in rows:
                for index, cell in enumerate(row):
                    handle.write(f"   {'*' if index == 0 else ' '} - {cell}\n")
    if not rows:
        sys.exit("path_classes: no paths read")


if __name__ == "__main__":
    main()
