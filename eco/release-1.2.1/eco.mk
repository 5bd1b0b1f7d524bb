# Metal-only ECO of release 1.2.1 on the routed top of release 1.2: AXI_ERR and ID 0x4342_0002
# The RTL, testbench and scripts of release 1.2 stay as they are, so make rebuilds its database. The change
# lives in eco/: a patch that make applies to a copy of rtl/ and tb/, and the change's logic cut at the
# base design's nets. The ECO binds that logic to spares of the routed top, routes the touched nets with
# every other wire held, and writes a flow variant (eco) from which the final report and GDS are made.

ECO_WORK = $(abspath build/gisors_cabac_eco)
ECO_SRC = $(ECO_WORK)/src
ECO_SYNTH = $(ECO_WORK)/synth
ECO_RESULTS = $(TOP_WORK)/results/asap7/gisors_cabac/eco
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_PATCH = eco/axi_err.patch

# The kinds of spare gates, as synthesis may use them
SPARE_GATES = NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 XOR2x1 BUFx2
SPARE_LIB_GROUPS = SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120
SPARE_LIBS = $(foreach group,$(SPARE_LIB_GROUPS),$(ECO_WORK)/spare_lib/$(group).lib)

ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TILE_ABSTRACT)/cabac_tile.lef

.PHONY: eco-src eco-synth eco-delta eco-bind eco-route eco-finish layout-eco signoff-eco signoff-eco-north-off \
  scan-flush-eco flat-timing-eco handoff-eco handoff-sdc-check-eco flat-clock-eco

# Patched copy of the RTL and testbench, with a design description that names it
eco-src: $(ECO_SRC)/design.json

ECO_SRC_INPUTS = $(ECO_WORK)/stamps/src.sha256
$(eval $(call stage-inputs,$(ECO_SRC_INPUTS),$(ECO_PATCH) $(TOP_RTL) $(wildcard tb/*) design.json scripts/eco_design.py))

$(ECO_SRC)/design.json: $(ECO_SRC_INPUTS)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py design.json $(ECO_SRC) --prefix build/gisors_cabac_eco/src > $@
	@$(call consumed,$(ECO_SRC_INPUTS))

# Synthesis of the patched top, which equivalence holds the ECO's netlist to
eco-synth: $(ECO_SYNTH)/gisors_cabac.v

$(ECO_SYNTH)/gisors_cabac.v: $(ECO_SRC)/design.json tools/synth.tcl constraints/gisors_cabac.func.sdc
	mkdir -p $(ECO_SYNTH)
	printf '%s\n' $(ECO_TOP_RTL) > $(ECO_SYNTH)/files.f
	$(SYNTHESIZE) top=gisors_cabac files=$(ECO_SYNTH)/files.f sdc=constraints/gisors_cabac.func.sdc \
	  out=$(ECO_SYNTH) blackbox=cabac_tile > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

# The change's logic mapped onto the spare kinds alone
eco-delta: $(ECO_WORK)/delta/axi_err_delta.v

$(SPARE_LIBS): scripts/spare_lib.py
	mkdir -p $(@D)
	python3 scripts/spare_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(basename $(@F)).lib.gz $@ \
	  $(foreach gate,$(SPARE_GATES),--cell $(gate)_ASAP7_75t_R)

$(ECO_WORK)/delta/axi_err_delta.v: eco/axi_err_delta.sv eco/axi_err_delta.sdc $(SPARE_LIBS)
	mkdir -p $(@D)
	$(call MAP_GATES,axi_err_delta,$(SPARE_LIBS),$@,eco/axi_err_delta.sv,eco/axi_err_delta.sdc) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -oE '^ *[A-Z][A-Za-z0-9]+_ASAP7_75t_R' $@ | sort | uniq -c

# Gates and flops bound to spares of release 1.2's routed top, and the touched nets routed in a scratch
# session with every other net held, then spliced into the bound DEF. Where the router leaves violations, the
# spares next to them are left out and both steps run again, at most three times.
eco-bind: $(ECO_WORK)/bound.def
eco-route: $(ECO_WORK)/eco.def

ECO_BIND = ODB=$(TOP_RESULTS)/6_final.odb DELTA=$(ECO_WORK)/delta/axi_err_delta.v OUT_DEF=$(ECO_WORK)/bound.def \
  TOUCHED=$(ECO_WORK)/touched.txt REPORT=$(ECO_WORK)/binding.csv SDC=$(TOP_SDC) SRAM_VIEWS=$(abspath build/views) \
  EXTRA_LIBS=$(TILE_ABSTRACT)/cabac_tile_ss.lib AVOID=$(ECO_WORK)/avoid.txt FLOW_HOME=$(FLOW_HOME) \
  $(ROUTER) -log $(ECO_WORK)/bind.log flow/gisors_cabac/eco_bind.tcl > /dev/null
ECO_ROUTE = DEF=$(ECO_WORK)/bound.def TOUCHED=$(ECO_WORK)/touched.txt OUT_DEF=$(ECO_WORK)/routed_scratch.def \
  LAYERS=M2-M7 LEFS="$(ECO_LEFS)" $(ROUTER) -log $(ECO_WORK)/route.log flow/gisors_cabac/eco_route.tcl > /dev/null

$(ECO_WORK)/bound.def $(ECO_WORK)/eco.def &: $(TOP_WORK)/final_timing.log $(ECO_WORK)/delta/axi_err_delta.v \
  flow/gisors_cabac/eco_bind.tcl flow/gisors_cabac/eco_repeat.tcl flow/gisors_cabac/eco_route.tcl \
  flow/gisors_cabac/eco_splice.py flow/gisors_cabac/eco_avoid.py $(SRAM_LIBS)
	mkdir -p $(ECO_WORK) && rm -f $(ECO_WORK)/avoid.txt $(ECO_WORK)/eco.def && touch $(ECO_WORK)/avoid.txt
	for attempt in 1 2 3; do \
	  $(ECO_BIND) && $(ECO_ROUTE) || exit 1; \
	  python3 flow/gisors_cabac/eco_avoid.py $(ECO_WORK)/route.log $(ECO_WORK)/bound.def \
	    $(ECO_WORK)/touched.txt > $(ECO_WORK)/avoid.new || exit 1; \
	  if [ ! -s $(ECO_WORK)/avoid.new ]; then echo "eco route: closed in attempt $$attempt"; break; fi; \
	  echo "eco route: attempt $$attempt left violations by: $$(tr '\n' ' ' < $(ECO_WORK)/avoid.new)"; \
	  cat $(ECO_WORK)/avoid.new >> $(ECO_WORK)/avoid.txt; \
	  if [ $$attempt = 3 ]; then echo "eco route: violations left after three attempts"; exit 1; fi; \
	done
	python3 flow/gisors_cabac/eco_splice.py $(ECO_WORK)/bound.def $(ECO_WORK)/routed_scratch.def \
	  $(ECO_WORK)/touched.txt $(ECO_WORK)/eco.def.tmp
	mv $(ECO_WORK)/eco.def.tmp $(ECO_WORK)/eco.def

# The flow's final report and GDS on the ECO's database, as its variant eco
eco-finish: $(ECO_WORK)/final_timing.log

$(ECO_WORK)/final_timing.log: $(ECO_WORK)/eco.def flow/gisors_cabac/eco_db.tcl
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	DEF=$(ECO_WORK)/eco.def OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb LEFS="$(ECO_LEFS)" \
	  $(ROUTER) -log $(ECO_WORK)/db.log flow/gisors_cabac/eco_db.tcl > /dev/null
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	mkdir -p $(ECO_WORK)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO_WORK)/final/gisors_cabac.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/final/gisors_cabac.gds
	ODB=$(ECO_RESULTS)/6_final.odb REPORT=$(ECO_WORK)/final_timing.rpt PROPAGATED=1 PARASITICS=extracted \
	  $(TOP_REPORT) -log $@.tmp flow/common/report_stage.tcl
	mv $@.tmp $@

# Slack of the new flops' paths and shift links, at FF in the shift mode and at SS and FF in func
ECO_LINK_REPORTS = $(foreach run,scan_shift_ff func_ss func_ff,$(ECO_WORK)/links_$(run).txt)

$(ECO_WORK)/links_%.txt: $(ECO_WORK)/final_timing.log flow/gisors_cabac/eco_links.tcl $(SRAM_LIBS)
	mode=$$(echo $* | sed 's/_[a-z]*$$//'); corner=$$(echo $* | sed 's/.*_//'); \
	CORNER=$$corner ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef \
	  SDC=constraints/gisors_cabac.$$mode.sdc SRAM_VIEWS=$(abspath build/views) \
	  EXTRA_LIBS=$(TILE_ABSTRACT)/cabac_tile_$$corner.lib BINDING=$(ECO_WORK)/binding.csv FLOW_HOME=$(FLOW_HOME) \
	  $(ROUTER) -log $(@D)/links_$*.log flow/gisors_cabac/eco_links.tcl > /dev/null
	grep '^eco links' $(@D)/links_$*.log > $@

layout-eco: eco-finish eco-synth $(ECO_LINK_REPORTS)

signoff-eco: layout-eco $(TOP_WORK)/bump_map.csv
	$(SIGNOFF) signoff/gisors_cabac_eco.toml --out build/signoff/gisors_cabac_eco

signoff-eco-north-off: layout-eco $(TOP_WORK)/bump_map.csv
	$(SIGNOFF) signoff/gisors_cabac_eco_north_off.toml --only power,ir --out build/signoff/gisors_cabac_eco_north_off

# The scan flush on the ECO's netlist, in a folder of its own
scan-flush-eco: layout-eco finish-tile
	$(MAKE) -C tests/scan tile top BUILD=$(abspath build/scan_eco) TILE_ODB=$(TILE_RESULTS)/6_final.odb \
	  TOP_ODB=$(ECO_RESULTS)/6_final.odb

# Flat timing of the ECO's top with the routed tiles in every mode at SS, TT and FF
flat-timing-eco: $(SRAM_LIBS) layout-eco
	python3 flow/gisors_cabac/flat_timing.py run --router "$(ROUTER)" --flow-home $(FLOW_HOME) \
	  --sram-views $(abspath build/views) --top-signoff build/signoff/gisors_cabac_eco --top-results $(ECO_RESULTS) \
	  --tile-signoff $(FLAT_TILE) --tile-results $(TILE_RESULTS) --out $(ECO_WORK)/flat_timing

# Clock arrival at every flop of the ECO's top and the routed tiles, flat at SS and FF, as flat-clock-top
flat-clock-eco: layout-eco
	mkdir -p $(ECO_WORK)/flat
	for corner in ss ff; do \
	  CORNER=$$corner TOP_NETLIST=$(ECO_RESULTS)/6_final.v TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
	    TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(TILE_RESULTS)/6_final.spef SDC=$(TOP_SDC) \
	    SRAM_VIEWS=$(abspath build/views) REPORT=$(ECO_WORK)/flat/flat_$$corner.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -log $(ECO_WORK)/flat/flat_$$corner.log flow/gisors_cabac/flat_clock.tcl > /dev/null || exit 1; \
	done
	grep -h -e corner -e flops -e wns -e 'clk pin' $(ECO_WORK)/flat/flat_ss.log $(ECO_WORK)/flat/flat_ff.log

# Hand-off views of the metal revision, from the ECO's database and sign-off runs, with a list of the files
# that differ from release 1.2's hand-off views
ECO_HANDOFF = build/handoff_eco

handoff-eco: layout-eco build/signoff/gisors_cabac_eco/report.json build/signoff/gisors_cabac_eco_north_off/report.json \
  $(HANDOFF)/MANIFEST.csv
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_HANDOFF) TOP_SIGNOFF=build/signoff/gisors_cabac_eco \
	  NORTH_OFF_SIGNOFF=build/signoff/gisors_cabac_eco_north_off HANDOFF_TOP_WORK=$(ECO_WORK) \
	  HANDOFF_TOP_RESULTS=$(ECO_RESULTS) UPF_ODB=$(ECO_RESULTS)/6_final.odb UPF_WORK=$(ECO_WORK)/upf_check \
	  UPF_LOG=$(ECO_WORK)/upf_check/upf_check.log
	python3 scripts/handoff_changes.py $(ECO_HANDOFF)/MANIFEST.csv --against $(HANDOFF)/MANIFEST.csv \
	  --label 'release 1.2' > $(ECO_HANDOFF)/CHANGES.csv
	grep -v ',same$$' $(ECO_HANDOFF)/CHANGES.csv

# Port timing of the ECO's hand-off views alone, at SS, TT and FF in each mode, against the ECO's sign-off run
# and the committed SDCs, as handoff-sdc-check does for release 1.2's
handoff-sdc-check-eco: handoff-eco
	$(MAKE) --no-print-directory handoff-sdc-check HANDOFF=$(ECO_HANDOFF) TOP_SIGNOFF=build/signoff/gisors_cabac_eco \
	  NORTH_OFF_SIGNOFF=build/signoff/gisors_cabac_eco_north_off HANDOFF_TOP_WORK=$(ECO_WORK) \
	  HANDOFF_TOP_RESULTS=$(ECO_RESULTS) UPF_ODB=$(ECO_RESULTS)/6_final.odb UPF_WORK=$(ECO_WORK)/upf_check \
	  UPF_LOG=$(ECO_WORK)/upf_check/upf_check.log
