# Top level after the metal-only ECO of release 1.2.1 (AXI_ERR and ID 0x4342_0002) on release 1.2's routed
# top. It takes the top's limits and bump feed points, the patched copy of the RTL and testbench that make
# writes into build/gisors_cabac_eco/src, the synthesis of that copy, and the layout that the ECO writes.
include = ["signoff/gisors_cabac.limits.toml", "signoff/gisors_cabac.bumps.toml"]
design = "build/gisors_cabac_eco/src/design.json"
patience = 3

[files]
synth = "build/gisors_cabac_eco/synth/gisors_cabac.v"
def = "build/gisors_cabac_eco/final/gisors_cabac.def"
gds = "build/gisors_cabac_eco/final/gisors_cabac.gds"

# The change is made in the metal layers alone: every cell, fill and tap of release 1.2 stays where it
# was, and the spares are reconnected
[frozen]
start = "build/gisors_cabac/final/gisors_cabac.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the base layers, pins and outline are release 1.2's. M8 and M9 carry the power mesh alone, which the ECO leaves as it is; M1 to M7 carry the new wires and the touched nets, which are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gisors_cabac.func.sdc"]

[[mode]]
name = "func_north_off"
sdc = ["constraints/gisors_cabac.func_north_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/gisors_cabac.scan_shift.sdc"]

# Hardened tile and its SRAMs
[[macro]]
name = "cabac_tile"
lef = "build/cabac_tile/abstract/cabac_tile.lef"
gds = "build/cabac_tile/final/cabac_tile.gds"
lib = { slow = "build/cabac_tile/abstract/cabac_tile_ss.lib", typical = "build/cabac_tile/abstract/cabac_tile_tt.lib", fast = "build/cabac_tile/abstract/cabac_tile_ff.lib" }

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
hold = { scan_en = 0, scan_mode = 0, "cabac_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement, through the tiles' chains, whose scan_in pins the RTL ties low and no tile register reads while scan_en is 0"

# Fixed AXI4 fields and unused inputs, as the interface specification gives them
[[allow]]
what = "constant_output"
names = ["m_axi_awsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awprot", "m_axi_bready"]
reason = "every burst has 16-byte beats (awsize 4), INCR bursts, awcache 0011 and awprot 000, and bready is always high"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the two low address bits select nothing; m_axi_bid is read by AXI_ERR in this revision"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "axi_rst_n"]
to = ["u_core_rst_sync.stages", "u_cfg_rst_sync.stages", "u_axi_rst_sync.stages"]
reason = "each reset port passes through its own two-flop synchronizer on core_clk, whose output scan mode holds released"

# Port budgets that the specification leaves to the design: the AXI4 ready and
# response inputs get the same half cycle as the outputs, syn_ready the share of
# syn_valid, cfg_irq that of the register port, and cfg_phase a half cycle
[[timing.port]]
name = "m_axi_*"
modes = ["func", "func_north_off"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "syn_ready*"
modes = ["func", "func_north_off"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "cfg_irq"
modes = ["func", "func_north_off"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "cfg_phase"
modes = ["func", "func_north_off"]
output_ns = [0.0, 0.625]

# The stitched chains keep the scan pins on paths in the functional modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "func_north_off"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func", "func_north_off"]
output_ns = [0.0, 0.625]

# Drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func", "func_north_off"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
