# Top level at the 900 MHz speed grade: timing, power and drop of the layout that gisors_cabac judges whole
# (make signoff-top-900 runs it with --only timing,power,ir). The power check's workload runs at the grade's
# period, 1.111 ns.
include = "signoff/gisors_cabac_900.common.toml"

[power]
workload = "+test=workload +period_ns=1.111"
