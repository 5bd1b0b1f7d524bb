# Tile partition at the 900 MHz speed grade: timing, power and drop of the layout that cabac_tile judges whole
# (make signoff-tile-900 runs it with --only timing,power,ir)
include = "signoff/cabac_tile_900.limits.toml"
design = "designs/cabac_tile.json"
patience = 4

[files]
synth = "build/synth/cabac_tile/cabac_tile.v"
def = "build/cabac_tile/final/cabac_tile.def"
gds = "build/cabac_tile/final/cabac_tile.gds"

# Modes
# The functional mode's source takes the grade's period and port budgets as variables: 900 MHz, with the
# outside shares that the specification's tile port budgets derive from the top's paths to and from the tiles
[[mode]]
name = "func"
sdc = ["constraints/cabac_tile.func.sdc"]
vars = { PERIOD_PS = "1111", PORT_IN_PS = "600", PORT_OUT_PS = "556", SPINE_IN_PS = "780", SPINE_OUT_PS = "850" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/cabac_tile.scan_shift.sdc"]

# SRAMs: own models, and views without power groups so that macro_mw alone
# carries the specification's SRAM power
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]
lib = { slow = "build/views/fakeregfile_128x64_ss.lib", typical = "build/views/fakeregfile_128x64_tt.lib", fast = "build/views/fakeregfile_128x64_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]
lib = { slow = "build/views/fakeram_256x64_ss.lib", typical = "build/views/fakeram_256x64_tt.lib", fast = "build/views/fakeram_256x64_ff.lib" }

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# The tile's reset comes through the top's synchronizer, which scan mode bypasses there, so the tile has
# no load on scan_mode. The port stays for the tile's interface.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the reset bypass for scan mode sits in the top's synchronizer; the tile port has no load"

# Port budgets, derived from the top's paths into and out of the tiles (the specification's tile port
# budgets). The stream ports' other ends fan out across the spine or come from it, the context-init ports come
# from one unit for all eight tiles, and scan_in from chains stitched by place: the top takes up to 823 ps
# outside syn_ready and 760 ps outside syn_data, so they get 850 and 780 ps. Of the other ports, the inputs'
# top paths take up to 553 ps (ctl_start) and get 600 ps, and the outputs' up to 515 ps and keep half the
# cycle.
[[timing.port]]
name = "syn_valid"
modes = ["func"]
input_ns = [0.0, 0.780]

[[timing.port]]
name = "syn_data*"
modes = ["func"]
input_ns = [0.0, 0.780]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.780]

[[timing.port]]
name = "ctx_init_*"
modes = ["func"]
input_ns = [0.0, 0.780]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.780]

[[timing.port]]
name = "syn_ready"
modes = ["func"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "sub_*"
modes = ["func"]
output_ns = [0.0, 0.850]


[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.556]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# The power check's workload at the grade's period
[power]
workload = "+test=workload +period_ns=1.111"
