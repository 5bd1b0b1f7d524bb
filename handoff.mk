# Hand-off views for chip integration

HANDOFF = build/handoff

# $(call handoff,FILE,SOURCE,STAGE) copies SOURCE to FILE under the hand-off folder once STAGE is made
define handoff
HANDOFF_FILES += $(HANDOFF)/$1
$(HANDOFF)/$1: $3
	@mkdir -p $$(@D)
	cp $(strip $2) $$@
endef

# Tile: abstract, layout, routed netlist and parasitics, and constraints by mode
$(eval $(call handoff,cabac_tile/cabac_tile.lef,$(TILE_ABSTRACT)/cabac_tile.lef,$(TILE_ABSTRACT)/cabac_tile.lef))
$(foreach corner,ss tt ff,$(eval $(call handoff,cabac_tile/cabac_tile_$(corner).lib,\
  $(TILE_ABSTRACT)/cabac_tile_$(corner).lib,$(TILE_ABSTRACT)/cabac_tile.lef)))
$(eval $(call handoff,cabac_tile/cabac_tile.gds,$(TILE_WORK)/final/cabac_tile.gds,$(TILE_WORK)/final_timing.log))
$(eval $(call handoff,cabac_tile/cabac_tile.v,$(TILE_RESULTS)/6_final.v,$(TILE_WORK)/final_timing.log))
$(eval $(call handoff,cabac_tile/cabac_tile.spef,$(TILE_RESULTS)/6_final.spef,$(TILE_WORK)/final_timing.log))
$(foreach sdc,$(wildcard constraints/cabac_tile.*.sdc),$(eval $(call handoff,cabac_tile/$(notdir $(sdc)),$(sdc),$(sdc))))

# Top: layout with the tiles merged, routed netlist and parasitics, constraints by mode, power intent and bumps
$(eval $(call handoff,gisors_cabac/gisors_cabac.gds,$(TOP_WORK)/final/gisors_cabac.gds,$(TOP_WORK)/final_timing.log))
$(eval $(call handoff,gisors_cabac/gisors_cabac.v,$(TOP_RESULTS)/6_final.v,$(TOP_WORK)/final_timing.log))
$(eval $(call handoff,gisors_cabac/gisors_cabac.spef,$(TOP_RESULTS)/6_final.spef,$(TOP_WORK)/final_timing.log))
$(foreach sdc,$(wildcard constraints/gisors_cabac.*.sdc),$(eval $(call handoff,gisors_cabac/$(notdir $(sdc)),$(sdc),$(sdc))))
$(eval $(call handoff,gisors_cabac/gisors_cabac.upf,upf/gisors_cabac.upf,upf/gisors_cabac.upf))
$(eval $(call handoff,gisors_cabac/bumps.toml,$(TOP_WORK)/bumps.toml,$(TOP_WORK)/final_timing.log))

.PHONY: handoff

handoff: $(HANDOFF)/SHA256SUMS

$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > $(@F)
	cat $@

