# Scan shift flush of the routed netlists, run from this folder
include ../../tools/tools.mk

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/scan
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(addprefix $(SIM_LIBRARY) $(STDCELL)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
  SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SRAM_MODELS := $(ROOT)/rtl/sim/fakeram_256x64.sv $(ROOT)/rtl/sim/fakeregfile_128x64.sv
RUN = $(SIMULATE) $(SIM_NO_TIMING) $(SRAM_MODELS) $(KIT_MODELS) $(ROOT)/tests/scan/tb_scan_shift.sv $(SIM_TOP) tb_scan_shift
TILE_RUN = $(RUN) $(ROOT)/tests/scan/dut_tile.sv -I $(BUILD)/tile
TOP_RUN = $(RUN) $(ROOT)/tests/scan/dut_top.sv -I $(BUILD)/top $(BUILD)/tile/cabac_tile.v

TILE_ODB ?= $(ROOT)/build/cabac_tile/results/asap7/cabac_tile/base/6_final.odb
TOP_ODB ?= $(ROOT)/build/gisors_cabac/results/asap7/gisors_cabac/base/6_final.odb

# The kit's models come in RVT only, so every cell runs as its RVT twin, which has the same function.
# Fill, decap and tap cells have no ports and are left out.
SIM_CELLS = sed -E -e 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' \
  -e '/^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ .*\(\);$$/d'

.PHONY: all tile plant plant-spare top plant-top FORCE

all: tile plant plant-spare top plant-top

# Tile netlist
$(BUILD)/tile/routed.v: $(TILE_ODB)
	mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(ROUTER) $(ROOT)/flow/common/write_netlist.tcl > $(@D)/write_netlist.log

$(BUILD)/tile/cabac_tile.v: $(BUILD)/tile/routed.v
	$(SIM_CELLS) $< > $@

$(BUILD)/tile/chains.svh: $(BUILD)/tile/cabac_tile.v trace_chains.py
	python3 -B trace_chains.py $< --top cabac_tile --chains 4 --header $@ > $(@D)/chains.txt \
	  || { cat $(@D)/chains.txt; exit 1; }
	cat $(@D)/chains.txt

# Tile
tile: $(BUILD)/tile/chains.svh
	$(TILE_RUN) $(BUILD)/tile/cabac_tile.v > $(BUILD)/tile/shift.log 2>&1 \
	  || { tail -20 $(BUILD)/tile/shift.log; exit 1; }
	grep "^SCAN" $(BUILD)/tile/shift.log

# Bad input: one flop left out of chain 1. The trace must refuse the copy, and the flush, run with the
# intact tile's chain figures, must fail on chain 1 alone.
plant: $(BUILD)/tile/chains.svh
	mkdir -p $(BUILD)/plant
	python3 -B plant_break.py $(BUILD)/tile/cabac_tile.v $(BUILD)/plant/cabac_tile.v --top cabac_tile --chains 4 \
	  --chain 1 --position 500
	! python3 -B trace_chains.py $(BUILD)/plant/cabac_tile.v --top cabac_tile --chains 4 \
	  --header $(BUILD)/plant/chains.svh > $(BUILD)/plant/chains.txt
	grep "ERROR chain 1" $(BUILD)/plant/chains.txt
	! $(TILE_RUN) $(BUILD)/plant/cabac_tile.v > $(BUILD)/plant/shift.log 2>&1
	grep "SCAN" $(BUILD)/plant/shift.log
	grep -q "SCAN FAIL: 1 of 4 chains" $(BUILD)/plant/shift.log
	grep -q "SCAN chain 1: length 981, inverting, 1013 bits compared, [1-9]" $(BUILD)/plant/shift.log

# Bad input: a spare flop clocked, as a metal change that leaves a new flop off the chains would do. The trace
# must report it as a scan flop on no chain.
plant-spare: $(BUILD)/tile/chains.svh
	mkdir -p $(BUILD)/plant_spare
	python3 -B plant_spare.py $(BUILD)/tile/cabac_tile.v $(BUILD)/plant_spare/cabac_tile.v
	! python3 -B trace_chains.py $(BUILD)/plant_spare/cabac_tile.v --top cabac_tile --chains 4 \
	  --header $(BUILD)/plant_spare/chains.svh > $(BUILD)/plant_spare/chains.txt
	grep "ERROR scan flop on no chain: spare_" $(BUILD)/plant_spare/chains.txt

# Top netlist
# The top's database is given as TOP_ODB, and a change of path rewrites the netlist even where the new
# database is older than the last netlist.
$(BUILD)/top/odb_path: FORCE
	mkdir -p $(@D)
	echo "$(TOP_ODB)" | cmp -s - $@ || echo "$(TOP_ODB)" > $@

$(BUILD)/top/routed.v: $(TOP_ODB) $(BUILD)/top/odb_path
	ODB=$< NETLIST=$@ $(ROUTER) $(ROOT)/flow/common/write_netlist.tcl > $(@D)/write_netlist.log

$(BUILD)/top/gisors_cabac.v: $(BUILD)/top/routed.v
	$(SIM_CELLS) $< > $@

# The tiles' chains count as single steps of the top's chains, and the trace passes the clamps on the north
# tiles' scan outputs.
$(BUILD)/top/chains.svh: $(BUILD)/top/gisors_cabac.v $(BUILD)/tile/cabac_tile.v trace_chains.py
	python3 -B trace_chains.py $< --top gisors_cabac --chains 16 --block cabac_tile=$(BUILD)/tile/cabac_tile.v \
	  --header $@ > $(@D)/chains.txt || { cat $(@D)/chains.txt; exit 1; }
	cat $(@D)/chains.txt

# Top, with the tile's netlist in each of the eight instances
top: $(BUILD)/top/chains.svh $(BUILD)/tile/chains.svh
	$(TOP_RUN) $(BUILD)/top/gisors_cabac.v > $(BUILD)/top/shift.log 2>&1 \
	  || { tail -30 $(BUILD)/top/shift.log; exit 1; }
	grep "^SCAN" $(BUILD)/top/shift.log

# Bad input at the top: flop 400 of chain 5, one of the top's own, left out
plant-top: $(BUILD)/top/chains.svh
	mkdir -p $(BUILD)/plant_top
	python3 -B plant_break.py $(BUILD)/top/gisors_cabac.v $(BUILD)/plant_top/gisors_cabac.v --top gisors_cabac \
	  --chains 16 --chain 5 --position 400 --block cabac_tile=$(BUILD)/tile/cabac_tile.v
	! python3 -B trace_chains.py $(BUILD)/plant_top/gisors_cabac.v --top gisors_cabac --chains 16 \
	  --block cabac_tile=$(BUILD)/tile/cabac_tile.v --header $(BUILD)/plant_top/chains.svh \
	  > $(BUILD)/plant_top/chains.txt
	grep "ERROR chain 5" $(BUILD)/plant_top/chains.txt
	! $(TOP_RUN) $(BUILD)/plant_top/gisors_cabac.v > $(BUILD)/plant_top/shift.log 2>&1
	grep "SCAN" $(BUILD)/plant_top/shift.log
	grep -q "SCAN FAIL: 1 of 16 chains" $(BUILD)/plant_top/shift.log
	grep -q "SCAN chain 5: length [0-9]*, [a-z-]*, [0-9]* bits compared, [1-9]" $(BUILD)/plant_top/shift.log
