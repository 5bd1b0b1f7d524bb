# Tile partition: implementation side of the sign-off configuration
include = "signoff/cabac_tile.limits.toml"
design = "designs/cabac_tile.json"
patience = 4

[files]
synth = "build/synth/cabac_tile/cabac_tile.v"
def = "build/cabac_tile/final/cabac_tile.def"
gds = "build/cabac_tile/final/cabac_tile.gds"

# Modes
# The functional mode's source takes the grade's period and port budgets as variables: 800 MHz, with half
# the cycle outside each port but the stream and context-init ports, which keep the shares that the top's
# paths take (the same layout serves both grades, so the same picoseconds)
[[mode]]
name = "func"
sdc = ["constraints/cabac_tile.func.sdc"]
vars = { PERIOD_PS = "1250", PORT_IN_PS = "625", PORT_OUT_PS = "625", SPINE_IN_PS = "780", SPINE_OUT_PS = "850" }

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

# Port budgets: every tile port is registered at its edge and given half a cycle outside, because the top
# registers the other end beside the tile; the stream, context-init and scan-in ports' other ends reach
# across the spine, and keep the shares that the top's paths take (the specification's tile port budgets)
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
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
