#!/usr/bin/env python3
"""Hold a placed or routed design to its floorplan, scan, Vt, routing, clock and bump targets."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEVELS = {
    "top": {
        "max_layer": "M7",
        "scan_chains": 16,
        "keep_out_um": 0.5,
        "max_channel_um": 12.0,
        "max_slvt_pct": 28.0,
        "max_insertion_ps": 600.0,
        "max_cfg_insertion_ps": 710.0,
        "max_skew_ps": 100.0,
        "max_tile_tree_ps": 350.0,
        "max_tile_skew_ps": 80.0,
    },
    "tile": {
        "max_layer": "M6",
        "scan_chains": 4,
        "keep_out_um": 0.5,
        "utilization_pct": 54.0,
        "utilization_tolerance_pct": 3.0,
        "max_slvt_pct": 28.0,
    },
}
SUPPLY_ONLY_LAYERS = ("M8", "M9")
TILES = [f"u_tile_{row}{column}" for row in "ns" for column in range(4)]

WEST_PORTS = re.compile(r"^(core_clk|core_rst_n|cfg_rst_n|axi_rst_n|syn_|scan_)")
EAST_PORTS = re.compile(r"^(m_axi_|s_axil_|cfg_irq|cfg_phase|pmu_)")
EDGE_TOLERANCE = 0.01

NUMBER = r"(-?\d+(?:\.\d+)?)"
FLAT_LINES = {
    "corner": re.compile(r"^corner (SS|FF), layout (\S+)$"),
    "flops": re.compile(rf"^(\S+)\s+flops\s+(\d+)\s+min {NUMBER}\s+mean {NUMBER}\s+max {NUMBER}\s+spread {NUMBER}$"),
    "pin": re.compile(rf"^(u_tile_[ns][0-3])\s+clk pin {NUMBER}\s+tree min {NUMBER}\s+max {NUMBER}$"),
    "wns": re.compile(rf"^(boundary setup|boundary hold|setup|hold) wns {NUMBER}$"),
}
FLAT_FIGURE = re.compile(r"^(corner|top|all|cfg_clk|u_tile_\S+|boundary|setup|hold)\b")
RUN_ERROR = re.compile(r"^Error|\[ERROR")


class InputError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99


def same_folder(first, second):
    return os.path.realpath(os.path.dirname(first)) == os.path.realpath(os.path.dirname(second))


class Checker:
    """Counts targets met and missed. A miss whose key (the design's name and the target's, joined by
    underscores) stands in the pending file given is printed OPEN and counted apart, as a listed miss."""

    def __init__(self, listed=None, design=""):
        self.missed = 0
        self.open = 0
        self.errors = 0
        self.listed = listed or set()
        self.design = design

    def target(self, name, measured, wanted, met):
        key = self.design + "_" + re.sub(r"\W+", "_", name).strip("_")
        if met:
            verdict = "ok"
        elif key in self.listed:
            verdict = "OPEN"
            self.open += 1
        else:
            verdict = "MISS"
            self.missed += 1
        print(f"{verdict:5} {name:38} {measured:>24}   target {wanted}")
        if verdict == "OPEN":
            self.note(f"a listed miss: {key} in the pending file")

    def error(self, text):
        self.errors += 1
        print(f"ERROR {text}")

    def note(self, text):
        print(f"      {text}")


def read_figures(path, patterns, figure):
    """Every line that a figure pattern starts must parse; the rest of a tool's log is skipped."""
    found = {kind: [] for kind in patterns}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if RUN_ERROR.search(line):
                raise InputError(f"{path}:{number}: the run failed: {line.strip()}")
            if not figure.match(line):
                continue
            for kind, pattern in patterns.items():
                match = pattern.match(line)
                if match:
                    found[kind].append(match.groups())
                    break
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    return found


def spine_band(macros):
    south = [m["box"] for m in macros if m["name"].startswith("u_tile_s")]
    north = [m["box"] for m in macros if m["name"].startswith("u_tile_n")]
    return max(box[3] for box in south), min(box[1] for box in north)


def check_top(report, settings, limits, check):
    macros = [m for m in report["macros"] if m["master"] == "cabac_tile"]
    check.target("tiles", len(macros), 8, len(macros) == 8)

    # Orientation: north row R0, south row MX
    for macro in sorted(macros, key=lambda m: m["name"]):
        wanted = "R0" if macro["name"].startswith("u_tile_n") else "MX"
        check.target(f"orientation {macro['name']}", macro["orient"], wanted, macro["orient"] == wanted)
    if len(macros) != 8:
        return

    # Tile pins on the spine-facing edge only
    bottom, top = spine_band(macros)
    for macro in sorted(macros, key=lambda m: m["name"]):
        box = macro["box"]
        edge = box[1] if macro["name"].startswith("u_tile_n") else box[3]
        off = [p for p in macro["pins"] if min(abs(p[1] - edge), abs(p[3] - edge)) > EDGE_TOLERANCE]
        check.target(f"pins off the spine edge {macro['name']}", len(off), 0, not off)

    # Channels between tiles and at the die edge
    die = report["die"]
    widest = 0.0
    for row in ("u_tile_n", "u_tile_s"):
        boxes = sorted((m["box"] for m in macros if m["name"].startswith(row)), key=lambda b: b[0])
        gaps = [boxes[0][0] - die[0], die[2] - boxes[-1][2]]
        gaps += [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
        gaps.append(die[3] - boxes[0][3] if row == "u_tile_n" else boxes[0][1] - die[1])
        widest = max(widest, *gaps)
        if min(gaps) < 0:
            check.target(f"overlap in row {row}", f"{min(gaps):.3f} um", ">= 0", False)
    check.target("widest channel", f"{widest:.3f} um", f"<= {limits['max_channel_um']} um",
                 widest <= limits["max_channel_um"] + EDGE_TOLERANCE)

    # Top ports: west or east edge, inside the spine band
    wrong = []
    for port in report["ports"]:
        box = port["box"]
        if WEST_PORTS.match(port["name"]):
            side_ok = abs(box[0] - die[0]) <= EDGE_TOLERANCE
        elif EAST_PORTS.match(port["name"]):
            side_ok = abs(box[2] - die[2]) <= EDGE_TOLERANCE
        else:
            side_ok = False
        if not side_ok or box[1] < bottom or box[3] > top:
            wrong.append(port["name"])
    check.target("ports off their edge or band", len(wrong), 0, not wrong)
    if wrong:
        check.note("first: " + ", ".join(wrong[:5]))


def check_tile(report, settings, limits, check, stage):
    # Partition utilization, judged on the placed design: cells and macros over the core, the area inside the
    # die's margin in which rows and SRAMs stand
    die = report["die"]
    if stage == "placed":
        if "core" not in report:
            raise InputError("no core area in the report")
        core = report["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in report["macros"])
        utilization = 100.0 * (report["cell_area_um2"] + macro_area) / core_area
        wanted = limits["utilization_pct"]
        tolerance = limits["utilization_tolerance_pct"]
        check.target("utilization", f"{utilization:.1f} %", f"{wanted} +- {tolerance} %",
                     abs(utilization - wanted) <= tolerance)

    # Signal pins on the bottom edge only
    wrong = [p["name"] for p in report["ports"] if abs(p["box"][1] - die[1]) > EDGE_TOLERANCE]
    check.target("ports off the bottom edge", len(wrong), 0, not wrong)


def section(report, key, path):
    if key not in report:
        raise InputError(f"{path}: no '{key}' section; write the report again with targets_report.tcl")
    return report[key]


def check_cells(report, path, limits, check):
    cells = section(report, "cells", path)
    by_vt = cells["by_vt"]
    counted = sum(by_vt.values())
    if not counted:
        raise InputError(f"{path}: no standard cells counted")
    share = 100.0 * by_vt.get("SL", 0) / counted
    check.target("SLVT share of standard cells", f"{share:.1f} % ({by_vt.get('SL', 0)} of {counted})",
                 f"<= {limits['max_slvt_pct']} %", share <= limits["max_slvt_pct"])
    left_out = ", ".join(f"{kind} {count}" for kind, count in cells["left_out"].items())
    kinds = ", ".join(f"{vt} {count}" for vt, count in sorted(by_vt.items()))
    check.note(f"instances by master suffix ({kinds}); left out: {left_out}")


def check_routing(report, path, limits, check):
    routing = section(report, "routing", path)
    if not routing["routed_signal_nets"]:
        raise InputError(f"{path}: no routed signal net; this is not a routed database")
    layers = routing["signal_layers"]
    high = [layer for layer in layers if layer_number(layer) > layer_number(limits["max_layer"])]
    check.target("signal wire layers", f"{min(layers, key=layer_number)} to {max(layers, key=layer_number)}",
                 f"M1 to {limits['max_layer']}", not high)
    for layer in high:
        check.note(f"{layer}: {layers[layer]['nets']} nets, first {', '.join(layers[layer]['first'])}")

    # M8 and M9 carry the supply mesh and nothing else
    supplies = routing["supply_layers"]
    on_mesh = [layer for layer in SUPPLY_ONLY_LAYERS if layer in layers]
    mesh = " ".join(layer for layer in SUPPLY_ONLY_LAYERS if layer in supplies) or "none"
    check.target("signal nets on M8 and M9", sum(layers[layer]["nets"] for layer in on_mesh), 0, not on_mesh)
    if report["design"] == "gisors_cabac":
        check.target("supply mesh layers", mesh, "M8 M9", mesh == "M8 M9")


def check_clock(logs, odb, limits, check):
    corners = {}
    for path in logs:
        figures = read_figures(path, FLAT_LINES, FLAT_FIGURE)
        if len(figures["corner"]) != 1:
            raise InputError(f"{path}: no corner line")
        corner, layout = figures["corner"][0]
        if not same_folder(layout, odb):
            raise InputError(f"{path}: timed on {layout}, not on the layout beside {odb}")
        flops = {group[0]: [float(value) for value in group[2:]] for group in figures["flops"]}
        pins = {group[0]: [float(value) for value in group[1:]] for group in figures["pin"]}
        for group in ["top", "all", "cfg_clk"] + TILES:
            if group not in flops:
                raise InputError(f"{path}: no flops line for {group}")
        missing = [tile for tile in TILES if tile not in pins]
        if missing:
            raise InputError(f"{path}: no clk pin line for {', '.join(missing)}")
        corners[corner] = (flops, pins)
    for corner in ("SS", "FF"):
        if corner not in corners:
            raise InputError(f"no flat clock log at {corner}")

    for corner, (flops, pins) in sorted(corners.items(), reverse=True):
        # Flat over both levels, from the core_clk port: min, mean, max, spread
        every = flops["all"]
        check.target(f"insertion, flat, {corner}", f"{every[2]:.1f} ps",
                     f"<= {limits['max_insertion_ps']:.0f} ps", every[2] <= limits["max_insertion_ps"])
        check.target(f"skew across the hierarchy, {corner}", f"{every[3]:.1f} ps",
                     f"<= {limits['max_skew_ps']:.0f} ps", every[3] <= limits["max_skew_ps"])
        register_port = flops["cfg_clk"]
        check.target(f"insertion through the divider, {corner}", f"{register_port[2]:.1f} ps",
                     f"<= {limits['max_cfg_insertion_ps']:.0f} ps",
                     register_port[2] <= limits["max_cfg_insertion_ps"])

        # Inside each tile, from its clk pin
        deepest = max(TILES, key=lambda tile: pins[tile][2])
        check.target(f"tile tree, {corner}", f"{pins[deepest][2]:.1f} ps {deepest}",
                     f"<= {limits['max_tile_tree_ps']:.0f} ps", pins[deepest][2] <= limits["max_tile_tree_ps"])
        widest = max(TILES, key=lambda tile: flops[tile][3])
        check.target(f"skew inside a tile, {corner}", f"{flops[widest][3]:.1f} ps {widest}",
                     f"<= {limits['max_tile_skew_ps']:.0f} ps", flops[widest][3] <= limits["max_tile_skew_ps"])


BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0
BUMP_NETS = ("VDD", "VDD_SW", "VSS")


def read_bumps(path):
    bumps = []
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if not header:
                if line != "net,x_um,y_um":
                    raise InputError(f"{path}:{number}: no header line 'net,x_um,y_um'")
                header = True
                continue
            found = re.fullmatch(rf"(\w+),{NUMBER},{NUMBER}", line)
            if not found or found.group(1) not in BUMP_NETS:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            bumps.append((found.group(1), float(found.group(2)), float(found.group(3))))
    if not bumps:
        raise InputError(f"{path}: no bumps")
    return bumps


def check_bumps(path, report, check):
    bumps = read_bumps(path)
    die = report["die"]
    macros = [m for m in report["macros"] if m["master"] == "cabac_tile"]
    north_bottom = spine_band(macros)[1]
    half = BUMP_PAD_UM / 2

    # One array: no two bumps closer than the pitch
    closest = None
    for index, (net, x, y) in enumerate(bumps):
        for other, x_other, y_other in bumps[index + 1:]:
            distance = ((x - x_other) ** 2 + (y - y_other) ** 2) ** 0.5
            if closest is None or distance < closest[0]:
                closest = (distance, f"{net} at ({x}, {y}) and {other} at ({x_other}, {y_other})")
    if closest is None:
        check.target("closest bumps", "one bump", f">= {BUMP_PITCH_UM} um", False)
    else:
        check.target("closest bumps", f"{closest[0]:.3f} um", f">= {BUMP_PITCH_UM} um",
                     closest[0] >= BUMP_PITCH_UM - EDGE_TOLERANCE)
        if closest[0] < BUMP_PITCH_UM - EDGE_TOLERANCE:
            check.note(closest[1])

    # Pads on the die, switched-rail pads over the north row only, VDD pads off it
    outside = [b for b in bumps if b[1] - half < die[0] or b[1] + half > die[2] or b[2] - half < die[1] or b[2] + half > die[3]]
    check.target("bump pads off the die", len(outside), 0, not outside)
    switched_out = [b for b in bumps if b[0] == "VDD_SW" and b[2] - half < north_bottom]
    check.target("VDD_SW bumps off the north row", len(switched_out), 0, not switched_out)
    always_in = [b for b in bumps if b[0] == "VDD" and b[2] + half > north_bottom]
    check.target("VDD bumps over the north row", len(always_in), 0, not always_in)
    for net, x, y in (outside + switched_out + always_in)[:3]:
        check.note(f"{net} at ({x}, {y}); north row from y = {north_bottom}")
    counts = {net: sum(1 for b in bumps if b[0] == net) for net in BUMP_NETS}
    check.target("bumps of every rail", " ".join(f"{net} {count}" for net, count in counts.items()), "> 0 each",
                 all(counts.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("--report", required=True, help="JSON report of the design")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--clock", action="append", default=[], help="flat clock log, SS and FF (routed top)")
    parser.add_argument("--bumps", help="bump map table (routed top)")
    parser.add_argument("--pending", help="pending file: a miss listed there under a key without a colon is OPEN")
    args = parser.parse_args()

    limits = LEVELS[args.level]
    check = Checker()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        settings = read_settings(args.config)
        if args.pending:
            with open(args.pending) as handle:
                keys = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
            check.listed = {key for key in keys if ":" not in key}
    except (OSError, ValueError) as fault:
        check.error(str(fault))
        sys.exit(1)
    check.design = report.get("design", "")
    print(f"{args.level} level, {args.stage}, {report['design']}: {args.report}")

    if args.level == "top":
        check_top(report, settings, limits, check)
    else:
        try:
            check_tile(report, settings, limits, check, args.stage)
        except InputError as fault:
            check.error(str(fault))

    # Keep-out between standard cells and macros
    gap = report["cell_to_macro_um"]
    measured = "no cells" if gap is None else f"{gap:.3f} um"
    check.target("cell to macro keep-out", measured, f">= {limits['keep_out_um']} um",
                 gap is None or gap >= limits["keep_out_um"])

    # Routing layers in the settings and at the ports
    top_layer = settings.get("MAX_ROUTING_LAYER", "unset")
    check.target("top routing layer", top_layer, limits["max_layer"], top_layer == limits["max_layer"])
    port_layers = sorted({p["layer"] for p in report["ports"]})
    high = [layer for layer in port_layers if layer_number(layer) > layer_number(limits["max_layer"])]
    check.target("port layers", " ".join(port_layers), f"<= {limits['max_layer']}", not high)

    # Scan chains: the flow stitches them after global placement, before the placed database is written, so
    # every chain is there at both stages
    stitched = report["scan_chains_stitched"]
    chains = limits["scan_chains"]
    check.target("scan chains", stitched, chains, stitched == chains)

    if args.stage == "routed":
        odb = report.get("source", "no source in the report")
        steps = [lambda: check_cells(report, args.report, limits, check),
                 lambda: check_routing(report, args.report, limits, check)]
        if args.level == "top":
            steps.append(lambda: check_clock(args.clock, odb, limits, check))
            steps.append(lambda: check_bumps(args.bumps, report, check) if args.bumps else check.error("no --bumps table"))
        for step in steps:
            try:
                step()
            except (InputError, OSError, KeyError, ValueError) as fault:
                check.error(str(fault))

    print(f"{check.missed} target(s) missed, {check.open} listed miss(es) open, {check.errors} input(s) in error")
    sys.exit(1 if check.missed or check.errors else 0)


if __name__ == "__main__":
    main()
