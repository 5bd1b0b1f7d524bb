# Top level at the 900 MHz speed grade with the north row off: power and drop on a workload that never powers
# the north row up, at the grade's period, with the configuration, limits and tile power of gisors_cabac_900
include = ["signoff/gisors_cabac_900.common.toml", "signoff/gisors_cabac_900.power.toml"]
name = "gisors_cabac_900-north_off"

[power]
mode = "func_north_off"
workload = "+test=workload +north=off +period_ns=1.111"
