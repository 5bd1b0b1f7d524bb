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

# Vt share, routing layers, flat clock arrival and the bump map, each with its faults
routed:
	python3 plant_routed.py --out $(OUT)/routed
