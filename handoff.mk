# Hand-off views for chip integration

HANDOFF = build/handoff
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py
HANDOFF_VIEWS = python3 scripts/handoff_views.py
HANDOFF_DROP = python3 scripts/handoff_drop.py
HANDOFF_SCRIPTS = scripts/handoff_manifest.py scripts/handoff_views.py scripts/handoff_drop.py

# Sign-off runs that the top's netlist, parasitics and drop reports come from. Another finished run can stand
# in for one of them (make handoff TOP_SIGNOFF=build/signoff/top_full_4), and is then read as it is.
TILE_SIGNOFF ?= build/signoff/cabac_tile
TOP_SIGNOFF ?= build/signoff/gisors_cabac
NORTH_OFF_SIGNOFF ?= build/signoff/gisors_cabac_north_off

# A run must have read the inputs as they are now. Only DRC and LVS read the GDS, and nothing taken from a
# run rests on them, so a GDS written again from the same DEF does not make the run old.
HANDOFF_RUN_SKIP ?= *.gds
HANDOFF_SKIP = $(foreach pattern,$(HANDOFF_RUN_SKIP),--skip '$(pattern)')

# Feed points that sign-off reads, which a run's drop must have been computed with
BUMP_SOURCES ?= signoff/gisors_cabac.bumps.toml

# SRAM power of the analysis in each tile: two 256x64 at 3 mW and three 128x64 at 2 mW
TILE_SRAM_MW = 12

# upf-check writes its log here (UPF_WORK of the Makefile, which is set after this file is read)
UPF_LOG = $(abspath build/upf_check)/upf_check.log

# The top's layout that the views are taken from: the base's, or a metal revision's
HANDOFF_TOP_WORK ?= $(TOP_WORK)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)

# ---------------------------------------------------------------------------
# Runs that the views are taken from, redone when what they read changes
# ---------------------------------------------------------------------------

TILE_SIGNOFF_INPUTS = $(STAMPS)/handoff/cabac_tile.sha256
$(eval $(call stage-inputs,$(TILE_SIGNOFF_INPUTS),$(TILE_NETLIST) $(TILE_WORK)/final/cabac_tile.def \
  $(TILE_WORK)/final/cabac_tile.gds $(SRAM_LIBS) $(wildcard constraints/cabac_tile.*.sdc) designs/cabac_tile.json \
  $(TOP_RTL) $(wildcard rtl/sim/*.sv tb/*.sv tb/*.svh signoff/cabac_tile*.toml),$(TILE_WORK)/final_timing.log \
  $(TILE_ABSTRACT)/cabac_tile.lef $(SRAM_LIBS)))

build/signoff/cabac_tile/report.json: $(TILE_SIGNOFF_INPUTS)
	$(MAKE) signoff-tile
	@$(call consumed,$(TILE_SIGNOFF_INPUTS))

TOP_SIGNOFF_FILES = $(TOP_NETLIST) $(TOP_WORK)/final/gisors_cabac.def $(TOP_WORK)/final/gisors_cabac.gds \
  $(TILE_WORK)/final/cabac_tile.gds $(TILE_ABSTRACT)/cabac_tile.lef \
  $(foreach corner,ss tt ff,$(TILE_ABSTRACT)/cabac_tile_$(corner).lib) $(SRAM_LIBS) \
  $(wildcard constraints/gisors_cabac.*.sdc) design.json $(TOP_RTL) $(wildcard rtl/sim/*.sv tb/*.sv tb/*.svh) \
  $(wildcard signoff/gisors_cabac*.toml) build/signoff/cabac_tile/report.json
TOP_SIGNOFF_STAGES = $(TOP_WORK)/final_timing.log $(TILE_ABSTRACT)/cabac_tile.lef $(SRAM_LIBS) \
  $(TOP_WORK)/bump_map.csv build/signoff/cabac_tile/report.json

TOP_SIGNOFF_INPUTS = $(STAMPS)/handoff/gisors_cabac.sha256
$(eval $(call stage-inputs,$(TOP_SIGNOFF_INPUTS),$(TOP_SIGNOFF_FILES),$(TOP_SIGNOFF_STAGES)))

build/signoff/gisors_cabac/report.json: $(TOP_SIGNOFF_INPUTS)
	$(MAKE) signoff-top
	@$(call consumed,$(TOP_SIGNOFF_INPUTS))

NORTH_OFF_SIGNOFF_INPUTS = $(STAMPS)/handoff/gisors_cabac_north_off.sha256
$(eval $(call stage-inputs,$(NORTH_OFF_SIGNOFF_INPUTS),$(TOP_SIGNOFF_FILES),$(TOP_SIGNOFF_STAGES)))

build/signoff/gisors_cabac_north_off/report.json: $(NORTH_OFF_SIGNOFF_INPUTS)
	$(MAKE) signoff-top-north-off
	@$(call consumed,$(NORTH_OFF_SIGNOFF_INPUTS))

UPF_CHECK_INPUTS = $(STAMPS)/handoff/upf-check.sha256
$(eval $(call stage-inputs,$(UPF_CHECK_INPUTS),$(TOP_RESULTS)/6_final.odb upf/gisors_cabac.upf \
  flow/gisors_cabac/upf_check.tcl,$(TOP_WORK)/final_timing.log))

$(UPF_LOG): $(UPF_CHECK_INPUTS)
	$(MAKE) upf-check
	@$(call consumed,$(UPF_CHECK_INPUTS))

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# $(call handoff-copy,FILE,SOURCE,PREREQUISITES,GENERATOR,TARGET[,OPTIONS]) copies SOURCE once its stage is made
define handoff-copy
HANDOFF_FILES += $(HANDOFF)/$1
$(HANDOFF)/$1: $3 $(HANDOFF_SCRIPTS)
	$(HANDOFF_MANIFEST) copy $2 $$@ --handoff $(HANDOFF) --generator '$4' --target $5 $6
endef

# Tile: abstract, layout, and the routed netlist with the parasitics that the abstract was timed on
TILE_VIEWS = $(addprefix $(HANDOFF)/cabac_tile/cabac_tile,.lef _ss.lib _tt.lib _ff.lib)
HANDOFF_FILES += $(TILE_VIEWS)

$(TILE_VIEWS) &: $(TILE_ABSTRACT)/cabac_tile.lef $(HANDOFF_SCRIPTS)
	$(HANDOFF_VIEWS) abstract --design cabac_tile --views $(TILE_ABSTRACT) \
	  --functional-sdc $(TILE_SDC) --dest $(HANDOFF)/cabac_tile --handoff $(HANDOFF) \
	  --generator flow/common/abstract.tcl --target abstract-tile

HANDOFF_FILES += $(HANDOFF)/cabac_tile/cabac_tile.gds
$(HANDOFF)/cabac_tile/cabac_tile.gds: $(TILE_WORK)/final_timing.log $(HANDOFF_SCRIPTS)
	$(HANDOFF_VIEWS) gds $(TILE_WORK)/final/cabac_tile.gds $@ --handoff $(HANDOFF) \
	  --generator 'flow stage finish' --target finish-tile

$(eval $(call handoff-copy,cabac_tile/cabac_tile.v,$(TILE_RESULTS)/6_final.v,$(TILE_WORK)/final_timing.log,\
  flow stage finish,finish-tile))
$(eval $(call handoff-copy,cabac_tile/cabac_tile.spef,$(TILE_RESULTS)/6_final.spef,$(TILE_WORK)/final_timing.log,\
  flow stage finish,finish-tile,--note 'one extraction that the abstract read for every corner'))

# Top: layout with the tiles merged, and sign-off's netlist and parasitics, which name the same nets
HANDOFF_FILES += $(HANDOFF)/gisors_cabac/gisors_cabac.gds
$(HANDOFF)/gisors_cabac/gisors_cabac.gds: $(HANDOFF_TOP_WORK)/final_timing.log $(HANDOFF_SCRIPTS)
	$(HANDOFF_VIEWS) gds $(HANDOFF_TOP_WORK)/final/gisors_cabac.gds $@ --cell cabac_tile=8 --handoff $(HANDOFF) \
	  --generator 'flow stage finish' --target finish-top

$(eval $(call handoff-copy,gisors_cabac/gisors_cabac.v,$(TOP_SIGNOFF)/layout/final.v,$(TOP_SIGNOFF)/report.json,\
  sign-off layout export,signoff-top,--run $(TOP_SIGNOFF) $(HANDOFF_SKIP) --note 'written from the DEF that sign-off judged'))
$(foreach corner,SS TT FF,$(eval $(call handoff-copy,gisors_cabac/gisors_cabac_$(corner).spef,\
  $(TOP_SIGNOFF)/parasitics/$(corner).spef,$(TOP_SIGNOFF)/report.json,sign-off extraction,signoff-top,\
  --run $(TOP_SIGNOFF) $(HANDOFF_SKIP) --note 'corner $(corner)')))

# Abstract of the whole block: outline, signal pins, supply pins of the mesh, and blockages
$(HANDOFF_TOP_WORK)/abstract/gisors_cabac.lef: $(HANDOFF_TOP_WORK)/final_timing.log flow/gisors_cabac/write_lef.tcl
	mkdir -p $(@D)
	ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb LEF=$@.tmp $(ROUTER) flow/gisors_cabac/write_lef.tcl
	mv $@.tmp $@

$(eval $(call handoff-copy,gisors_cabac/gisors_cabac.lef,$(HANDOFF_TOP_WORK)/abstract/gisors_cabac.lef,\
  $(HANDOFF_TOP_WORK)/abstract/gisors_cabac.lef,flow/gisors_cabac/write_lef.tcl,handoff,\
  --note 'supplies enter through the bumps of bump_map.csv; the LEF gives the mesh edges only'))

# Constraints by mode for each speed grade, with each port budget's reference pin written out from the
# hand-off netlist and parasitics, so that they read without the sign-off command. Both grades' SDCs go with
# the same views: gisors_cabac/sdc_800mhz/ with the 800 MHz sign-off run, gisors_cabac/sdc_900mhz/ with the
# 900 MHz one. Each is made from that grade's mode files (scripts/grade_sdc.py).
TOP_MODES = func func_north_off scan_shift
HANDOFF_GRADES = 800 900
GRADE_CONFIG_800 = gisors_cabac
GRADE_CONFIG_900 = gisors_cabac_900
GRADE_SIGNOFF_800 = $(TOP_SIGNOFF)
GRADE_SIGNOFF_900 ?= build/signoff/gisors_cabac_900
HANDOFF_SDC_VIEWS = $(HANDOFF)/gisors_cabac/gisors_cabac.v $(foreach corner,SS TT FF,\
  $(HANDOFF)/gisors_cabac/gisors_cabac_$(corner).spef) $(filter %.lib,$(TILE_VIEWS))

# Port timing of the hand-off views alone, at SS, TT and FF in each mode, against the grade's sign-off run
# and its SDCs as sign-off reads them. The sessions run in the timer that sign-off uses, OpenSTA, since the
# router's read output hold 23 ps away from sign-off's on the same path (tools/README.rst). Each takes
# about three minutes.
# $(call handoff-grade,GRADE)
define handoff-grade
HANDOFF_SDC_$1 = $$(HANDOFF_TOP_WORK)/handoff_sdc_$1
$$(HANDOFF_SDC_$1)/gisors_cabac.%.sdc: build/constraints/$$(GRADE_CONFIG_$1)/gisors_cabac.%.sdc \
  flow/gisors_cabac/handoff_sdc.tcl $$(HANDOFF_SDC_VIEWS) $$(SEQ_LIBS)
	mkdir -p $$(@D)
	NETLIST=$$(HANDOFF)/gisors_cabac/gisors_cabac.v $$(foreach corner,SS TT FF,\
	  SPEF_$$(corner)=$$(HANDOFF)/gisors_cabac/gisors_cabac_$$(corner).spef) TILE_VIEWS=$$(HANDOFF)/cabac_tile \
	  MODE=$$* SDC_DIR=build/constraints/$$(GRADE_CONFIG_$1) OUT_DIR=$$(@D) RUN=$$(GRADE_SIGNOFF_$1) \
	  FLOW_HOME=$$(FLOW_HOME) SEQ_VIEWS=$$(SEQ_VIEWS) $$(ROUTER) -log $$(@D)/$$*.log flow/gisors_cabac/handoff_sdc.tcl > /dev/null

$$(foreach mode,$$(TOP_MODES),$$(eval $$(call handoff-copy,gisors_cabac/sdc_$1mhz/gisors_cabac.$$(mode).sdc,\
  $$(HANDOFF_SDC_$1)/gisors_cabac.$$(mode).sdc,$$(HANDOFF_SDC_$1)/gisors_cabac.$$(mode).sdc,\
  flow/gisors_cabac/handoff_sdc.tcl,handoff,--note '$1 MHz grade; reference pins from the hand-off netlist and parasitics')))

HANDOFF_PORT_SESSIONS_$1 = $$(foreach kind,handoff committed,$$(foreach mode,$$(TOP_MODES),$$(foreach corner,ss tt ff,\
  $$(HANDOFF_SDC_$1)/ports_$$(kind)_$$(mode)_$$(corner).txt)))

$$(HANDOFF_SDC_$1)/ports_%.txt: $$(foreach mode,$$(TOP_MODES),$$(HANDOFF)/gisors_cabac/sdc_$1mhz/gisors_cabac.$$(mode).sdc) \
  flow/gisors_cabac/handoff_sdc_check.tcl $$(SEQ_LIBS)
	set -- $$$$(echo $$* | sed -e 's/_\(ss\|tt\|ff\)$$$$/ \1/' -e 's/^\(handoff\|committed\)_/\1 /'); \
	kind=$$$$1; mode=$$$$2; corner=$$$$3; sdc=$$(HANDOFF)/gisors_cabac/sdc_$1mhz/gisors_cabac.$$$$mode.sdc; \
	if [ $$$$kind = committed ]; then sdc=build/constraints/$$(GRADE_CONFIG_$1)/gisors_cabac.$$$$mode.sdc; fi; \
	NETLIST=$$(HANDOFF)/gisors_cabac/gisors_cabac.v SPEF=$$(HANDOFF)/gisors_cabac/gisors_cabac_$$$$(echo $$$$corner | tr a-z A-Z).spef \
	  TILE_LIB=$$(HANDOFF)/cabac_tile/cabac_tile_$$$$corner.lib SDC=$$$$sdc MODE=$$$$mode CORNER=$$$$corner FLOW_HOME=$$(FLOW_HOME) \
	  SEQ_VIEWS=$$(SEQ_VIEWS) $$(STA) flow/gisors_cabac/handoff_sdc_check.tcl > $$(HANDOFF_SDC_$1)/check_$$*.log 2>&1 || { tail $$(HANDOFF_SDC_$1)/check_$$*.log; exit 1; }
	grep '^handoff timing' $$(HANDOFF_SDC_$1)/check_$$*.log > $$@

.PHONY: handoff-sdc-check-$1
handoff-sdc-check-$1: $$(foreach mode,$$(TOP_MODES),$$(HANDOFF)/gisors_cabac/sdc_$1mhz/gisors_cabac.$$(mode).sdc)
	rm -f $$(HANDOFF_PORT_SESSIONS_$1)
	$$(MAKE) --no-print-directory -j 6 $$(HANDOFF_PORT_SESSIONS_$1)
	cat $$(filter $$(HANDOFF_SDC_$1)/ports_handoff_%,$$(HANDOFF_PORT_SESSIONS_$1)) > $$(HANDOFF_SDC_$1)/ports_handoff.txt
	cat $$(filter $$(HANDOFF_SDC_$1)/ports_committed_%,$$(HANDOFF_PORT_SESSIONS_$1)) > $$(HANDOFF_SDC_$1)/ports_committed.txt
	python3 scripts/handoff_ports.py $$(HANDOFF_SDC_$1)/ports_handoff.txt --committed $$(HANDOFF_SDC_$1)/ports_committed.txt \
	  --run $$(GRADE_SIGNOFF_$1) --tolerance-ps $$(HANDOFF_PORT_TOLERANCE) > $$(HANDOFF_SDC_$1)/ports.txt; status=$$$$?; \
	  cat $$(HANDOFF_SDC_$1)/ports.txt; exit $$$$status
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff-grade,$(grade))))

# The script that makes the kit's sequential views time the clock gates in the shift mode, which the hand-off
# SDC check reads and a timer such as OpenSTA needs for scan_shift
$(eval $(call handoff-copy,kit/icg_views.py,scripts/icg_views.py,scripts/icg_views.py,scripts/icg_views.py (committed),\
  seq-views,--note 'run on each asap7sc7p5t_SEQ view of the kit before timing scan_shift'))

# A single reference pin for all three corners, as the hand-off SDCs hold, against sign-off's own pin for
# each corner moved port slack by up to 3.0 ps (SS) on the top of the first check's run, so this is the
# tolerance. Both are near the mean arrival, and the pessimism that the clock tree removes differs.
HANDOFF_PORT_TOLERANCE = 5
STA = sta -exit -no_init

# Both grades' hand-off SDCs against their sign-off runs
.PHONY: handoff-sdc-check
handoff-sdc-check: $(addprefix handoff-sdc-check-,$(HANDOFF_GRADES))

$(eval $(call handoff-copy,gisors_cabac/gisors_cabac.upf,upf/gisors_cabac.upf,upf/gisors_cabac.upf,upf (committed),handoff))

HANDOFF_FILES += $(HANDOFF)/gisors_cabac/gisors_cabac.upf_check.txt
$(HANDOFF)/gisors_cabac/gisors_cabac.upf_check.txt: $(UPF_LOG) $(HANDOFF_SCRIPTS)
	$(HANDOFF_VIEWS) upf-result $(UPF_LOG) $@ --handoff $(HANDOFF) --generator flow/gisors_cabac/upf_check.tcl \
	  --target upf-check

# Bump map for the package
HANDOFF_FILES += $(HANDOFF)/gisors_cabac/bump_map.csv
$(HANDOFF)/gisors_cabac/bump_map.csv: $(TOP_WORK)/bump_map.csv $(HANDOFF_SCRIPTS)
	$(HANDOFF_VIEWS) bumps $(TOP_WORK)/bump_map.csv $@ --handoff $(HANDOFF) \
	  --generator flow/gisors_cabac/bumps.tcl --target bumps-top

# Static drop of each rail with all tiles on and with the north row off
# $(call handoff-drop,STATE,RAIL,RUN,WORDS,TARGET[,NOTE])
define handoff-drop
HANDOFF_FILES += $(HANDOFF)/gisors_cabac/drop/$1.$2.rst
$(HANDOFF)/gisors_cabac/drop/$1.$2.rst: $3/report.json $(BUMP_SOURCES) $(HANDOFF_SCRIPTS)
	$(HANDOFF_DROP) $$@ --run $3 --rail $2 $(if $(filter VSS,$2),--ground) --state '$4' --target $5 \
	  --sram 'u_tile_*=$(TILE_SRAM_MW)' --sources $(BUMP_SOURCES) $(HANDOFF_SKIP) --handoff $(HANDOFF) \
	  $(if $6,--note '$6')
endef

$(foreach rail,VDD VDD_SW VSS,$(eval $(call handoff-drop,all_on,$(rail),$(TOP_SIGNOFF),all tiles on,signoff-top)))

# Sign-off takes every supply as on and counts every tile copy at its own run's power
NORTH_OFF_VDD_SW = With the row off this rail carries no current, and the figure stands for no real state.
NORTH_OFF_VSS = The north tiles count at the power of their own run though the row is off, so the figure is high.
$(foreach rail,VDD VDD_SW VSS,$(eval $(call handoff-drop,north_off,$(rail),$(NORTH_OFF_SIGNOFF),north row off,\
  signoff-top-north-off,$(NORTH_OFF_$(rail)))))

# ---------------------------------------------------------------------------
# Manifest and checksums
# ---------------------------------------------------------------------------

.PHONY: handoff handoff-plants

handoff: $(HANDOFF)/MANIFEST.csv

$(HANDOFF)/MANIFEST.csv $(HANDOFF)/SHA256SUMS &: $(HANDOFF_FILES) $(TILE_SIGNOFF)/report.json $(HANDOFF_SCRIPTS)
	$(HANDOFF_MANIFEST) write $(HANDOFF_FILES) --handoff $(HANDOFF) --judged $(TILE_SIGNOFF) --judged $(TOP_SIGNOFF)
	cat $(HANDOFF)/SHA256SUMS

# ---------------------------------------------------------------------------
# Each check above, shown failing on a bad input
# ---------------------------------------------------------------------------

HANDOFF_PLANT = build/handoff_plant
PLANT_HANDOFF = --handoff $(HANDOFF_PLANT)/handoff --generator plant --target handoff-plants
PLANT_DROP = $(HANDOFF_DROP) $(HANDOFF_PLANT)/handoff/drop.rst --rail VDD --state 'all tiles on' \
  --handoff $(HANDOFF_PLANT)/handoff --target handoff-plants

# $(call expect-fail,NAME,MESSAGE) ends the command before it, which must fail with MESSAGE
expect-fail = > $(HANDOFF_PLANT)/$1.log 2>&1 && { echo "$1: passed on a bad input"; exit 1; } || \
  grep -q "$2" $(HANDOFF_PLANT)/$1.log || { echo "$1: failed for another reason:"; cat $(HANDOFF_PLANT)/$1.log; exit 1; }; \
  echo "$1: fails as planted: $$(cat $(HANDOFF_PLANT)/$1.log)"

handoff-plants: $(TOP_SIGNOFF)/report.json $(TILE_ABSTRACT)/cabac_tile.lef $(HANDOFF_SCRIPTS) scripts/icg_views.py
	rm -rf $(HANDOFF_PLANT) && mkdir -p $(HANDOFF_PLANT)/run/ir $(HANDOFF_PLANT)/stale/ir $(HANDOFF_PLANT)/views \
	  $(HANDOFF_PLANT)/handoff

# drop: a report without its ir section, a voltage file of another rail, another bump map, other inputs
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(TOP_SIGNOFF)/report.json $(HANDOFF_PLANT)/run/report.json
	ln -s $(abspath $(TOP_SIGNOFF))/ir/VDD.voltage.csv $(abspath $(TOP_SIGNOFF))/ir/VDD.log $(HANDOFF_PLANT)/run/ir/
	$(PLANT_DROP) --run $(HANDOFF_PLANT)/run --skip '*' $(call expect-fail,drop-section,has no ir section)
	cp $(TOP_SIGNOFF)/report.json $(HANDOFF_PLANT)/stale/report.json
	ln -s $(abspath $(TOP_SIGNOFF))/ir/VSS.voltage.csv $(HANDOFF_PLANT)/stale/ir/VDD.voltage.csv
	ln -s $(abspath $(TOP_SIGNOFF))/ir/VDD.log $(HANDOFF_PLANT)/stale/ir/VDD.log
	$(PLANT_DROP) --run $(HANDOFF_PLANT)/stale --skip '*' $(call expect-fail,drop-voltages,but the report gives)
	printf '[power.sources]\nVDD = [["M9", 9.125, 27.856]]\n' > $(HANDOFF_PLANT)/one_bump.toml
	$(PLANT_DROP) --run $(TOP_SIGNOFF) --skip '*' --sources $(HANDOFF_PLANT)/one_bump.toml \
	  $(call expect-fail,drop-bumps,so the run is of another bump map)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"] = {path: "0" * 64 for path in report["inputs"]}; json.dump(report, open(sys.argv[1], "w"))' \
	  $(HANDOFF_PLANT)/stale/report.json
	$(PLANT_DROP) --run $(HANDOFF_PLANT)/stale $(call expect-fail,drop-stale,was made from other versions)

# bump map: comments and header without rows, and no pitch
	printf '# bump centres in um from the lower left corner (0, 0)\n# pitch 50.000 um\nnet,x_um,y_um\n' \
	  > $(HANDOFF_PLANT)/no_rows.csv
	$(HANDOFF_VIEWS) bumps $(HANDOFF_PLANT)/no_rows.csv $(HANDOFF_PLANT)/handoff/bumps.csv $(PLANT_HANDOFF) \
	  $(call expect-fail,bumps-rows,has no bump rows)
	printf '# bump centres in um from the lower left corner (0, 0)\nnet,x_um,y_um\nVDD,9.125,27.856\n' \
	  > $(HANDOFF_PLANT)/no_pitch.csv
	$(HANDOFF_VIEWS) bumps $(HANDOFF_PLANT)/no_pitch.csv $(HANDOFF_PLANT)/handoff/bumps.csv $(PLANT_HANDOFF) \
	  $(call expect-fail,bumps-pitch,states no pitch)

# abstract: a driving cell in its SDC, and a session that read another corner's views
	cp $(TILE_ABSTRACT)/* $(HANDOFF_PLANT)/views/
	grep '^set_driving_cell' constraints/cabac_tile.func.sdc >> $(HANDOFF_PLANT)/views/abstract.sdc
	$(HANDOFF_VIEWS) abstract --design cabac_tile --views $(HANDOFF_PLANT)/views \
	  --functional-sdc $(TILE_SDC) --dest $(HANDOFF_PLANT)/handoff $(PLANT_HANDOFF) \
	  $(call expect-fail,abstract-driver,sets a driving cell)
	cp $(TILE_ABSTRACT)/abstract.sdc $(HANDOFF_PLANT)/views/
	sed -e 's/_FF_nldm/_SS_nldm/' $(TILE_ABSTRACT)/abstract_ff.log > $(HANDOFF_PLANT)/views/abstract_ff.log
	$(HANDOFF_VIEWS) abstract --design cabac_tile --views $(HANDOFF_PLANT)/views \
	  --functional-sdc $(TILE_SDC) --dest $(HANDOFF_PLANT)/handoff $(PLANT_HANDOFF) \
	  $(call expect-fail,abstract-corner,names views of corner ss besides ff)

# layout: the tile's GDS where the top's, with eight tiles, belongs
	$(HANDOFF_VIEWS) gds $(TILE_WORK)/final/cabac_tile.gds $(HANDOFF_PLANT)/handoff/top.gds --cell cabac_tile=8 \
	  $(PLANT_HANDOFF) $(call expect-fail,gds-tiles,places cabac_tile 0 times)

# power intent result: a check that failed
	printf 'upf check: read gisors_cabac.upf\nupf check: FAIL, 2 problems\n' > $(HANDOFF_PLANT)/upf_check.log
	$(HANDOFF_VIEWS) upf-result $(HANDOFF_PLANT)/upf_check.log $(HANDOFF_PLANT)/handoff/upf.txt $(PLANT_HANDOFF) \
	  $(call expect-fail,upf-result,not a pass)

# manifest: a view without a record of its origin
	echo plant > $(HANDOFF_PLANT)/handoff/orphan.txt
	$(HANDOFF_MANIFEST) write $(HANDOFF_PLANT)/handoff/orphan.txt --handoff $(HANDOFF_PLANT)/handoff \
	  $(call expect-fail,manifest-record,has no record of its origin)

# hand-off port timing: a hand-off session 10 ps off the committed SDC's and sign-off's
	printf 'handoff timing func ff input_setup 300.0 input_hold 10.0 output_setup 300.0 output_hold 20.0\n' \
	  > $(HANDOFF_PLANT)/ports_committed.txt
	printf 'handoff timing func ff input_setup 300.0 input_hold 10.0 output_setup 300.0 output_hold 30.0\n' \
	  > $(HANDOFF_PLANT)/ports_handoff.txt
	mkdir -p $(HANDOFF_PLANT)/ports_run
	printf '{"checks": {"slack": {"items": [{"name": "output_setup/func/FF", "text": "0.3 ns"}, %s]}}}\n' \
	  '{"name": "output_hold/func/FF", "text": "0.02 ns"}' > $(HANDOFF_PLANT)/ports_run/report.json
	python3 scripts/handoff_ports.py $(HANDOFF_PLANT)/ports_handoff.txt --committed $(HANDOFF_PLANT)/ports_committed.txt \
	  --run $(HANDOFF_PLANT)/ports_run --tolerance-ps $(HANDOFF_PORT_TOLERANCE) $(call expect-fail,handoff-ports,differs from sign-off)

# clock-gate views: a view without a clock gate, and a gate whose test enable selects no arc
	python3 scripts/icg_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
	  $(HANDOFF_PLANT)/invbuf.lib $(call expect-fail,icg-none,has no clock gate)
	sed -e 's/when : "(ENA) + (!ENA \* SE)";/when : "(ENA)";/' \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib > $(HANDOFF_PLANT)/seq.lib
	python3 scripts/icg_views.py $(HANDOFF_PLANT)/seq.lib $(HANDOFF_PLANT)/seq_icg.lib \
	  $(call expect-fail,icg-arc,no CLK-to-GCLK arc is conditioned on the test enable)
