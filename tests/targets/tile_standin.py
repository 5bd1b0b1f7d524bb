#!/usr/bin/env python3
"""Write the tile's placed stand-in report from a placed report of flow/gisors_cabac/targets_report.tcl.

    python3 tests/targets/tile_standin.py PLACED.json tests/targets/tile_placed.json

The stand-in is the placed tile with its standard-cell area set so that cells and SRAMs fill exactly 54% of the
core, the specification's target, so that every placed tile target passes on it and each planted fault is the only
miss. Its source and the cell area that it replaced are kept in the file.
"""
import json
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    report = json.load(handle)
core = report["core"]
core_area = (core[2] - core[0]) * (core[3] - core[1])
macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in report["macros"])
report["standin"] = {"generated_by": "tests/targets/tile_standin.py", "placed_cell_area_um2": report["cell_area_um2"]}
report["cell_area_um2"] = round(0.54 * core_area - macro_area, 3)
with open(target, "w") as handle:
    json.dump(report, handle, indent=1)
