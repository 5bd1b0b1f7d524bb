#!/usr/bin/env python3
"""The tile's power at the 900 MHz workload, as the top's sign-off configuration states it for each copy.

    python3 scripts/block_power.py write build/signoff/cabac_tile_900 signoff/gisors_cabac_900.power.toml
    python3 scripts/block_power.py check build/signoff/cabac_tile_900 signoff/gisors_cabac_900.power.toml

Sign-off counts a hardened block's copies at its own run's power when that run is whole; the 900 MHz tile
run checks timing, power and drop alone, and the top's power check then takes the block's power only from
its Liberty and power.macro_mw. So the 900 MHz top configurations include a file that states the tile run's
power as power.macro_mw.cabac_tile. 'write' makes that file from the run's report; 'check' fails unless the
committed file gives the run's power to 0.01 mW, so a new tile run cannot leave a stale figure behind.
"""
import json
import re
import sys


def run_power(run):
    with open(f"{run}/report.json") as handle:
        report = json.load(handle)
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        sys.exit(f"block_power: {run}/report.json gives no power_mw")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        sys.exit(f"block_power: the power check of {run} is {status}, not pass")
    return round(power, 2)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__)
    action, run, path = sys.argv[1:]
    power = run_power(run)
    if action == "write":
        with open(path, "w") as handle:
            handle.write(f"# Written by scripts/block_power.py from {run}/report.json: the 900 MHz tile run's power at\n"
                         "# its workload, counted for each tile copy by the 900 MHz top's power and drop checks\n"
                         f"[power]\nmacro_mw.cabac_tile = {power:.2f}\n")
        print(f"block power: {path} states {power:.2f} mW for each tile")
        return
    with open(path) as handle:
        match = re.search(r"^macro_mw\.cabac_tile = ([\d.]+)$", handle.read(), re.M)
    if not match:
        sys.exit(f"block_power: {path} states no macro_mw.cabac_tile")
    stated = float(match.group(1))
    if abs(stated - power) > 0.005:
        sys.exit(f"block power: FAIL, {path} states {stated:.2f} mW, the run {run} gives {power:.2f} mW")
    print(f"block power: pass, {path} states {stated:.2f} mW, the run's power")


if __name__ == "__main__":
    main()
