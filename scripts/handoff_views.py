#!/usr/bin/env python3
"""Check the tile abstract, the layouts, the bump map and the power intent result, and collect them."""

import argparse
import csv
import io
import os
import re
import struct
import sys

from handoff_manifest import HandoffError, copy, record

# Conditions of the kit's corners, as the Liberty header gives them
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}


# Tile abstract

def sdc_commands(text):
    commands = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            commands.append(line)
    return commands


def check_abstract_sdc(abstract_sdc, functional_sdc):
    for path in (abstract_sdc, functional_sdc):
        if not os.path.isfile(path):
            raise HandoffError(f"{path} is missing")
    with open(abstract_sdc) as stream:
        abstract = stream.read()
    with open(functional_sdc) as stream:
        functional = stream.read()
    driving = [line for line in sdc_commands(abstract) if "set_driving_cell" in line]
    if driving:
        raise HandoffError(f"{abstract_sdc} sets a driving cell: {driving[0]}")
    expected = [line for line in functional.splitlines() if not line.startswith("set_driving_cell")]
    if abstract.splitlines() != expected:
        raise HandoffError(f"{abstract_sdc} is not {functional_sdc} less its set_driving_cell lines")
    return len(functional.splitlines()) - len(expected)


def check_session_log(log, corner, abstract_sdc):
    """The session's log must name its own corner's views and the abstract SDC, and nothing of another corner."""
    if not os.path.isfile(log):
        raise HandoffError(f"{log} is missing, so the session of corner {corner} can't be shown")
    with open(log, errors="replace") as stream:
        text = stream.read()

    def named(tag):
        return f"_{tag.upper()}_nldm" in text or f"_{tag}.lib" in text

    if not named(corner):
        raise HandoffError(f"{log} names no view of corner {corner}")
    others = [other for other in CORNERS if other != corner and named(other)]
    if others:
        raise HandoffError(f"{log} names views of corner {', '.join(others)} besides {corner}")
    if os.path.basename(abstract_sdc) not in text:
        raise HandoffError(f"{log} does not name {os.path.basename(abstract_sdc)}")
    other_sdc = sorted(set(re.findall(r"[\w./-]+\.sdc", text)) - {abstract_sdc, os.path.abspath(abstract_sdc)})
    other_sdc = [path for path in other_sdc if os.path.basename(path) != os.path.basename(abstract_sdc)]
    if other_sdc:
        raise HandoffError(f"{log} reads another SDC: {other_sdc[0]}")


def liberty_summary(path, design, corner):
    """Library name, conditions, and the clock-to-output delays of the view."""
    if not os.path.isfile(path):
        raise HandoffError(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    libraries = re.findall(r"^\s*library\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)
    if libraries != [f"{design}_{corner}"]:
        raise HandoffError(f"{path} holds libraries {libraries}, not {design}_{corner} alone")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        raise HandoffError(f"{path} gives no nominal voltage or temperature")
    conditions = (float(voltage.group(1)), float(temperature.group(1)))
    if conditions != CORNERS[corner]:
        raise HandoffError(f"{path} is at {conditions[0]} V and {conditions[1]} C, not at corner {corner}")

    delays = []
    timing_type = None
    in_table = in_values = False
    for line in text.splitlines():
        line = line.strip()
        if re.match(r"timing\s*\(\s*\)", line):
            timing_type = None
        match = re.match(r"timing_type\s*:\s*(\w+)", line)
        if match:
            timing_type = match.group(1)
        if timing_type == "rising_edge" and re.match(r"cell_(rise|fall)\b", line):
            in_table = True
            continue
        if in_table:
            in_values = in_values or line.startswith("values")
            if in_values:
                for quoted in re.findall(r'"([^"]*)"', line):
                    delays += [float(value) for value in quoted.split(",") if value.strip()]
            if line.endswith(");"):
                in_values = False
            if line.startswith("}"):
                in_table = in_values = False
    if not delays:
        raise HandoffError(f"{path} has no clock-to-output arc")
    return conditions, min(delays)


def abstract(args):
    design = args.design
    functional_sdc = args.functional_sdc
    abstract_sdc = os.path.join(args.views, "abstract.sdc")
    removed = check_abstract_sdc(abstract_sdc, functional_sdc)

    summaries = {}
    for corner in CORNERS:
        check_session_log(os.path.join(args.views, f"abstract_{corner}.log"), corner, abstract_sdc)
        summaries[corner] = liberty_summary(os.path.join(args.views, f"{design}_{corner}.lib"), design, corner)
    fastest = [summaries[corner][1] for corner in CORNERS]
    if not fastest[0] > fastest[1] > fastest[2]:
        raise HandoffError("clock to output does not fall from SS to TT to FF ("
                           + ", ".join(f"{value:.1f} ps" for value in fastest)
                           + "), as when one session loads several corners")

    sdc_note = (f"timed from {os.path.relpath(abstract_sdc)}, which is {functional_sdc} less its "
                f"{removed} set_driving_cell line{'s' if removed != 1 else ''} (checked)")
    for corner in CORNERS:
        (volts, celsius), delay = summaries[corner]
        source = os.path.join(args.views, f"{design}_{corner}.lib")
        dest = os.path.join(args.dest, f"{design}_{corner}.lib")
        note = (f"{corner.upper()} at {volts:.2f} V and {celsius:.0f} C; written in a session that read "
                f"this corner's views alone (checked from abstract_{corner}.log); {sdc_note}; "
                f"clock to output from {delay:.1f} ps; SRAM arcs from their typical-only view")
        copy(source, dest)
        record(dest, args.handoff, args.generator, args.target, source, note)
        print(f"{dest}: {note}")

    source = os.path.join(args.views, f"{design}.lef")
    dest = os.path.join(args.dest, f"{design}.lef")
    copy(source, dest)
    record(dest, args.handoff, args.generator, args.target, source, "written in the SS session")
    print(f"{dest}: from {source}")


# Layouts

def gds_structures(path):
    """Structures defined in a GDS, and how often each is placed."""
    defined = set()
    placed = {}
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            break
        if kind in (0x0606, 0x1206):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            if kind == 0x0606:
                defined.add(name)
            else:
                placed[name] = placed.get(name, 0) + 1
        if kind == 0x0400:
            return defined, placed
        position += length
    raise HandoffError(f"{path} ends before its ENDLIB record")


def gds(args):
    if not os.path.isfile(args.source):
        raise HandoffError(f"{args.source} is missing")
    defined, placed = gds_structures(args.source)
    for cell in args.cell:
        name, count = cell.split("=")
        if name not in defined:
            raise HandoffError(f"{args.source} places {name} without its layout")
        if placed.get(name, 0) != int(count):
            raise HandoffError(f"{args.source} places {name} {placed.get(name, 0)} times, not {count}")
    empty = sorted(name for name in placed if name not in defined)
    notes = [f"{cell.split('=')[0]} merged and placed {cell.split('=')[1]} times" for cell in args.cell]
    if empty:
        notes.append(f"places {', '.join(empty)} without their layout (the kit's SRAM abstracts)")
    copy(args.source, args.dest)
    record(args.dest, args.handoff, args.generator, args.target, args.source, "; ".join(notes))
    print(f"{args.dest}: {'; '.join(notes)}")


# Bump map

def bumps(args):
    source = args.source
    if not os.path.isfile(source):
        raise HandoffError(f"{source} is missing")
    with open(source) as stream:
        lines = stream.read().splitlines()

    comments = [line for line in lines if line.startswith("#")]
    body = [line for line in lines if line.strip() and not line.startswith("#")]
    header_text = " ".join(comments)
    pitch = re.search(r"pitch\D{0,20}?(\d+(?:\.\d+)?)\s*um", header_text)
    origin = re.search(r"\(\s*(-?\d+(?:\.\d+)?)\s*,\s*(-?\d+(?:\.\d+)?)\s*\)", header_text)
    if not pitch:
        raise HandoffError(f"{source} states no pitch in its comment lines")
    if not origin:
        raise HandoffError(f"{source} states no origin (x, y) in its comment lines")
    if not body or body[0].replace(" ", "") != "net,x_um,y_um":
        raise HandoffError(f"{source} has no header line net,x_um,y_um")
    if lines.index(body[0]) != len(comments):
        raise HandoffError(f"{source} has comment lines after its header")

    counts = {}
    sites = set()
    for number, row in enumerate(csv.reader(io.StringIO("\n".join(body[1:]))), start=len(comments) + 2):
        if len(row) != 3 or not row[0].strip():
            raise HandoffError(f"{source}: line {number} is not net,x,y: {','.join(row)}")
        try:
            x, y = float(row[1]), float(row[2])
        except ValueError:
            raise HandoffError(f"{source}: line {number} has a coordinate that is not a number: {','.join(row)}")
        if (x, y) in sites:
            raise HandoffError(f"{source}: two bumps at ({x}, {y})")
        sites.add((x, y))
        counts[row[0].strip()] = counts.get(row[0].strip(), 0) + 1
    if not counts:
        raise HandoffError(f"{source} has no bump rows")

    note = (f"{sum(counts.values())} bumps ("
            + ", ".join(f"{count} {net}" for net, count in sorted(counts.items()))
            + f"); pitch {pitch.group(1)} um; origin ({origin.group(1)}, {origin.group(2)})")
    copy(source, args.dest)
    record(args.dest, args.handoff, args.generator, args.target, source, note)
    print(f"{args.dest}: {note}")


# Power intent

def upf_result(args):
    if not os.path.isfile(args.log):
        raise HandoffError(f"{args.log} is missing")
    with open(args.log, errors="replace") as stream:
        lines = [line.rstrip() for line in stream if line.startswith("upf check:")]
    if not lines:
        raise HandoffError(f"{args.log} holds no result of the power intent check")
    if lines[-1] != "upf check: PASS":
        raise HandoffError(f"{args.log} ends with '{lines[-1]}', not a pass")
    os.makedirs(os.path.dirname(args.dest), exist_ok=True)
    with open(args.dest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    record(args.dest, args.handoff, args.generator, args.target, args.log,
           f"the check's {len(lines)} result lines, ending in PASS")
    print(f"{args.dest}: {lines[-1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def command(name, function, help_text):
        sub = commands.add_parser(name, help=help_text)
        sub.add_argument("--handoff", required=True)
        sub.add_argument("--generator", required=True)
        sub.add_argument("--target", required=True)
        sub.set_defaults(function=function)
        return sub

    sub = command("abstract", abstract, "the tile's LEF and Liberty views")
    sub.add_argument("--design", required=True)
    sub.add_argument("--views", required=True, help="folder of the abstract stage")
    sub.add_argument("--functional-sdc", required=True)
    sub.add_argument("--dest", required=True, help="folder in the hand-off")

    sub = command("gds", gds, "a GDS with the blocks it must hold")
    sub.add_argument("source")
    sub.add_argument("dest")
    sub.add_argument("--cell", action="append", default=[], help="NAME=COUNT: a merged block and its copies")

    sub = command("bumps", bumps, "the bump map for the package")
    sub.add_argument("source")
    sub.add_argument("dest")

    sub = command("upf-result", upf_result, "the result of the power intent check")
    sub.add_argument("log")
    sub.add_argument("dest")

    args = parser.parse_args()
    try:
        args.function(args)
    except HandoffError as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
