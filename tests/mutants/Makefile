# Own proofs that the tile's surviving mutants change no port: see README.rst

include ../../tools/tools.mk

ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/mutants
# Each sequential proof gets this long, in seconds, before it counts as undecided
WALL ?= 1800

PROOF = cd $(ROOT) && $(MUTANT_PROOF) --wall $(WALL)

.PHONY: all plant proof-5 proof-9 proof-20 proof-27 proof-29 proof-packer_inputs

all: proof-5 proof-9 proof-20 proof-27 proof-29 proof-packer_inputs
	@grep -h "PROVED\|FAIL" $(OUT)/*.txt

proof-5:
	mkdir -p $(OUT)
	$(PROOF) --name 5 --patch tests/mutants/patches/5.patch --top mem_fifo_128x64 --files tests/mutants/mem_fifo.f \
	  --srams models --out $(OUT)/5 > $(OUT)/5.txt; status=$$?; cat $(OUT)/5.txt; exit $$status

proof-9:
	mkdir -p $(OUT)
	$(PROOF) --name 9 --patch tests/mutants/patches/9.patch --top tile_ctx_state --files tests/mutants/ctx_state.f \
	  --srams models --edges both --out $(OUT)/9 > $(OUT)/9.txt; status=$$?; cat $(OUT)/9.txt; exit $$status

proof-20:
	mkdir -p $(OUT)
	$(PROOF) --name 20 --patch tests/mutants/patches/20.patch --top coder_masked --files tests/mutants/coder_masked.f \
	  --srams boxes --out $(OUT)/20 > $(OUT)/20.txt; status=$$?; cat $(OUT)/20.txt; exit $$status

proof-27:
	mkdir -p $(OUT)
	$(PROOF) --name 27 --patch tests/mutants/patches/27.patch --top tile_bit_packer --files tests/mutants/bit_packer.f \
	  --srams boxes --out $(OUT)/27 > $(OUT)/27.txt; status=$$?; cat $(OUT)/27.txt; exit $$status

proof-29:
	mkdir -p $(OUT)
	$(PROOF) --name 29 --patch tests/mutants/patches/29.patch --top tile_substream_writer \
	  --files tests/mutants/substream_writer.f --srams models --out $(OUT)/29 > $(OUT)/29.txt; status=$$?; cat $(OUT)/29.txt; exit $$status

# The packer takes the coder's outputs only with ac_valid, which the boundary of mutant 20 relies on
proof-packer_inputs:
	mkdir -p $(OUT)
	$(PROOF) --name packer_inputs --patch tests/mutants/patches/packer_inputs.patch --top tile_bit_packer \
	  --files tests/mutants/bit_packer.f --srams boxes --out $(OUT)/packer_inputs > $(OUT)/packer_inputs.txt; status=$$?; cat $(OUT)/packer_inputs.txt; exit $$status

# Mutant 0 of the draw, which the testbench catches, must fail with a trace
plant:
	mkdir -p $(OUT)
	$(PROOF) --name plant --patch tests/mutants/patches/plant.patch --top coder_masked \
	  --files tests/mutants/coder_masked.f --srams boxes --out $(OUT)/plant > $(OUT)/plant.txt; \
	  status=$$?; cat $(OUT)/plant.txt; test $$status -ne 0
	grep -q "mode reset: exit 1 .*NOT-EQUIVALENT" $(OUT)/plant.txt
	grep -q "from zeros: exit 1 .*NOT-EQUIVALENT" $(OUT)/plant.txt
	test -s $(OUT)/plant/proof/reset.vcd
