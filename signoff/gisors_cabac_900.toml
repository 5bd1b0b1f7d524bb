# Top level at the 900 MHz speed grade: timing, power and drop of the layout that gisors_cabac judges whole
# (make signoff-top-900 runs it with --only timing,power,ir). The power check's workload runs at the grade's
# period, 1.111 ns. Sign-off takes a tile copy's power from the tile's run only when that run is whole, so
# the 900 MHz tile run's power is stated for each copy in gisors_cabac_900.power.toml (scripts/block_power.py
# writes it, and make check-block-power holds it to the run).
include = ["signoff/gisors_cabac_900.common.toml", "signoff/gisors_cabac_900.power.toml"]

[power]
workload = "+test=workload +period_ns=1.111"
