#!/usr/bin/env python3
"""Write the static drop report of one rail and power state from a sign-off run."""

import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

from handoff_manifest import HandoffError, check_run_current, load_report, record

# The only corner that the SRAMs' timing view describes
SRAM_VIEW_CORNER = "TT"

ITEM = re.compile(r"^(?P<pct>[\d.]+) % \(at most (?P<limit>[\d.]+)\), (?P<mv>[\d.]+) mV at (?P<place>\S+) "
                  r"\((?P<x>-?[\d.]+), (?P<y>-?[\d.]+)\)")
POWER_ITEM = re.compile(r"^(?P<mw>[\d.]+) mW on the run (?P<workload>.+?), mode (?P<mode>\S+), corner (?P<corner>\S+)")


def check_section(report, name, run):
    section = report.get("checks", {}).get(name)
    if not isinstance(section, dict) or not section.get("items"):
        raise HandoffError(f"{run}/report.json has no {name} section with items")
    return section


def drop_item(report, rail, run):
    section = check_section(report, "ir", run)
    items = {item.get("name"): item for item in section["items"]}
    item = items.get(f"drop/{rail}")
    if item is None:
        raise HandoffError(f"{run}/report.json has no drop item for {rail} (it has {', '.join(sorted(items))})")
    match = ITEM.match(item.get("text", ""))
    if not match:
        raise HandoffError(f"{run}/report.json: can't read the drop item of {rail}: {item.get('text')!r}")
    return item, match, section.get("notes", [])


def power_basis(report, run):
    section = check_section(report, "power", run)
    items = {item.get("name"): item for item in section["items"]}
    match = POWER_ITEM.match(items.get("total", {}).get("text", ""))
    if not match:
        raise HandoffError(f"{run}/report.json: can't read the power check's total")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "ir_drop_mv", "ir_drop_pct"):
        if not isinstance(figures.get(name), (int, float)):
            raise HandoffError(f"{run}/report.json has no figure {name}")
    return match, figures, section.get("notes", [])


def worst_point(path, ground):
    if not os.path.isfile(path):
        raise HandoffError(f"{path} is missing")
    worst = None
    instances = set()
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            raise HandoffError(f"{path} lacks the columns {', '.join(sorted(missing))}")
        for row in reader:
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise HandoffError(f"{path}: can't read the voltage of {row.get('Instance')}")
            instances.add(row["Instance"])
            if worst is None or (volts > worst[0] if ground else volts < worst[0]):
                worst = (volts, row)
    if worst is None:
        raise HandoffError(f"{path} has no rows")
    return worst, instances


def feed_points(notes, rail, sources, run):
    """The run's feed points of the rail, which must be as many as the committed ones."""
    counts = {}
    for note in notes:
        counts.update({net: int(count) for net, count in re.findall(r"(\w+) at the (\d+) points of power\.sources", note)})
    if rail not in counts:
        raise HandoffError(f"{run}/report.json does not say where {rail} was fed")
    if not sources:
        return counts[rail]
    try:
        with open(sources, "rb") as stream:
            committed = len(tomllib.load(stream)["power"]["sources"][rail])
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise HandoffError(f"{sources} gives no feed points for {rail}: {error}")
    if committed != counts[rail]:
        raise HandoffError(f"{run} fed {rail} at {counts[rail]} points, but {sources} has {committed}, "
                           "so the run is of another bump map")
    return counts[rail]


def rail_power(path):
    if not os.path.isfile(path):
        raise HandoffError(f"{path} is missing")
    with open(path, errors="replace") as stream:
        match = re.search(r"Total power\s*:\s*([-\d.eE+]+)\s*W", stream.read())
    if not match:
        raise HandoffError(f"{path} gives no total power for the rail")
    return float(match.group(1)) * 1000


def write_report(args):
    run = os.path.relpath(args.run)
    rail = args.rail
    report = load_report(run)
    check_run_current(run, report, args.skip)
    item, drop, ir_notes = drop_item(report, rail, run)
    points = feed_points(ir_notes, rail, args.sources, run)
    basis, figures, power_notes = power_basis(report, run)
    (volts, row), instances = worst_point(os.path.join(run, "ir", f"{rail}.voltage.csv"), args.ground)
    power_mw = rail_power(os.path.join(run, "ir", f"{rail}.log"))

    # Worst point from the voltages, held against the run's own item
    supply_mv = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100
    drop_mv = volts * 1000 if args.ground else supply_mv - volts * 1000
    drop_pct = drop_mv / supply_mv * 100
    if abs(drop_pct - float(drop["pct"])) > 0.001 or row["Instance"] != drop["place"]:
        raise HandoffError(f"{run}/ir/{rail}.voltage.csv gives {drop_pct:.5f} % at {row['Instance']}, "
                           f"but the report gives {drop['pct']} % at {drop['place']}")

    # SRAM power of the analysis behind the rail
    sram_mw = 0.0
    sram_blocks = []
    for entry in args.sram:
        pattern, mw = entry.split("=")
        matched = sorted(name for name in instances if fnmatch.fnmatch(name, pattern))
        sram_mw += len(matched) * float(mw)
        if matched:
            sram_blocks.append(f"{len(matched)} x {float(mw):.1f} mW in {pattern}")
    reasons = []
    if sram_mw:
        reasons.append("the SRAM power of the analysis (3 mW for each 256x64, 2 mW for each 128x64)")
    if basis["corner"] != SRAM_VIEW_CORNER:
        reasons.append(f"the SRAMs' typical-only timing view, used here at {basis['corner']}")
    mark = " [estimate]" if reasons else ""

    title = f"Static drop on {rail}, {args.state}"
    fields = [
        ("Rail", rail),
        ("Power state", args.state),
        ("Worst drop", f"{drop_mv:.2f} mV, {drop_pct:.3f}% of {supply_mv:.0f} mV{mark}"),
        ("Place", f"{row['Instance']} at ({float(row['X location']):.3f}, {float(row['Y location']):.3f}) um{mark}"),
        ("Limit", f"{drop['limit']}% (the run's own limit), item {item.get('status', 'unknown')}"),
        ("Feed points", f"{points}" + (f", as in {args.sources}" if args.sources else "")),
        ("Rail power", f"{float(f'{power_mw:.3g}'):g} mW{mark}"),
        ("Block power", f"{figures['power_mw']:.1f} mW, {figures['macro_power_mw']:.1f} mW of it in macros, on "
                        f"{basis['workload']} in mode {basis['mode']} at corner {basis['corner']}{mark}"),
        ("SRAM power on the rail", f"{sram_mw:.1f} mW" + (f" ({', '.join(sram_blocks)})" if sram_blocks else "")),
        ("Run", f"{run}, verdict {report.get('verdict', 'unknown')}"),
        ("Inputs", f"report.json, ir/{rail}.voltage.csv, ir/{rail}.log"),
    ]
    lines = [title, "=" * len(title), ""]
    lines += [f":{name}: {value}" for name, value in fields]
    lines.append("")
    if args.note:
        lines += [args.note, ""]
    if reasons:
        lines += [f"Figures marked [estimate] rest on {' and on '.join(reasons)}.", ""]
    notes = list(ir_notes) + list(power_notes)
    if notes:
        lines += ["Notes of the run:", ""] + [f"- {note}" for note in notes] + [""]

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out + ".tmp", "w") as stream:
        stream.write("\n".join(lines))
    os.replace(args.out + ".tmp", args.out)
    note = f"{rail} {args.state}: {drop_mv:.2f} mV ({drop_pct:.3f}%) against {drop['limit']}%"
    note += " (estimate)" if reasons else ""
    note += f". {args.note}" if args.note else ""
    record(args.out, args.handoff, "scripts/handoff_drop.py", args.target, "", note, run)
    print(f"{args.out}: {note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--rail", required=True)
    parser.add_argument("--ground", action="store_true", help="the rail is a ground")
    parser.add_argument("--state", required=True, help="power state of the run, in words")
    parser.add_argument("--sram", action="append", default=[],
                        help="GLOB=MW: instances that hold this much SRAM power of the analysis")
    parser.add_argument("--skip", action="append", default=[], help="run input not to compare (glob)")
    parser.add_argument("--sources", default="", help="the feed points that sign-off reads (TOML)")
    parser.add_argument("--note", default="", help="what the figure stands for, where the run's state differs")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--target", required=True, help="make target of the run")
    args = parser.parse_args()

    try:
        write_report(args)
    except HandoffError as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
