# Tile partition on ASAP7

FLOW_TILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON := $(abspath $(FLOW_TILE)/../common)
export PROJECT_ROOT := $(abspath $(FLOW_TILE)/../..)
export DESIGN_NAME = cabac_tile
export DESIGN_NICKNAME = cabac_tile
include $(FLOW_COMMON)/asap7.mk

# The flow times shift as well as function: scan_en and scan_mode stay free here
export SDC_FILE = $(FLOW_TILE)/flow.sdc

# Floorplan
# The outline is release 1.2's, fixed: 94.106 um square with a 1 um margin to the core, which sized it at
# 54% utilization of that release's synthesized area, SRAMs included. Sized from the 900 MHz synthesis the
# same way, it grew to 94.350 um, past the specification's 8,856 um2. All pins sit on the bottom edge, which
# faces the spine.
export DIE_AREA = 0 0 94.106 94.106
export CORE_AREA = 1 1 93.106 93.106
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:*
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl

# Macros and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_TILE)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_TILE)/pdn.tcl
export POST_PDN_TCL = $(FLOW_TILE)/rail_reach.tcl

# Global placement: chains are stitched once cells have a place
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells after global placement, a group within reach of every row
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/spares.tcl
export SPARE_AREA = core
export SPARE_PITCH = 31
export SPARE_REACH = 25
export SPARE_SHARE = 0.01
# Fixed in place once detailed placement has legalized them
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/spares_fix.tcl

# Clock tree
# Buffers only, with the SRAM clock pins hung on the register tree after it is built. Timing is repaired in
# the POST hook, once the constraints have been read again with the tree built.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(FLOW_TILE)/flow.sdc
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
