# Gisors-CABAC build targets

include tools/tools.mk

.DEFAULT_GOAL := handoff

# ---------------------------------------------------------------------------
# Input stamps
# ---------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds the hashes of
# the inputs that it last ran on, and is dated at the epoch while they match, or when a change was last seen.
# Stamps are checked when make reads this file, and again once the stages before them have run.
# A stamp written for the first time takes the files as they are: results already in build/ count as
# current. So does a stamp that first saw some inputs missing, once they exist: in a fresh build another
# step of the same make wrote them and its result, and the stage must not run again.
STAMPS = build/stamps

# The listing is compared first, so that unchanged files are not read again
STAMP_SH = \
  listing() { stat -L -c '%n %.9Y %s' "$$@" 2>&1; }; \
  sums() { for file; do sha256sum "$$file" 2>/dev/null || echo "missing $$file"; done; }; \
  check() { \
    stamp=$$1; shift; \
    seen=$$(listing "$$@"); \
    [ -f "$$stamp" ] && [ "$$seen" = "$$(cat "$$stamp.seen" 2>/dev/null)" ] && return; \
    mkdir -p "$${stamp%/*}"; \
    if [ ! -f "$$stamp" ] || grep -q '^missing ' "$$stamp"; then \
      sums "$$@" > "$$stamp.$$$$" && touch -d @0 "$$stamp.$$$$" && mv "$$stamp.$$$$" "$$stamp"; \
    elif [ "$$(sums "$$@")" = "$$(cat "$$stamp")" ]; then \
      [ "$$(stat -c %Y "$$stamp")" = 0 ] || touch -d @0 "$$stamp"; \
    else \
      touch "$$stamp"; \
    fi; \
    printf '%s\n' "$$seen" > "$$stamp.seen"; \
  }; \
  record() { stamp=$$1; shift; mkdir -p "$${stamp%/*}"; sums "$$@" > "$$stamp.next"; };

# $(eval $(call stage-inputs,STAMP,FILES,STAGES)) declares the stamp of a stage's inputs, checked again after
# the STAGES that write some of them. The recipe line is recursive (+), so that make reads the stamp's date
# again even under -n. A dry run cannot know what those stages will write, so it says where it stops.
define stage-inputs
STAMP_LIST += $1
STAMP_FILES.$1 := $2
$1: $3 ; +$$(shell $$(STAMP_SH) check $$@ $$(STAMP_FILES.$$@))$$(call dry-note,$3,$1)
endef

# As a stage's last recipe line, $(call consumed,STAMP) records the inputs as they were when it started
consumed = $(remade)$(shell $(STAMP_SH) record $1 $(STAMP_FILES.$1))mv $1.next $1 && touch -d @0 $1 && rm -f $1.seen

DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
remade = $(eval REMADE += $@)
dry-note = $(if $(DRY_RUN),$(if $(filter $1,$(REMADE)),$(info make: left out until the stages before it have run: $(2:$(CURDIR)/%=%))))

# ---------------------------------------------------------------------------
# Speed grades
# ---------------------------------------------------------------------------

# Each sign-off configuration gives its modes' SDC sources and the grade's parameters (period and port
# budgets); scripts/grade_sdc.py writes one file per mode into build/constraints/CONFIGURATION for the tools
# that read one SDC, rewriting a file only when its content changes. They are written as make reads this
# file, before any stamp is checked. One layout at each level serves both grades: it is made with the 900 MHz
# SDCs, and the 800 MHz configurations judge it too.
GRADE_CONFIGS = cabac_tile cabac_tile_900 gisors_cabac gisors_cabac_900
GRADE_SDC_FAILED := $(shell for config in $(GRADE_CONFIGS); do \
  python3 scripts/grade_sdc.py signoff/$$config.toml --out build/constraints/$$config > /dev/null || echo $$config; done)
$(if $(GRADE_SDC_FAILED),$(error scripts/grade_sdc.py failed on $(GRADE_SDC_FAILED)))
TILE_GRADE ?= cabac_tile_900
TOP_GRADE ?= gisors_cabac_900
# The flow hooks (flow/*/flow.sdc) read the implementation grade's files from these folders
export TILE_GRADE_SDC := $(abspath build/constraints/$(TILE_GRADE))
export TOP_GRADE_SDC := $(abspath build/constraints/$(TOP_GRADE))
TILE_SDC = $(TILE_GRADE_SDC)/cabac_tile.func.sdc

# SRAM timing views for each corner, without power, for the abstract and sign-off
SRAM_LIBS = $(foreach macro,fakeram_256x64 fakeregfile_128x64,$(foreach corner,ss tt ff,build/views/$(macro)_$(corner).lib))

# ---------------------------------------------------------------------------
# Tile partition: synthesis, floorplan, placement, clock tree, routing to GDS, abstract and equivalence
# ---------------------------------------------------------------------------

TILE_PACKAGES = rtl/cabac_pkg.sv rtl/cabac_ctx_table_pkg.sv
TILE_RTL = $(TILE_PACKAGES) \
  $(filter-out $(TILE_PACKAGES) rtl/top_%.sv rtl/gisors_cabac.sv, $(wildcard rtl/*.sv))
TILE_SYNTH = build/synth/cabac_tile
TILE_NETLIST = $(TILE_SYNTH)/cabac_tile.v
TILE_WORK = $(abspath build/cabac_tile)
TILE_RESULTS = $(TILE_WORK)/results/asap7/cabac_tile/base
TILE_FLOW_FILES = $(addprefix flow/common/,asap7.mk set_rc.tcl scan_swap.tcl scan_stitch.tcl spares.tcl spares_fix.tcl scan_order.tcl \
  pre_cts.tcl post_cts.tcl post_grt.tcl) \
  $(wildcard flow/cabac_tile/*) $(TILE_SDC)
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The platform's don't-use list bars every cell with xp in its name, the kit's hold buffers HB1xp67 to
# HB4xp67 among them, which left hold repair to plain buffers. The post-route ECO, which alone repairs hold,
# takes the list written out from the libraries with the hold buffers left off. The stages before it keep
# the platform's list: with the hold buffers usable there, sizing took HB1xp67 for 76 of the tile's 95
# output buffers, and the top's wires from the north tiles to their clamps then reached 328 ps of slew at
# SS, against the limit of 250 ps.
XP_CELLS := $(shell zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib.gz | \
  sed -n 's/^ *cell (\(.*xp.*\)_ASAP7_75t_R).*/\1/p' | grep -v '^HB' | sort -u)
ECO_DONT_USE = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(XP_CELLS)) SDF* ICG* DFFHQx4_ASAP7*
# The flow also goes by the dates of its hooks, which would redo stages that the stamps found current. Every
# input that the flow watches is stamped and clears the results when it changes, so the flow is told that
# they are old (-o). Its makefile writes some files as side effects, so it runs one job at a time and stops
# at the first error, even under make -j -k.
TILE_FLOW = $(FLOW) -j1 -S DESIGN_CONFIG=$(abspath flow/cabac_tile/config.mk) WORK_HOME=$(TILE_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) DONT_USE_CELLS="$(TILE_DONT_USE)" \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc \
  $(foreach hook,macros.tcl pdn.tcl,-o $(abspath flow/cabac_tile/$(hook)))
TILE_REPORT = FLOW_HOME=$(FLOW_HOME) SDC=$(TILE_SDC) $(ROUTER)
TILE_ABSTRACT = $(TILE_WORK)/abstract

.PHONY: synth-tile floorplan-tile place-tile cts-tile abstract-tile equiv-tile equiv-tile-placed equiv-tile-cts \
  route-global-tile route-tile eco-tile finish-tile

synth-tile: $(TILE_NETLIST)

TILE_SYNTH_INPUTS = $(STAMPS)/tile-synth.sha256
$(eval $(call stage-inputs,$(TILE_SYNTH_INPUTS),$(TILE_RTL) $(TILE_SDC) tools/synth.tcl))

$(TILE_NETLIST): $(TILE_SYNTH_INPUTS)
	rm -rf $(TILE_SYNTH)/rtl && mkdir -p $(TILE_SYNTH)/rtl
	cp $(TILE_RTL) $(TILE_SYNTH)/rtl/
	printf '%s\n' $(addprefix $(abspath $(TILE_SYNTH))/rtl/,$(notdir $(TILE_RTL))) > $(TILE_SYNTH)/files.f
	$(SYNTHESIZE) top=cabac_tile files=$(TILE_SYNTH)/files.f sdc=$(TILE_SDC) \
	  out=$(TILE_SYNTH) reset=rst_n 2>&1 | tee $(TILE_SYNTH)/synth.log
	@$(call consumed,$(TILE_SYNTH_INPUTS))

# The flow's own synthesis step only copies our netlist into place. The flow is told that this copy is old
# (-o), so every later stage is cleared here whenever the netlist or the flow's settings change.
TILE_FLOW_INPUTS = $(TILE_WORK)/stamps/flow.sha256
$(eval $(call stage-inputs,$(TILE_FLOW_INPUTS),$(TILE_NETLIST) $(TILE_FLOW_FILES),$(TILE_NETLIST)))

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_FLOW_INPUTS)
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects $(TILE_ABSTRACT)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $@
	cp flow/cabac_tile/flow.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	@$(call consumed,$(TILE_FLOW_INPUTS))

floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_FLOW) floorplan

# Placement, with scan stitched after global placement. Both the global and the legalized placement are
# reported with an ideal clock.
place-tile: $(TILE_WORK)/place_timing.log

$(TILE_WORK)/place_timing.log: $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_FLOW) place
	ODB=$(TILE_RESULTS)/3_3_place_gp.odb DEF=$(TILE_WORK)/3_3_place_gp.def REPORT=$(TILE_WORK)/place_gp_timing.rpt \
	  PROPAGATED=0 $(TILE_REPORT) -log $(TILE_WORK)/place_gp_timing.log flow/common/report_stage.tcl
	ODB=$(TILE_RESULTS)/3_place.odb DEF=$(TILE_WORK)/3_place.def REPORT=$(TILE_WORK)/place_timing.rpt \
	  PROPAGATED=0 $(TILE_REPORT) -log $@.tmp flow/common/report_stage.tcl
	mv $@.tmp $@

# Clock tree and timing repair, reported with the built tree
cts-tile: $(TILE_WORK)/cts_timing.log

$(TILE_WORK)/cts_timing.log: $(TILE_WORK)/place_timing.log
	$(TILE_FLOW) cts
	ODB=$(TILE_RESULTS)/4_cts.odb DEF=$(TILE_WORK)/4_cts.def REPORT=$(TILE_WORK)/cts_timing.rpt \
	  PROPAGATED=1 $(TILE_REPORT) -log $@.tmp flow/common/report_stage.tcl
	mv $@.tmp $@

# Global route with the flow's repairs, timed on the routing estimate. Detailed routing is started only once
# this shows no overflow and timing close to met.
route-global-tile: $(TILE_WORK)/grt_timing.log

$(TILE_WORK)/grt_timing.log: $(TILE_WORK)/cts_timing.log
	$(TILE_FLOW) grt
	ODB=$(TILE_RESULTS)/5_1_grt.odb REPORT=$(TILE_WORK)/grt_timing.rpt PROPAGATED=1 PARASITICS=global_routing \
	  $(TILE_REPORT) -log $@.tmp flow/common/report_stage.tcl
	mv $@.tmp $@

# Detailed route with antenna repair, then fill cells
route-tile: $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/5_route.odb: $(TILE_WORK)/grt_timing.log
	$(TILE_FLOW) route

# Post-route ECO: setup and hold repaired on extracted parasitics, with new and resized cells placed and
# routed in place. The route stage's own database is kept as 5_route_unrepaired.odb, every run of this stage
# starts from it, and the result takes the place of 5_route.odb, from which the flow's finish stage goes on.
eco-tile: $(TILE_WORK)/eco.log

include flow/common/eco.mk
TILE_ECO_INPUTS = $(TILE_WORK)/stamps/eco.sha256
$(eval $(call stage-inputs,$(TILE_ECO_INPUTS),flow/common/eco.tcl flow/common/eco.mk))

$(TILE_WORK)/eco.log: $(TILE_RESULTS)/5_route.odb $(TILE_ECO_INPUTS)
	if [ ! -f $(TILE_RESULTS)/5_route_unrepaired.odb ] || [ $(TILE_RESULTS)/5_route.odb -nt $@ ]; then \
	  cp $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route_unrepaired.odb; \
	fi
	ODB=$(TILE_RESULTS)/5_route_unrepaired.odb OUT_ODB=$(TILE_RESULTS)/5_4_eco.odb REPORT=$(TILE_WORK)/eco_changes.txt \
	  SDC=$(abspath flow/cabac_tile/flow.sdc) PROJECT_ROOT=$(CURDIR) LAYERS=M2-M6 DONT_USE="$(ECO_DONT_USE)" \
	  HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_MARGIN=$(ECO_SETUP_MARGIN) FLOW_HOME=$(FLOW_HOME) \
	  $(ROUTER) -log $@.tmp flow/common/eco.tcl
	cp $(TILE_RESULTS)/5_4_eco.odb $(TILE_RESULTS)/5_route.odb
	grep '^#' $(TILE_WORK)/eco_changes.txt
	mv $@.tmp $@
	touch $@
	@$(call consumed,$(TILE_ECO_INPUTS))

# Final database, DEF and GDS, copied where sign-off reads them, and timing on extracted parasitics
finish-tile: $(TILE_WORK)/final_timing.log

TILE_FINISH_INPUTS = $(TILE_WORK)/stamps/finish.sha256
$(eval $(call stage-inputs,$(TILE_FINISH_INPUTS),flow/common/final_rc.tcl))

$(TILE_WORK)/final_timing.log: $(TILE_WORK)/eco.log $(TILE_FINISH_INPUTS)
	$(TILE_FLOW) finish
	mkdir -p $(TILE_WORK)/final
	cp $(TILE_RESULTS)/6_final.def $(TILE_WORK)/final/cabac_tile.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_WORK)/final/cabac_tile.gds
	ODB=$(TILE_RESULTS)/6_final.odb REPORT=$(TILE_WORK)/final_timing.rpt PROPAGATED=1 PARASITICS=extracted \
	  $(TILE_REPORT) -log $@.tmp flow/common/report_stage.tcl
	mv $@.tmp $@
	@$(call consumed,$(TILE_FINISH_INPUTS))

# Abstract of the routed tile: LEF, and a Liberty view for each corner, each written in a session of its own
abstract-tile: $(TILE_ABSTRACT)/cabac_tile.lef

# The views are timed on the extracted parasitics of the final report, so the top sees the routed insertion
# delay, and without the input driving cell, which the top's own drivers replace.
TILE_ABSTRACT_INPUTS = $(TILE_WORK)/stamps/abstract.sha256
$(eval $(call stage-inputs,$(TILE_ABSTRACT_INPUTS),$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef \
  flow/common/abstract.tcl flow/common/read_corner.tcl $(TILE_SDC) $(SRAM_LIBS),$(TILE_WORK)/final_timing.log $(SRAM_LIBS)))

$(TILE_ABSTRACT)/cabac_tile.lef: $(TILE_ABSTRACT_INPUTS)
	mkdir -p $(TILE_ABSTRACT)
	grep -v '^set_driving_cell' $(TILE_SDC) > $(TILE_ABSTRACT)/abstract.sdc
	for corner in ss tt ff; do \
	  ODB=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_RESULTS)/6_final.spef SDC=$(TILE_ABSTRACT)/abstract.sdc \
	    CORNER=$$corner OUT=$(TILE_ABSTRACT) SRAM_VIEWS=$(abspath build/views) FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -log $(TILE_ABSTRACT)/abstract_$$corner.log flow/common/abstract.tcl || exit 1; \
	done
	@$(call consumed,$(TILE_ABSTRACT_INPUTS))

equiv-tile: $(TILE_NETLIST)
	$(EQUIVALENCE) --top cabac_tile --files $(TILE_SYNTH)/files.f --netlist $(TILE_NETLIST) \
	  --hints $(TILE_SYNTH)/stages --hints $(TILE_SYNTH)/hints --work build/cabac_tile/equiv_synth \
	  --clock clk --reset rst_n=0 --const scan_en=0 --remove-port scan_out

# The placed netlist, scan-stitched, against the same RTL
equiv-tile-placed: $(TILE_WORK)/place_timing.log
	ODB=$(TILE_RESULTS)/3_place.odb NETLIST=$(TILE_WORK)/3_place.v $(ROUTER) flow/common/write_netlist.tcl
	$(EQUIVALENCE) --top cabac_tile --files $(TILE_SYNTH)/files.f --netlist $(TILE_WORK)/3_place.v \
	  --hints $(TILE_SYNTH)/stages --hints $(TILE_SYNTH)/hints --work build/cabac_tile/equiv_placed \
	  --clock clk --reset rst_n=0 --const scan_en=0 --remove-port scan_out

# After the tree and timing repair
equiv-tile-cts: $(TILE_WORK)/cts_timing.log
	ODB=$(TILE_RESULTS)/4_cts.odb NETLIST=$(TILE_WORK)/4_cts.v $(ROUTER) flow/common/write_netlist.tcl
	$(EQUIVALENCE) --top cabac_tile --files $(TILE_SYNTH)/files.f --netlist $(TILE_WORK)/4_cts.v \
	  --hints $(TILE_SYNTH)/stages --hints $(TILE_SYNTH)/hints --work build/cabac_tile/equiv_cts \
	  --clock clk --reset rst_n=0 --const scan_en=0 --remove-port scan_out

# ---------------------------------------------------------------------------
# Top level: synthesis, floorplan, placement, clock tree, routing to GDS, SRAM views and targets
# ---------------------------------------------------------------------------

TOP_RTL = $(TILE_PACKAGES) $(filter-out $(TILE_PACKAGES), $(wildcard rtl/*.sv))
TOP_WORK = $(abspath build/gisors_cabac)
TOP_SYNTH = $(TOP_WORK)/synth
TOP_RESULTS = $(TOP_WORK)/results/asap7/gisors_cabac/base
TOP_STANDIN = $(TOP_WORK)/standin

TOP_NETLIST = $(TOP_SYNTH)/gisors_cabac.v
TOP_SDC = $(TOP_GRADE_SDC)/gisors_cabac.func.sdc
TOP_FLOW_SDC = $(abspath flow/gisors_cabac/flow.sdc)
TOP_FLOW_FILES = $(addprefix flow/gisors_cabac/,config.mk floorplan.tcl io.tcl pins_release_1.2.csv pdn.tcl pdn_join.tcl scan_stitch.tcl \
  post_cts.tcl) $(addprefix flow/common/,scan_swap.tcl spares.tcl spares_fix.tcl post_dp.tcl scan_order.tcl post_grt.tcl set_rc.tcl final_rc.tcl) \
  $(TOP_SDC) $(TOP_FLOW_SDC)
# As for the tile, the watched hooks and the tile's views are old to the flow
TOP_FLOW = $(FLOW) -j1 -S DESIGN_CONFIG=$(abspath flow/gisors_cabac/config.mk) WORK_HOME=$(TOP_WORK) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_FLOW_SDC) DONT_USE_CELLS="$(TILE_DONT_USE)" \
  TILE_VIEWS=$(TILE_ABSTRACT) ADDITIONAL_GDS=$(TILE_WORK)/final/cabac_tile.gds \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
  $(foreach hook,io.tcl floorplan.tcl pdn.tcl,-o $(abspath flow/gisors_cabac/$(hook))) \
  $(foreach view,cabac_tile.lef cabac_tile_ss.lib cabac_tile_tt.lib cabac_tile_ff.lib,-o $(TILE_ABSTRACT)/$(view))
TOP_REPORT = FLOW_HOME=$(FLOW_HOME) SDC=$(TOP_SDC) BLOCK_MASTER=cabac_tile EXTRA_LIBS_SLOW=$(TILE_ABSTRACT)/cabac_tile_ss.lib \
  EXTRA_LIBS_FAST=$(TILE_ABSTRACT)/cabac_tile_ff.lib $(ROUTER)

.PHONY: synth-top synth-top-units top-standin floorplan-top bumps-top place-top cts-top route-global-top route-top eco-top \
  finish-top \
  flat-clock-top sram-views check-targets

synth-top: $(TOP_NETLIST)

TOP_SYNTH_INPUTS = $(TOP_WORK)/stamps/synth.sha256
$(eval $(call stage-inputs,$(TOP_SYNTH_INPUTS),$(TOP_RTL) $(TOP_SDC) tools/synth.tcl))

$(TOP_NETLIST): $(TOP_SYNTH_INPUTS)
	mkdir -p $(TOP_SYNTH)
	printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP_SYNTH)/files.f
	$(SYNTHESIZE) top=gisors_cabac files=$(TOP_SYNTH)/files.f sdc=$(TOP_SDC) \
	  out=$(TOP_SYNTH) blackbox=cabac_tile 2>&1 | tee $(TOP_SYNTH)/synth.log
	@$(call consumed,$(TOP_SYNTH_INPUTS))

# Cells and registers by unit, from a second synthesis that keeps the hierarchy
synth-top-units: $(TOP_NETLIST)
	mkdir -p $(TOP_WORK)/synth_units
	$(SYNTHESIZE) top=gisors_cabac files=$(TOP_SYNTH)/files.f sdc=$(TOP_SDC) \
	  out=$(TOP_WORK)/synth_units blackbox=cabac_tile hierarchy=keep > $(TOP_WORK)/synth_units/synth.log 2>&1
	python3 flow/common/unit_cells.py $(TOP_WORK)/synth_units/gisors_cabac.v --top gisors_cabac \
	  | tee $(TOP_WORK)/synth_units/units.txt

# Stand-in tile views and netlist, for floorplan work before the tile has an abstract
top-standin:
	python3 flow/gisors_cabac/standin.py --out $(TOP_STANDIN)

# The flow's own synthesis step only copies the netlist into place, on the tile abstract. As for the tile, the
# later stages are cleared when an input changes.
TOP_FLOW_INPUTS = $(TOP_WORK)/stamps/flow.sha256
$(eval $(call stage-inputs,$(TOP_FLOW_INPUTS),$(TOP_NETLIST) $(TILE_ABSTRACT)/cabac_tile.lef \
  $(foreach corner,ss tt ff,$(TILE_ABSTRACT)/cabac_tile_$(corner).lib) $(TOP_FLOW_FILES),$(TOP_NETLIST) \
  $(TILE_ABSTRACT)/cabac_tile.lef))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_FLOW_INPUTS)
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	@$(call consumed,$(TOP_FLOW_INPUTS))

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan

# Bump array over the floorplan's straps: sign-off's feed points, which must equal the committed copy
# that sign-off reads, and the table for the package
bumps-top: $(TOP_WORK)/bump_map.csv

BUMP_INPUTS = $(TOP_WORK)/stamps/bumps.sha256
$(eval $(call stage-inputs,$(BUMP_INPUTS),$(TOP_RESULTS)/2_floorplan.odb flow/gisors_cabac/bumps.tcl,\
  $(TOP_RESULTS)/2_floorplan.odb))

$(TOP_WORK)/bump_map.csv: $(BUMP_INPUTS)
	ODB=$(TOP_RESULTS)/2_floorplan.odb BUMPS=$(TOP_WORK)/bumps.toml BUMP_MAP=$@.tmp $(ROUTER) flow/gisors_cabac/bumps.tcl
	cmp $(TOP_WORK)/bumps.toml signoff/gisors_cabac.bumps.toml || \
	  { echo "signoff/gisors_cabac.bumps.toml differs from $(TOP_WORK)/bumps.toml: commit the new feed points"; exit 1; }
	mv $@.tmp $@
	@$(call consumed,$(BUMP_INPUTS))

# Placement, reported with an ideal clock at SS and FF after global placement and after legalization
place-top: $(TOP_WORK)/place_timing.log

$(TOP_WORK)/place_timing.log: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) place
	ODB=$(TOP_RESULTS)/3_3_place_gp.odb DEF=$(TOP_WORK)/3_3_place_gp.def REPORT=$(TOP_WORK)/place_gp_timing.rpt \
	  PROPAGATED=0 $(TOP_REPORT) -log $(TOP_WORK)/place_gp_timing.log flow/common/report_stage.tcl
	ODB=$(TOP_RESULTS)/3_place.odb DEF=$(TOP_WORK)/3_place.def REPORT=$(TOP_WORK)/place_timing.rpt \
	  PROPAGATED=0 $(TOP_REPORT) -log $@.tmp flow/common/report_stage.tcl
	mv $@.tmp $@
	DEF=$(TOP_WORK)/3_place.def IMAGE=$(TOP_WORK)/3_place_congestion.png TILE_LEF=$(TILE_ABSTRACT)/cabac_tile.lef \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  flow/gisors_cabac/image.tcl

# Clock tree and timing repair, reported with the built tree and the insertion to each tile's clk pin
cts-top: $(TOP_WORK)/cts_timing.log

$(TOP_WORK)/cts_timing.log: $(TOP_WORK)/place_timing.log
	$(TOP_FLOW) cts
	ODB=$(TOP_RESULTS)/4_cts.odb DEF=$(TOP_WORK)/4_cts.def REPORT=$(TOP_WORK)/cts_timing.rpt \
	  PROPAGATED=1 $(TOP_REPORT) -log $@.tmp flow/common/report_stage.tcl
	mv $@.tmp $@

# Global route, timed on the routing estimate before detailed routing is started
route-global-top: $(TOP_WORK)/grt_timing.log

$(TOP_WORK)/grt_timing.log: $(TOP_WORK)/cts_timing.log
	$(TOP_FLOW) grt
	ODB=$(TOP_RESULTS)/5_1_grt.odb REPORT=$(TOP_WORK)/grt_timing.rpt PROPAGATED=1 PARASITICS=global_routing \
	  $(TOP_REPORT) -log $@.tmp flow/common/report_stage.tcl
	mv $@.tmp $@

route-top: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_WORK)/grt_timing.log
	$(TOP_FLOW) route

# Post-route ECO, as in the tile, with the tiles' views at each corner, on constraints of its own
# (flow/gisors_cabac/eco.sdc) that hold scan_mode at 0
eco-top: $(TOP_WORK)/eco.log

TOP_ECO_INPUTS = $(TOP_WORK)/stamps/eco.sha256
$(eval $(call stage-inputs,$(TOP_ECO_INPUTS),flow/common/eco.tcl flow/common/eco.mk flow/gisors_cabac/eco.sdc))

$(TOP_WORK)/eco.log: $(TOP_RESULTS)/5_route.odb $(TOP_ECO_INPUTS)
	if [ ! -f $(TOP_RESULTS)/5_route_unrepaired.odb ] || [ $(TOP_RESULTS)/5_route.odb -nt $@ ]; then \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_unrepaired.odb; \
	fi
	ODB=$(TOP_RESULTS)/5_route_unrepaired.odb OUT_ODB=$(TOP_RESULTS)/5_4_eco.odb REPORT=$(TOP_WORK)/eco_changes.txt \
	  SDC=$(abspath flow/gisors_cabac/eco.sdc) PROJECT_ROOT=$(CURDIR) LAYERS=M2-M7 DONT_USE="$(ECO_DONT_USE)" \
	  EXTRA_LIBS_SLOW=$(TILE_ABSTRACT)/cabac_tile_ss.lib EXTRA_LIBS_FAST=$(TILE_ABSTRACT)/cabac_tile_ff.lib \
	  HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_MARGIN=$(ECO_SETUP_MARGIN) FLOW_HOME=$(FLOW_HOME) \
	  $(ROUTER) -log $@.tmp flow/common/eco.tcl
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	grep '^#' $(TOP_WORK)/eco_changes.txt
	mv $@.tmp $@
	touch $@
	@$(call consumed,$(TOP_ECO_INPUTS))

# Final database, DEF and GDS with the tiles merged, copied where sign-off reads them
finish-top: $(TOP_WORK)/final_timing.log

TOP_FINISH_INPUTS = $(TOP_WORK)/stamps/finish.sha256
$(eval $(call stage-inputs,$(TOP_FINISH_INPUTS),$(TILE_WORK)/final/cabac_tile.gds,$(TILE_WORK)/final_timing.log))

$(TOP_WORK)/final_timing.log: $(TOP_WORK)/eco.log $(TOP_FINISH_INPUTS)
	$(TOP_FLOW) finish
	mkdir -p $(TOP_WORK)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final/gisors_cabac.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final/gisors_cabac.gds
	ODB=$(TOP_RESULTS)/6_final.odb REPORT=$(TOP_WORK)/final_timing.rpt PROPAGATED=1 PARASITICS=extracted \
	  $(TOP_REPORT) -log $@.tmp flow/common/report_stage.tcl
	mv $@.tmp $@
	@$(call consumed,$(TOP_FINISH_INPUTS))

# The routed top and tiles timed flat at SS and FF: clock arrival at every flop of both levels, and the
# paths across the tile boundary
flat-clock-top: $(TOP_WORK)/final_timing.log
	mkdir -p $(TOP_WORK)/flat
	for corner in ss ff; do \
	  CORNER=$$corner TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	    TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(TILE_RESULTS)/6_final.spef SDC=$(TOP_SDC) \
	    SRAM_VIEWS=$(abspath build/views) REPORT=$(TOP_WORK)/flat/flat_$$corner.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -log $(TOP_WORK)/flat/flat_$$corner.log flow/gisors_cabac/flat_clock.tcl > /dev/null || exit 1; \
	done
	grep -h -e corner -e flops -e wns -e 'clk pin' $(TOP_WORK)/flat/flat_ss.log $(TOP_WORK)/flat/flat_ff.log

sram-views: $(SRAM_LIBS)

SRAM_INPUTS = $(STAMPS)/sram-views.sha256
$(eval $(call stage-inputs,$(SRAM_INPUTS),scripts/make_sram_views.py))

$(SRAM_LIBS) &: $(SRAM_INPUTS)
	python3 scripts/make_sram_views.py --out build/views --check
	@$(call consumed,$(SRAM_INPUTS))

# The kit's sequential views with the clock gates passing the clock while their test enable is held at 1, for
# the hand-off SDCs and their check in the shift mode (scripts/icg_views.py says why)
SEQ_VIEWS = build/views/icg
SEQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(SEQ_VIEWS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
seq-views: $(SEQ_LIBS)

$(SEQ_VIEWS)/%.lib: scripts/icg_views.py
	mkdir -p $(@D)
	python3 scripts/icg_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@.tmp > $@.log
	mv $@.tmp $@

# Each part runs whatever the one before it finds, and the step fails at the end if any part failed. This is
# CI's check of the placed designs: a miss that signoff/pending lists under a key without a colon is printed
# OPEN and does not fail it, as sign-off treats its own pending items. check-targets-final, in make signoff,
# reads no pending file, so a listed miss fails there.
check-targets: $(TILE_WORK)/place_timing.log $(TOP_WORK)/place_timing.log
	ODB=$(TILE_RESULTS)/3_place.odb REPORT=$(TILE_WORK)/targets.json $(ROUTER) flow/gisors_cabac/targets_report.tcl
	ODB=$(TOP_RESULTS)/3_place.odb REPORT=$(TOP_WORK)/targets.json $(ROUTER) flow/gisors_cabac/targets_report.tcl
	python3 scripts/check_targets.py --level tile --report $(TILE_WORK)/targets.json \
	  --config flow/cabac_tile/config.mk --pending signoff/pending; tile=$$?; \
	python3 scripts/check_targets.py --level top --report $(TOP_WORK)/targets.json \
	  --config flow/gisors_cabac/config.mk --pending signoff/pending; top=$$?; \
	$(MAKE) -C tests/targets test; plants=$$?; \
	test $$tile -eq 0 && test $$top -eq 0 && test $$plants -eq 0

# Hold-repair cells of the routed layouts, by the endpoint that each serves, with the mode and corner that
# binds it, at SS, TT and FF in every mode
HOLD_CLASSES = build/hold_classes

.PHONY: hold-classes
hold-classes: $(TILE_WORK)/final_timing.log $(TOP_WORK)/final_timing.log $(SRAM_LIBS)
	rm -rf $(HOLD_CLASSES) && mkdir -p $(HOLD_CLASSES)/tile $(HOLD_CLASSES)/top
	for mode in func scan_shift; do for corner in ss tt ff; do \
	  ODB=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_RESULTS)/6_final.spef SDC=$(TILE_GRADE_SDC)/cabac_tile.$$mode.sdc \
	    CORNER=$$corner SRAM_VIEWS=$(abspath build/views) OUT=$(HOLD_CLASSES)/tile/$${mode}_$$corner.csv \
	    $(ROUTER) -log $(HOLD_CLASSES)/tile/$${mode}_$$corner.log flow/common/hold_cells.tcl > /dev/null || exit 1; \
	done; done
	for mode in func func_north_off scan_shift; do for corner in ss tt ff; do \
	  ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_RESULTS)/6_final.spef SDC=$(TOP_GRADE_SDC)/gisors_cabac.$$mode.sdc \
	    CORNER=$$corner SRAM_VIEWS=$(abspath build/views) EXTRA_LIBS=$(TILE_ABSTRACT)/cabac_tile_$$corner.lib \
	    OUT=$(HOLD_CLASSES)/top/$${mode}_$$corner.csv \
	    $(ROUTER) -log $(HOLD_CLASSES)/top/$${mode}_$$corner.log flow/common/hold_cells.tcl > /dev/null || exit 1; \
	done; done
	python3 scripts/hold_classes.py $(HOLD_CLASSES)/tile/*.csv --level tile --rst $(HOLD_CLASSES)/tile.rst
	python3 scripts/hold_classes.py $(HOLD_CLASSES)/top/*.csv --level top --rst $(HOLD_CLASSES)/top.rst

# Pictures in doc/images, made from the routed layouts: the top, and the spare groups of both levels
PICTURE_LEFS = $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: pictures
pictures: $(TILE_WORK)/final_timing.log $(TOP_WORK)/final_timing.log
	DEF=$(TOP_WORK)/final/gisors_cabac.def BLOCK_LEF=$(TILE_ABSTRACT)/cabac_tile.lef IMAGE=doc/images/top_routed.png \
	  RESOLUTION=0.55 FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
	  scripts/layout_picture.tcl > /dev/null
	python3 scripts/spares_picture.py $(TILE_WORK)/final/cabac_tile.def doc/images/tile_spares.png $(PICTURE_LEFS) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --width 400
	python3 scripts/spares_picture.py $(TOP_WORK)/final/gisors_cabac.def doc/images/top_spares.png $(PICTURE_LEFS) \
	  --lef $(TILE_ABSTRACT)/cabac_tile.lef --width 640

# Hand-off views
include handoff.mk

# The metal-only ECO's method, for a change on the routed top
include eco.mk

# ---------------------------------------------------------------------------
# Sign-off: both levels to GDS, the sign-off runs and our own checks on the layouts
# ---------------------------------------------------------------------------

# Sign-off runs share the machine with the flow, so their cores are capped
SIGNOFF = signoff run -j $(SIGNOFF_CORES)
SIGNOFF_CORES ?= 6

# $(call run-steps,NAME,JOBS,STEPS,VARIABLES) makes every step with -k, so that each runs whatever another
# did, then lists the steps that failed and fails. A step whose prerequisite failed counts as failed.
define run-steps
	@rm -rf build/steps/$1 && mkdir -p build/steps/$1 && date +%s > build/steps/$1/start
	-@$(MAKE) --no-print-directory -k -j $2 $(if $(filter-out 1,$2),--output-sync=target) $4 \
	  $(addprefix build/steps/$1/,$(addsuffix .pass,$3))
	@start=$$(cat build/steps/$1/start); failed=""; passed=0; \
	for step in $3; do \
	  if [ -f build/steps/$1/$$step.pass ]; then \
	    passed=$$((passed + 1)); seconds=$$(($$(cat build/steps/$1/$$step.pass) - start)); \
	    printf '$1: %s passed at %d:%02d\n' $$step $$((seconds / 60)) $$((seconds % 60)); \
	  else \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	seconds=$$(($$(date +%s) - start)); \
	printf '$1: %d:%02d in all\n' $$((seconds / 60)) $$((seconds % 60)); \
	if [ -n "$$failed" ]; then echo "$1: failed:$$failed"; fi; \
	echo "$1: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"
endef

build/steps/signoff/%.pass: %
	@date +%s > $@

SIGNOFF_STEPS = layout-tile layout-top signoff-tile signoff-top signoff-top-north-off signoff-tile-900 check-block-power \
  signoff-top-900 signoff-top-900-north-off fourstate header-latency scan-flush flat-clock-top check-placed check-spares \
  check-pins check-tile-budgets check-targets-final flat-timing-top flat-timing-top-900 upf-check plants handoff \
  handoff-sdc-check

.PHONY: signoff layout-tile layout-top signoff-tile signoff-top signoff-top-north-off signoff-tile-900 signoff-top-900 \
  signoff-top-900-north-off flat-timing-top-900 fourstate header-latency scan-flush \
  flat-timing-top upf-check flat-timing-plant check-targets-final check-targets-final-plant upf-plant plants

# One step at a time, because a whole sign-off run takes most of the machine
signoff:
	$(call run-steps,signoff,1,$(SIGNOFF_STEPS))

layout-tile: finish-tile abstract-tile

layout-top: finish-top

# The configurations read the layouts of the default work folders
signoff-tile: finish-tile abstract-tile
	$(SIGNOFF) signoff/cabac_tile.toml --out build/signoff/cabac_tile

signoff-top: finish-top $(TOP_WORK)/bump_map.csv
	$(SIGNOFF) signoff/gisors_cabac.toml --out build/signoff/gisors_cabac

# Power and drop with the north row off, from a workload that never powers the row up
signoff-top-north-off: finish-top $(TOP_WORK)/bump_map.csv
	$(SIGNOFF) signoff/gisors_cabac_north_off.toml --only power,ir --out build/signoff/gisors_cabac_north_off

# The 900 MHz grade on the same files: timing, power and drop alone, since function, logic, DRC, LVS and
# routing do not depend on the grade and the 800 MHz runs judge them. The top's configuration reads the
# grade's tile run for the tiles' power, so the tile runs first. With the north row off, power and drop alone,
# as at 800 MHz: the top's run times the north-off mode at both corners.
signoff-tile-900: finish-tile abstract-tile
	$(SIGNOFF) signoff/cabac_tile_900.toml --only timing,power,ir --out build/signoff/cabac_tile_900

# The tile's 900 MHz power as the top's 900 MHz configurations state it for each copy, written from the
# grade's tile run (make block-power) and held to it
.PHONY: block-power check-block-power check-block-power-plant
block-power:
	python3 scripts/block_power.py write build/signoff/cabac_tile_900 signoff/gisors_cabac_900.power.toml

check-block-power:
	python3 scripts/block_power.py check build/signoff/cabac_tile_900 signoff/gisors_cabac_900.power.toml

# The same check must fail on a stated power 0.1 mW off the run's
check-block-power-plant:
	mkdir -p build/power_plant
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"= ([\d.]+)", lambda m: "= %.2f" % (float(m.group(1)) + 0.1), text), end="")' \
	  signoff/gisors_cabac_900.power.toml > build/power_plant/power.toml
	! python3 scripts/block_power.py check build/signoff/cabac_tile_900 build/power_plant/power.toml \
	  > build/power_plant/check.txt 2>&1
	grep -q 'block power: FAIL' build/power_plant/check.txt

signoff-top-900: finish-top $(TOP_WORK)/bump_map.csv
	$(SIGNOFF) signoff/gisors_cabac_900.toml --only timing,power,ir --out build/signoff/gisors_cabac_900

signoff-top-900-north-off: finish-top $(TOP_WORK)/bump_map.csv
	$(SIGNOFF) signoff/gisors_cabac_900_north_off.toml --only power,ir --out build/signoff/gisors_cabac_900_north_off

fourstate:
	$(MAKE) -C tests/fourstate all

# Header AW after the last active tile's done, over every bench run, and a limit that the header run must miss
header-latency:
	$(MAKE) -C tests/header all fault

scan-flush: finish-tile finish-top
	$(MAKE) -C tests/scan all TILE_ODB=$(TILE_RESULTS)/6_final.odb TOP_ODB=$(TOP_RESULTS)/6_final.odb

# Flat timing of the routed top with the routed tiles in every mode at SS, TT and FF, on the netlists and
# parasitics of the sign-off runs named here, or the flow's final ones where a run lacks them
FLAT_TOP ?= build/signoff/gisors_cabac
FLAT_TILE ?= build/signoff/cabac_tile
FLAT_OUT ?= $(TOP_WORK)/flat_timing
FLAT_GRADE ?= gisors_cabac
FLAT_TIMING = python3 flow/gisors_cabac/flat_timing.py run --router "$(ROUTER)" --flow-home $(FLOW_HOME) \
  --sram-views $(abspath build/views) --top-signoff $(FLAT_TOP) --top-results $(TOP_RESULTS)

FLAT_SDCS = $(foreach mode,func func_north_off scan_shift,--sdc $(mode)=build/constraints/$1/gisors_cabac.$(mode).sdc)

flat-timing-top: $(SRAM_LIBS) $(TOP_WORK)/final_timing.log
	$(FLAT_TIMING) --tile-signoff $(FLAT_TILE) --tile-results $(TILE_RESULTS) --out $(FLAT_OUT) \
	  $(call FLAT_SDCS,$(FLAT_GRADE))

# The same at 900 MHz, on the netlists and parasitics of the grade's sign-off runs
flat-timing-top-900: $(SRAM_LIBS) $(TOP_WORK)/final_timing.log
	$(MAKE) --no-print-directory flat-timing-top FLAT_TOP=build/signoff/gisors_cabac_900 \
	  FLAT_TILE=build/signoff/cabac_tile_900 FLAT_OUT=$(TOP_WORK)/flat_timing_900 FLAT_GRADE=gisors_cabac_900

# Placed timing at SS (scan flops, clock gates, derates and uncertainty in, ideal clock) within 5% of the
# implementation grade's period at both levels, before routing starts
IMPL_PERIOD_PS = $(shell sed -n 's/^set PERIOD_PS //p' $(TILE_SDC))
.PHONY: check-placed check-placed-plant
check-placed: $(TILE_WORK)/place_timing.log $(TOP_WORK)/place_timing.log
	python3 scripts/placed_timing.py --period-ps $(IMPL_PERIOD_PS) tile=$(TILE_WORK)/place_timing.log \
	  top=$(TOP_WORK)/place_timing.log

# The same check must fail on a placed report 60 ps short of the bound
check-placed-plant: $(TILE_WORK)/place_timing.log
	mkdir -p build/placed_plant
	sed -E 's/^slow setup wns .*/slow setup wns -116.0/' $(TILE_WORK)/place_timing.log > build/placed_plant/place_timing.log
	! python3 scripts/placed_timing.py --period-ps $(IMPL_PERIOD_PS) plant=build/placed_plant/place_timing.log \
	  > build/placed_plant/check.txt 2>&1
	grep -q 'placed timing: FAIL at plant' build/placed_plant/check.txt

# The tile's port budgets against the top's paths into and out of the tiles, at SS in func: the share of the
# cycle that each path takes outside the tile must lie within its group's budget in the grade's tile SDC
# $(call tile-budgets,TOP GRADE,TILE GRADE,OUT)
define tile-budgets
	mkdir -p $(dir $3)
	ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_RESULTS)/6_final.spef SDC=build/constraints/$1/gisors_cabac.func.sdc \
	  CORNER=ss SRAM_VIEWS=$(abspath build/views) EXTRA_LIBS=$(TILE_ABSTRACT)/cabac_tile_ss.lib OUT=$3 \
	  FLOW_HOME=$(FLOW_HOME) $(ROUTER) -log $3.log flow/gisors_cabac/tile_budgets.tcl > /dev/null
	python3 scripts/tile_budgets.py $3.out.json $3.in.json --tile-sdc build/constraints/$2/cabac_tile.func.sdc \
	  --tile-run build/signoff/$2 --table $3.csv
endef

.PHONY: check-tile-budgets check-tile-budgets-plant tile-budgets-800 tile-budgets-900
# Both grades are checked whatever the first finds, so that the plant below has the 900 MHz paths
check-tile-budgets: $(TOP_WORK)/final_timing.log $(SRAM_LIBS)
	status=0; \
	$(MAKE) --no-print-directory tile-budgets-800 || status=1; \
	$(MAKE) --no-print-directory tile-budgets-900 || status=1; \
	exit $$status

tile-budgets-800:
	$(call tile-budgets,gisors_cabac,cabac_tile,$(TOP_WORK)/tile_budgets/func_ss_800)

tile-budgets-900:
	$(call tile-budgets,gisors_cabac_900,cabac_tile_900,$(TOP_WORK)/tile_budgets/func_ss_900)

# The same check must fail on a tile SDC whose spine-wide output budget is half the cycle, and on a path file
# whose last report is cut short
check-tile-budgets-plant: $(TOP_WORK)/final_timing.log
	mkdir -p build/budgets_plant
	sed 's/^set SPINE_OUT_PS .*/set SPINE_OUT_PS 556/' build/constraints/cabac_tile_900/cabac_tile.func.sdc \
	  > build/budgets_plant/cabac_tile.func.sdc
	! python3 scripts/tile_budgets.py $(TOP_WORK)/tile_budgets/func_ss_900.out.json \
	  $(TOP_WORK)/tile_budgets/func_ss_900.in.json --tile-sdc build/budgets_plant/cabac_tile.func.sdc \
	  --tile-run build/signoff/cabac_tile_900 > build/budgets_plant/check.txt 2>&1
	grep -q 'SPINE_OUT_PS: .* [1-9][0-9]* above 556 ps' build/budgets_plant/check.txt
	head -c -4096 $(TOP_WORK)/tile_budgets/func_ss_900.out.json > build/budgets_plant/cut.out.json
	! python3 scripts/tile_budgets.py build/budgets_plant/cut.out.json $(TOP_WORK)/tile_budgets/func_ss_900.in.json \
	  --tile-sdc build/constraints/cabac_tile_900/cabac_tile.func.sdc --tile-run build/signoff/cabac_tile_900 \
	  > build/budgets_plant/cut.txt 2>&1
	grep -q 'has a report that does not parse' build/budgets_plant/cut.txt

# The top's pins and bumps are release 1.2's: the table that scripts/pin_table.py made from release 1.2's
# hand-off LEF and bump map, against this layout's
PIN_TABLE = flow/gisors_cabac/pins_release_1.2.csv
.PHONY: check-pins check-pins-plant
check-pins: $(TOP_WORK)/abstract/gisors_cabac.lef $(TOP_WORK)/bump_map.csv
	python3 scripts/pin_table.py check $(TOP_WORK)/abstract/gisors_cabac.lef $(TOP_WORK)/bump_map.csv --table $(PIN_TABLE)

# The same check must fail on a LEF with one pin moved by a track
check-pins-plant: $(TOP_WORK)/abstract/gisors_cabac.lef $(TOP_WORK)/bump_map.csv
	mkdir -p build/pins_plant
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(RECT\s+\S+ )(\S+)( \S+ )(\S+) ;", lambda m: "%s%.3f%s%.3f ;" % (m.group(1), \
	    float(m.group(2)) + 0.096, m.group(3), float(m.group(4)) + 0.096), text, count=1); \
	  assert moved != text; open(sys.argv[2], "w").write(moved)' $(TOP_WORK)/abstract/gisors_cabac.lef build/pins_plant/moved.lef
	! python3 scripts/pin_table.py check build/pins_plant/moved.lef $(TOP_WORK)/bump_map.csv --table $(PIN_TABLE) \
	  > build/pins_plant/check.txt 2>&1
	grep -q 'pin table: FAIL, 1 rows' build/pins_plant/check.txt

# Spare cells fixed after the first detailed placement: every later stage's report (clock tree, global
# route, and the final one after the post-route ECO) gives the places and connections of the placed stage
.PHONY: check-spares check-spares-plant
check-spares: $(TILE_WORK)/final_timing.log $(TOP_WORK)/final_timing.log
	python3 scripts/spare_stages.py $(foreach stage,place cts grt final,$(TILE_WORK)/$(stage)_timing.log)
	python3 scripts/spare_stages.py $(foreach stage,place cts grt final,$(TOP_WORK)/$(stage)_timing.log)

# The same check must fail on a final report whose spares moved, and on a placed one with a spare not fixed
check-spares-plant: $(TILE_WORK)/final_timing.log
	rm -rf build/spares_plant && mkdir -p build/spares_plant
	sed -E 's/(places )[0-9a-f]{8}/\100000000/' $(TILE_WORK)/final_timing.log > build/spares_plant/moved.log
	! python3 scripts/spare_stages.py $(TILE_WORK)/place_timing.log build/spares_plant/moved.log \
	  > build/spares_plant/moved.txt 2>&1
	grep -q 'places 00000000 against' build/spares_plant/moved.txt
	sed -E 's/ ([0-9]+) fixed,/ 0 fixed,/' $(TILE_WORK)/place_timing.log > build/spares_plant/loose.log
	! python3 scripts/spare_stages.py build/spares_plant/loose.log $(TILE_WORK)/final_timing.log \
	  > build/spares_plant/loose.txt 2>&1
	grep -q 'spares not fixed' build/spares_plant/loose.txt

# The same check must fail on a tile without parasitics and on a shift clock that no path meets
flat-timing-plant: $(SRAM_LIBS)
	rm -rf $(TOP_WORK)/flat_plant && mkdir -p $(TOP_WORK)/flat_plant/tile/layout
	ln -s $(abspath $(FLAT_TILE))/layout/final.v $(TOP_WORK)/flat_plant/tile/layout/final.v
	! $(FLAT_TIMING) --tile-signoff $(TOP_WORK)/flat_plant/tile --out $(TOP_WORK)/flat_plant/spef \
	  $(call FLAT_SDCS,gisors_cabac) > $(TOP_WORK)/flat_plant/spef.txt
	grep "^FAIL missing input: tile" $(TOP_WORK)/flat_plant/spef.txt
	! $(FLAT_TIMING) --tile-signoff $(FLAT_TILE) --tile-results $(TILE_RESULTS) --modes scan_shift --corners ss \
	  --sdc scan_shift=tests/flat/shift_tight.sdc --out $(TOP_WORK)/flat_plant/clock > $(TOP_WORK)/flat_plant/clock.txt
	grep -E "^FAIL scan_shift/ss: setup -[0-9]{4,}" $(TOP_WORK)/flat_plant/clock.txt

# Routed targets: the routed layouts, their flat clock logs (make flat-clock-top) and the bump map
FINAL_TILE_RESULTS ?= $(TILE_RESULTS)
FINAL_TOP_RESULTS ?= $(TOP_RESULTS)
FINAL_FLAT ?= $(TOP_WORK)/flat
FINAL_BUMPS ?= $(TOP_WORK)/bump_map.csv
FINAL_OUT ?= $(TOP_WORK)/targets_final

check-targets-final: $(TOP_WORK)/final_timing.log $(TOP_WORK)/bump_map.csv
	for log in $(FINAL_FLAT)/flat_ss.log $(FINAL_FLAT)/flat_ff.log; do \
	  test $$log -nt $(FINAL_TOP_RESULTS)/6_final.odb || { echo "$$log is missing or older than the layout"; exit 1; }; \
	done
	mkdir -p $(FINAL_OUT)
	ODB=$(FINAL_TILE_RESULTS)/3_place.odb REPORT=$(FINAL_OUT)/tile_placed.json $(ROUTER) flow/gisors_cabac/targets_report.tcl
	ODB=$(FINAL_TILE_RESULTS)/6_final.odb REPORT=$(FINAL_OUT)/tile_routed.json $(ROUTER) flow/gisors_cabac/targets_report.tcl
	ODB=$(FINAL_TOP_RESULTS)/6_final.odb REPORT=$(FINAL_OUT)/top_routed.json $(ROUTER) flow/gisors_cabac/targets_report.tcl
	python3 scripts/check_targets.py --level tile --report $(FINAL_OUT)/tile_placed.json \
	  --config flow/cabac_tile/config.mk; placed=$$?; \
	python3 scripts/check_targets.py --level tile --stage routed --report $(FINAL_OUT)/tile_routed.json \
	  --config flow/cabac_tile/config.mk; tile=$$?; \
	python3 scripts/check_targets.py --level top --stage routed --report $(FINAL_OUT)/top_routed.json \
	  --config flow/gisors_cabac/config.mk --clock $(FINAL_FLAT)/flat_ss.log --clock $(FINAL_FLAT)/flat_ff.log \
	  --bumps $(FINAL_BUMPS); top=$$?; \
	test $$placed -eq 0 && test $$tile -eq 0 && test $$top -eq 0

check-targets-final-plant:
	$(MAKE) -C tests/targets test

# Power intent, read by the router and held against the routed top (UPF_ODB picks another database)
UPF_ODB ?= $(TOP_RESULTS)/6_final.odb
UPF_WORK = $(abspath build/upf_check)

upf-check: $(TOP_WORK)/final_timing.log
	mkdir -p $(UPF_WORK)
	ODB=$(UPF_ODB) UPF=$(abspath upf/gisors_cabac.upf) OUT=$(UPF_WORK) $(ROUTER) flow/gisors_cabac/upf_check.tcl \
	  > $(UPF_WORK)/upf_check.log 2>&1 || { tail -40 $(UPF_WORK)/upf_check.log; exit 1; }
	grep "^upf check" $(UPF_WORK)/upf_check.log

# Bad input: u_tile_n3 left out of PD_NORTH, which puts it in PD_AON while its VDD pin is on VDD_SW
upf-plant:
	mkdir -p $(UPF_WORK)/plant
	sed -e 's/ u_tile_n3}/}/' upf/gisors_cabac.upf > $(UPF_WORK)/plant/gisors_cabac.upf
	! cmp -s upf/gisors_cabac.upf $(UPF_WORK)/plant/gisors_cabac.upf
	! ODB=$(UPF_ODB) UPF=$(UPF_WORK)/plant/gisors_cabac.upf OUT=$(UPF_WORK)/plant $(ROUTER) \
	  flow/gisors_cabac/upf_check.tcl > $(UPF_WORK)/plant/upf_check.log 2>&1
	grep "^upf check" $(UPF_WORK)/plant/upf_check.log
	grep -q "ERROR u_tile_n3 is in PD_AON, not PD_NORTH" $(UPF_WORK)/plant/upf_check.log
	grep -q "ERROR u_tile_n3/VDD of PD_AON is on VDD_SW, not VDD" $(UPF_WORK)/plant/upf_check.log

# Each layout check of our own, shown failing on its bad input (the scan flush runs its own in scan-flush)
plants: flat-timing-plant check-targets-final-plant upf-plant handoff-plants check-spares-plant check-pins-plant \
  check-placed-plant check-tile-budgets-plant check-block-power-plant

# ---------------------------------------------------------------------------
# Stage checks and continuous integration
# ---------------------------------------------------------------------------

.PHONY: check-stage-tile check-stage-plant ci ci-model ci-unit ci-function ci-function-800 ci-function-900 ci-tile-flow ci-equivalence ci-header \
  ci-early ci-early-tile ci-early-top ci-targets ci-coverage ci-coverage-top ci-coverage-tile

# The placed tile in both modes: names that match nothing, untimed endpoints, macro placement, supply pins
check-stage-tile: $(TILE_WORK)/place_timing.log
	for mode in func scan_shift; do \
	  ODB=$(TILE_RESULTS)/3_place.odb SDC=$(TILE_GRADE_SDC)/cabac_tile.$$mode.sdc PROPAGATED=0 \
	    FLOW_HOME=$(FLOW_HOME) $(ROUTER) -log $(TILE_WORK)/check_$$mode.log flow/common/check_stage.tcl > /dev/null && \
	  python3 flow/common/check_stage.py $(TILE_WORK)/check_$$mode.log || exit 1; \
	done

# The same check must find each of the faults planted in a copy of the placed tile
check-stage-plant: $(TILE_WORK)/place_timing.log
	mkdir -p $(TILE_WORK)/plant
	ODB=$(TILE_RESULTS)/3_place.odb SDC=$(TILE_SDC) \
	  PLANT_ODB=$(TILE_WORK)/plant/plant.odb PLANT_SDC=$(TILE_WORK)/plant/plant.sdc \
	  $(ROUTER) flow/common/plant_stage.tcl > /dev/null
	ODB=$(TILE_WORK)/plant/plant.odb SDC=$(TILE_WORK)/plant/plant.sdc PROPAGATED=0 FLOW_HOME=$(FLOW_HOME) \
	  $(ROUTER) -log $(TILE_WORK)/plant/check.log flow/common/check_stage.tcl > /dev/null
	! python3 flow/common/check_stage.py $(TILE_WORK)/plant/check.log > $(TILE_WORK)/plant/verdict.txt
	cat $(TILE_WORK)/plant/verdict.txt
	for fault in 'MISS constraint' 'MISS timing' 'unclocked pin' 'overlap' 'not fixed' 'supply pin'; do \
	  grep -q "$$fault" $(TILE_WORK)/plant/verdict.txt || { echo "planted fault not found: $$fault"; exit 1; }; \
	done

# Steps run side by side in CI_JOBS jobs of at most three cores each, which keeps CI within the machine's 15
# cores. The longest steps are listed first, so that they start first.
CI_STEPS = ci-mutants ci-early ci-targets ci-tile-flow ci-equivalence ci-coverage ci-function-800 ci-function-900 \
  ci-fourstate ci-header ci-unit ci-model
CI_JOBS = 5
CI_CORES = FLOW_THREADS=3 SYNTH_THREADS=3 EQUIV_THREADS=3 SIM_THREADS=2 SIGNOFF_CORES=3

build/steps/ci/%.pass: %
	@date +%s > $@

ci:
	$(call run-steps,ci,$(CI_JOBS),$(CI_STEPS),$(CI_CORES))

ci-model:
	python3 tests/model/test_model.py
	python3 -m model.cases tests/cases/*

ci-unit:
	@failed=""; for test in $(wildcard tests/unit/*/Makefile); do \
	  $(MAKE) -C $$(dirname $$test) || failed="$$failed $$(dirname $$test)"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit tests failed:$$failed"; exit 1; fi

# The locked testbench on the locked design files, under both grades' configurations, which name the same
# design files: one step for each grade
# (explicit targets: a pattern rule without a slash also matched the steps' build/steps/ci/*.pass files)
ci-function: ci-function-800 ci-function-900

define ci-function-grade
	failed=""; for config in $1; do \
	  $(SIGNOFF) signoff/$$config.toml --only lock,design,bench --out build/signoff/function_$$config || \
	    failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi
endef

ci-function-800:
	$(call ci-function-grade,gisors_cabac cabac_tile)

ci-function-900:
	$(call ci-function-grade,gisors_cabac_900 cabac_tile_900)

ci-tile-flow: place-tile check-stage-tile check-stage-plant

ci-equivalence: equiv-tile-placed equiv-top

# The tile's early check starts as soon as the tile is placed
ci-early: ci-early-tile ci-early-top

ci-early-tile: $(TILE_WORK)/place_timing.log $(SRAM_LIBS)
	$(SIGNOFF) signoff/cabac_tile.toml --early $(TILE_WORK)/3_place.def --out build/signoff/early_tile

ci-early-top: $(TOP_WORK)/place_timing.log $(SRAM_LIBS)
	$(SIGNOFF) signoff/gisors_cabac.toml --early $(TOP_WORK)/3_place.def --out build/signoff/early_top

ci-targets: check-targets

# Equivalence of the top's netlist, with the tile as a black box
equiv-top: $(TOP_NETLIST)
	$(EQUIVALENCE) --top gisors_cabac --files $(TOP_SYNTH)/files.f --netlist $(TOP_NETLIST) \
	  --blackbox cabac_tile --hints $(TOP_SYNTH)/stages --hints $(TOP_SYNTH)/hints \
	  --work build/gisors_cabac/equiv_synth --clock core_clk \
	  --reset core_rst_n=0 --reset cfg_rst_n=0 --reset axi_rst_n=0 \
	  --const scan_en=0 --const scan_mode=0 --remove-port scan_out

ci-fourstate: fourstate

ci-header: header-latency

# The testbench's mutant check at the top, where every tile copy is drawn from
ci-mutants:
	$(SIGNOFF) signoff/gisors_cabac.toml --only mutants --out build/signoff/mutants_gisors_cabac

# Line and branch coverage from RTL freeze on. The top's bench also drives the tiles, but each
# configuration is judged on its own RTL, so the tile, whose RTL is a part of the top's, has a run too.
ci-coverage: ci-coverage-top ci-coverage-tile

ci-coverage-top:
	$(SIGNOFF) signoff/gisors_cabac.toml --only coverage --out build/signoff/coverage_gisors_cabac

ci-coverage-tile:
	$(SIGNOFF) signoff/cabac_tile.toml --only coverage --out build/signoff/coverage_cabac_tile

# Stamps are brought up to date before make looks at any date
STAMPED := $(shell $(STAMP_SH) $(foreach stamp,$(STAMP_LIST),check $(stamp) $(STAMP_FILES.$(stamp));))
