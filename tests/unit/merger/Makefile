# Unit tests of the merger and the AXI4 writer: at the package's bypass lanes (eight, two read lanes),
# and at eight and at two (one read lane) from copies of the package with the sizing parameter set
include ../../../tools/tools.mk

TESTS = basic zeros overflow prefix stalls axi_error reset throughput one_tile w_first axi_reset
SEED ?= 1
BUILD = ../../../build/unit_merger2
PACKAGE = ../../../rtl/cabac_pkg.sv
PACKAGE_8 = $(BUILD)/cabac_pkg.sv
PACKAGE_2 = $(BUILD)/lanes2/cabac_pkg.sv

.PHONY: all lanes4 lanes8 lanes2 $(TESTS) $(TESTS:%=%_lanes8) $(TESTS:%=%_lanes2)

all: lanes4 lanes8 lanes2

lanes4: $(TESTS)

lanes8: $(TESTS:%=%_lanes8)

lanes2: $(TESTS:%=%_lanes2)

$(TESTS):
	$(SIMULATE) $(PACKAGE) $(SIM_FILES) files.f $(SIM_TOP) tb_merger +test=$@ +seed=$(SEED)

$(TESTS:%=%_lanes8): $(PACKAGE_8)
	$(SIMULATE) $(PACKAGE_8) $(SIM_FILES) files.f $(SIM_TOP) tb_merger +test=$(@:%_lanes8=%) +seed=$(SEED)

$(TESTS:%=%_lanes2): $(PACKAGE_2)
	$(SIMULATE) $(PACKAGE_2) $(SIM_FILES) files.f $(SIM_TOP) tb_merger +test=$(@:%_lanes2=%) +seed=$(SEED)

# Copies of the package with the sizing parameter at eight and at two
$(PACKAGE_8): $(PACKAGE)
	mkdir -p $(BUILD)
	sed 's/parameter int BYPASS_LANES = [0-9]*;/parameter int BYPASS_LANES = 8;/' $< > $@
	grep -q 'parameter int BYPASS_LANES = 8;' $@

$(PACKAGE_2): $(PACKAGE)
	mkdir -p $(dir $@)
	sed 's/parameter int BYPASS_LANES = [0-9]*;/parameter int BYPASS_LANES = 2;/' $< > $@
	grep -q 'parameter int BYPASS_LANES = 2;' $@
