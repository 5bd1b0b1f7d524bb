# The ECO's top with the north row off: the power and drop checks on a workload that never powers the
# north row up, with the configuration and limits of the ECO's top
include = "signoff/gisors_cabac_eco.toml"
name = "gisors_cabac_eco-north_off"

[power]
mode = "func_north_off"
workload = "+test=workload +north=off"
