# Top level of Gisors-CABAC on ASAP7, for the OpenROAD flow scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/../..)
export FLOW_COMMON := $(abspath $(FLOW_DIR)/../common)
export PROJECT_ROOT := $(ROOT)

export DESIGN_NAME = gisors_cabac
export DESIGN_NICKNAME = gisors_cabac
export PLATFORM = asap7
export WORK_HOME ?= $(ROOT)/build/gisors_cabac

# Views
# The tile abstract comes from the tile's own flow. Until it exists, and until
# the top has been synthesized, the stand-in views of standin.py are used.
STANDIN ?= $(ROOT)/build/gisors_cabac/standin
TILE_VIEWS ?= $(ROOT)/build/cabac_tile/abstract
TILE_LEF ?= $(firstword $(wildcard $(TILE_VIEWS)/cabac_tile.lef) $(STANDIN)/cabac_tile.lef)
TILE_LIB ?= $(firstword $(wildcard $(TILE_VIEWS)/cabac_tile_ss.lib) $(STANDIN)/cabac_tile.lib)
TOP_NETLIST ?= $(firstword $(wildcard $(ROOT)/build/gisors_cabac/synth/gisors_cabac.v) $(STANDIN)/gisors_cabac.v)
TOP_SDC ?= $(firstword $(wildcard $(FLOW_DIR)/flow.sdc) $(STANDIN)/gisors_cabac.sdc)

export VERILOG_FILES = $(TOP_NETLIST)
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB)

# Libraries: slow corner, all three thresholds as in synthesis
export CORNER ?= WC
export ASAP7_USE_VT ?= LVT RVT SLVT

# Floorplan
# Two rows of four tiles around a horizontal spine. The die is derived from the
# tile outline: four tiles and five channels across, two tiles, the spine and
# two edge channels up. Channels and the spine are whole rows and sites.
export TILE_CHANNEL = 8.64
export EDGE_CHANNEL = 8.64
export SPINE_HEIGHT = 50.22
TILE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TILE_LEF))
DIE_WIDTH := $(shell echo $(TILE_SIZE) | awk '{ printf "%.3f", 4 * $$1 + 3 * $(TILE_CHANNEL) + 2 * $(EDGE_CHANNEL) }')
DIE_HEIGHT := $(shell echo $(TILE_SIZE) | awk '{ printf "%.3f", 2 * $$2 + $(SPINE_HEIGHT) + 2 * $(EDGE_CHANNEL) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/io.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io.tcl
# Release 1.2's pins, from the committed table
export PIN_TABLE = $(FLOW_DIR)/pins_release_1.2.csv
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_join.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
# Each tile's edge band holds the top's registers at its ports, sized for their area at this density
export BAND_DENSITY = 0.45

# Placement, with the chains stitched once cells have a place
export PLACE_DENSITY ?= 0.40
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Spare cells after global placement, in the spine only, which is always on
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/spares.tcl
export SPARE_AREA = spine
export SPARE_PITCH = 32
export SPARE_REACH = 25
export SPARE_SHARE = 0.01
# Fixed in place once detailed placement has legalized them; setup is then repaired on the placed design,
# since the paths from the north row's clamps to the scan ports need it before the clock tree
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/post_dp.tcl
export PLACE_REPAIR_SETUP = 1

# Slew repaired with a 10% margin under the SDC's 250 ps at every repair before routing: sign-off's
# extraction read five pins on long spine nets at 256 to 258 ps where the flow's own read them under 250
export SLEW_MARGIN = 10

# Setup repair after the tree and on global routes; hold waits for the post-route ECO stage
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/post_grt.tcl

# Routing: M8 and M9 carry the power mesh only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Corners: repair at SS, hold also at FF, each with the tile's own view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/cabac_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/cabac_tile_ff.lib
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# Scan chains are ordered by clock arrival after the tree, as in the tile
export SCAN_ORDER_CLOCKS = core_clk cfg_clk
export SCAN_ORDER_WINDOW = 64

# Clock wires on M5, as in the tile
export SET_RC_TCL = $(FLOW_COMMON)/set_rc.tcl

# Clock tree
# One tree reaches the top's flops and every tile's clk pin. The builder counts each tile's insertion from
# its Liberty view, so the tile's flops land with the top's own. Options that only the router's own tree
# builder takes come in ROUTER_CTS_ARGS. Timing is repaired in the POST hook, after the constraints are
# read again with the tree built.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $(ROUTER_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(TOP_SDC)

# Final report and GDS
# The tiles come in as their routed GDS. Their SRAMs stay empty, as in the tile's own GDS.
export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON)/final_rc.tcl
export ADDITIONAL_GDS = $(ROOT)/build/cabac_tile/final/cabac_tile.gds
export GDS_ALLOW_EMPTY = fake.*
