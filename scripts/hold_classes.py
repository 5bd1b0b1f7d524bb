#!/usr/bin/env python3
"""Hold-repair cells by the endpoint that they serve, from the sessions of flow/common/hold_cells.tcl.

Each CSV holds one mode and one corner (MODE_CORNER.csv). A cell is bound by the session in which the worst
hold path through it has the least slack, and it is classed by that path's endpoint.
"""

import argparse
import collections
import csv
import os
import re
import statistics
import sys


def endpoint_class(text, start):
    if text.startswith("SRAM "):
        pin = re.sub(r"(_in)?(\[\d+\])?$", "", text[5:])
        group = {"raddr": "address", "waddr": "address", "addr": "address", "wdata": "data", "wd": "data",
                 "wmask": "mask", "ren": "enable", "wen": "enable", "we": "enable", "ce": "enable"}.get(pin, pin)
        return f"SRAM {group}"
    if text.startswith("block "):
        text = "tile input pin"
    if start == "input port":
        return f"{text} from an input port"
    if start.startswith("block "):
        return f"{text} from a tile output"
    if start.startswith("SRAM "):
        return f"{text} from an SRAM output"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="MODE_CORNER.csv files")
    parser.add_argument("--rst", help="write the class table as a list-table here")
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    cells = {}
    modes = set()
    for path in args.sessions:
        session = os.path.basename(path).rsplit(".", 1)[0]
        found = re.match(r"(?:\w+?_)?(func|func_north_off|scan_shift)_(ss|tt|ff)$", session)
        if not found:
            sys.exit(f"hold_classes: cannot read mode and corner from {path}")
        mode, corner = found.groups()
        modes.add((mode, corner))
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            sys.exit(f"hold_classes: {path} holds no cells")
        for row in rows:
            entry = cells.setdefault(row["cell"], {"master": row["master"], "area": float(row["area_um2"]),
                                                   "sessions": {}})
            if row["slack_ps"]:
                entry["sessions"][(mode, corner)] = row

    table = collections.OrderedDict()
    untimed = 0
    for name, entry in cells.items():
        if not entry["sessions"]:
            untimed += 1
            key = "untimed in every mode"
            binding = None
        else:
            least = min(float(row["slack_ps"]) for row in entry["sessions"].values())
            tied = sorted(session for session, row in entry["sessions"].items() if float(row["slack_ps"]) < least + 0.05)
            binding = tied[0]
            key = endpoint_class(entry["sessions"][binding]["end_class"], entry["sessions"][binding]["start_class"])
        row = table.setdefault(key, {"cells": 0, "area": 0.0, "binding": collections.Counter(), "skew": [],
                                     "margin": [], "endpoints": set(), "masters": collections.Counter()})
        row["cells"] += 1
        row["area"] += entry["area"]
        row["masters"][entry["master"]] += 1
        if binding:
            chosen = entry["sessions"][binding]
            corners = sorted({corner for _, corner in tied})
            mode_names = sorted({mode for mode, _ in tied})
            row["binding"][" and ".join(mode_names) + " at " + " and ".join(corners)] += 1
            row["skew"].append(float(chosen["skew_ps"]))
            row["margin"].append(float(chosen["margin_ps"]))
            row["endpoints"].add(chosen["endpoint"])

    total = sum(row["cells"] for row in table.values())
    area = sum(row["area"] for row in table.values())
    lines = []
    header = ["endpoint", "cells", "endpoints", "cells per endpoint", "area (um2)", "binding mode/corner",
              "capture clock after launch, median (ps)", "hold time, median (ps)"]
    for key, row in sorted(table.items(), key=lambda item: -item[1]["cells"]):
        binding = ", ".join(f"{name} {count}" for name, count in row["binding"].most_common(3))
        skew = f"{statistics.median(row['skew']):.1f}" if row["skew"] else "-"
        margin = f"{statistics.median(row['margin']):.1f}" if row["margin"] else "-"
        endpoints = len(row["endpoints"])
        per = f"{row['cells'] / endpoints:.1f}" if endpoints else "-"
        lines.append([key, str(row["cells"]), str(endpoints), per, f"{row['area']:.2f}", binding or "-", skew, margin])
    lines.append(["all", str(total), "", "", f"{area:.2f}", "", "", ""])

    widths = [max(len(line[index]) for line in lines + [header]) for index in range(len(header))]
    print(f"{args.level} hold-repair cells: {total} ({area:.2f} um2) over {len(modes)} mode and corner sessions")
    for line in [header] + lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)))
    masters = collections.Counter()
    for row in table.values():
        masters.update(row["masters"])
    print("cells: " + ", ".join(f"{name} {count}" for name, count in masters.most_common()))

    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            for line in [header] + lines:
                handle.write("   * - " + "\n     - ".join(text or " " for text in line) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
