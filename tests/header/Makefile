# Header write latency over every bench run, from the repository root
include ../../tools/tools.mk

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/header
TESTS := $(shell sed -n "s/^TESTS = //p" $(ROOT)/tb/Makefile)
RUN = $(SIMULATE) $(SIM_FILES) tb/files.f tests/header/header_latency.sv $(SIM_TOP) gisors_cabac_tb +period_ns=1.25

.PHONY: all fault $(TESTS)

ifeq ($(TESTS),)
$(error no TESTS line in tb/Makefile)
endif

all: $(TESTS)
	@cat $(foreach test,$(TESTS),$(BUILD)/$(test).header) | \
	  awk '{ slices += $$3; if ($$5 > worst) worst = $$5 } END { printf "header AW: %d slices, worst %d cycles after the last done\n", slices, worst; if (slices == 0) exit 1 }'

$(BUILD):
	mkdir -p $@

$(TESTS): | $(BUILD)
	cd $(ROOT) && $(RUN) +test=$@ $(if $(filter backpressure,$@),+seed=1) > $(BUILD)/$@.log 2>&1 \
	  || { tail -20 $(BUILD)/$@.log; exit 1; }
	grep -q "^BENCH PASS" $(BUILD)/$@.log
	grep "^HEADER" $(BUILD)/$@.log > $(BUILD)/$@.header

# A limit of one cycle must fail the header run
fault: | $(BUILD)
	cd $(ROOT) && ! $(RUN) +test=header +header_limit=1 > $(BUILD)/fault.log 2>&1
	grep -q "header AW [0-9]* cycles after the last done, limit 1" $(BUILD)/fault.log
