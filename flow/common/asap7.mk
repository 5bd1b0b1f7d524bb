# Flow settings shared by every level on ASAP7

export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT

# Corners: synthesis and repair at the slow corner, hold also at the fast one
export CORNER = WC
export CORNERS = slow fast
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY = fake.*

# Netlist from our own synthesis
export SYNTH_NETLIST_FILES ?=
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Clock tree wires on M5, whose resistance is far below the platform's estimate
export SET_RC_TCL = $(FLOW_COMMON)/set_rc.tcl

# Placement and repair
# Setup repair after the tree and on global routes; hold waits for the post-route ECO stage
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/post_grt.tcl
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Scan chains are ordered by clock arrival after the tree (scan_order.tcl)
export SCAN_ORDER_CLOCKS = core_clk
export SCAN_ORDER_WINDOW = 64

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON)/final_rc.tcl
