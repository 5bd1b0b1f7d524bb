# Top level at the 900 MHz grade: the implementation side that its two configurations share
# (gisors_cabac_900 and gisors_cabac_900_north_off, which differ in the power check's workload). It judges the
# same layout as the 800 MHz configuration, gisors_cabac, with the grade's period and port budgets.
include = ["signoff/gisors_cabac_900.limits.toml", "signoff/gisors_cabac.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/gisors_cabac/synth/gisors_cabac.v"
def = "build/gisors_cabac/final/gisors_cabac.def"
gds = "build/gisors_cabac/final/gisors_cabac.gds"

# Modes
# The functional modes' source takes the grade's period and port budgets as variables: 900 MHz, with the
# limits' budgets (the syntax streams and AXI4 master keep their 800 MHz share of the cycle, the PMU handshake
# its 680 ps and the register port its 1.0 ns) and half the cycle, rounded up, for cfg_phase and the scan ports
[[mode]]
name = "func"
sdc = ["constraints/gisors_cabac.func.sdc"]
vars = { PERIOD_PS = "1111", SYNTAX_PS = "498", AXI_PS = "556", AXIL_PS = "1000", PMU_PS = "680", HALF_PS = "556" }

[[mode]]
name = "func_north_off"
sdc = ["constraints/gisors_cabac.func_north_off.sdc"]
vars = { PERIOD_PS = "1111", SYNTAX_PS = "498", AXI_PS = "556", AXIL_PS = "1000", PMU_PS = "680", HALF_PS = "556" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/gisors_cabac.scan_shift.sdc"]

# Hardened tile and its SRAMs
[[macro]]
name = "cabac_tile"
lef = "build/cabac_tile/abstract/cabac_tile.lef"
gds = "build/cabac_tile/final/cabac_tile.gds"
lib = { slow = "build/cabac_tile/abstract/cabac_tile_ss.lib", typical = "build/cabac_tile/abstract/cabac_tile_tt.lib", fast = "build/cabac_tile/abstract/cabac_tile_ff.lib" }
report = "build/signoff/cabac_tile_900/report.json"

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
reason = "the registers are 32-bit words, so the two low address bits select nothing"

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
input_ns = [0.0, 0.556]

[[timing.port]]
name = "syn_ready*"
modes = ["func", "func_north_off"]
output_ns = [0.0, 0.498]

[[timing.port]]
name = "cfg_irq"
modes = ["func", "func_north_off"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "cfg_phase"
modes = ["func", "func_north_off"]
output_ns = [0.0, 0.556]

# The stitched chains keep the scan pins on paths in the functional modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "func_north_off"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = "scan_out*"
modes = ["func", "func_north_off"]
output_ns = [0.0, 0.556]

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
