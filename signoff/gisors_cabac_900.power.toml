# Written by scripts/block_power.py from build/signoff/cabac_tile_900/report.json: the 900 MHz tile run's power at
# its workload, counted for each tile copy by the 900 MHz top's power and drop checks
[power]
macro_mw.cabac_tile = 19.25
