#!/usr/bin/env python3
"""Write copies of the tile's placed stand-in report, each with one fault planted.

    python3 plant_tile.py tile_placed.json OUT_PREFIX

- OUT_PREFIX_utilization.json: cells and SRAMs fill 59.5% of the core, which is 57.0% of the die, inside the
  target band if the die were taken for the core
- OUT_PREFIX_chains.json: no chain stitched in the placed design
- OUT_PREFIX_core.json: a report without the core area
"""
import copy
import json
import sys

source, prefix = sys.argv[1:3]
with open(source) as handle:
    report = json.load(handle)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def write(name, bad):
    with open(f"{prefix}_{name}.json", "w") as handle:
        json.dump(bad, handle, indent=1)


macro_area = sum(area(m["box"]) for m in report["macros"])
bad = copy.deepcopy(report)
bad["cell_area_um2"] = round(0.595 * area(report["core"]) - macro_area, 3)
over_die = 100.0 * (bad["cell_area_um2"] + macro_area) / area(report["die"])
if not 51.0 <= over_die <= 57.0:
    sys.exit(f"plant_tile: the planted utilization is {over_die:.1f}% of the die, outside the band")
write("utilization", bad)

bad = copy.deepcopy(report)
bad["scan_chains_stitched"] = 0
write("chains", bad)

bad = copy.deepcopy(report)
del bad["core"]
write("core", bad)
