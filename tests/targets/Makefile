# Layout targets: the stand-in reports pass, the planted faults fail

ROOT := $(abspath ../..)
OUT := $(ROOT)/build/targets

.PHONY: test placed routed
test: placed routed

placed:
	mkdir -p $(OUT)
	python3 $(ROOT)/scripts/check_targets.py --level top --report top_placed.json \
	  --config $(ROOT)/flow/gisors_cabac/config.mk
	python3 plant_faults.py top_placed.json $(OUT)/top_bad.json \
	  $(ROOT)/flow/gisors_cabac/config.mk $(OUT)/config_bad.mk
	! python3 $(ROOT)/scripts/check_targets.py --level top --report $(OUT)/top_bad.json \
	  --config $(OUT)/config_bad.mk
	python3 $(ROOT)/scripts/check_targets.py --level tile --report tile_placed.json \
	  --config $(ROOT)/flow/cabac_tile/config.mk
	python3 plant_tile.py tile_placed.json $(OUT)/tile
	for fault in utilization chains core; do \
	  ! python3 $(ROOT)/scripts/check_targets.py --level tile --report $(OUT)/tile_$$fault.json \
	    --config $(ROOT)/flow/cabac_tile/config.mk > $(OUT)/tile_$$fault.txt || exit 1; \
	done
	grep '^MISS  utilization  *59.5 %' $(OUT)/tile_utilization.txt
	grep '^MISS  scan chains  *0 ' $(OUT)/tile_chains.txt
	grep 'no core area in the report' $(OUT)/tile_core.txt
	python3 $(ROOT)/scripts/check_targets.py --level tile --report $(OUT)/tile_utilization.json \
	  --config $(ROOT)/flow/cabac_tile/config.mk --pending pending_utilization > $(OUT)/tile_utilization_listed.txt
	grep '^OPEN  utilization  *59.5 %' $(OUT)/tile_utilization_listed.txt
	! python3 $(ROOT)/scripts/check_targets.py --level tile --report $(OUT)/tile_chains.json \
	  --config $(ROOT)/flow/cabac_tile/config.mk --pending pending_utilization > $(OUT)/tile_chains_listed.txt
	grep '^MISS  scan chains  *0 ' $(OUT)/tile_chains_listed.txt

# Vt share, routing layers, flat clock arrival and the bump map, each with its faults
routed:
	python3 plant_routed.py --out $(OUT)/routed
