# Unit tests of the top control units
include ../../../tools/tools.mk

TESTS = regs regs_random power_ctrl syntax_spine

.PHONY: all $(TESTS)

all: $(TESTS)

regs:
	$(SIMULATE) $(SIM_FILES) files_regs.f $(SIM_TOP) tb_top_regs

# The same bench with the register port's flops powered up at random, for the ports at power-on
regs_random:
	for seed in 1 2; do \
	  $(SIMULATE) $(call SIM_RANDOM_STATE,$$seed,top_regs) $(SIM_FILES) files_regs.f $(SIM_TOP) tb_top_regs || exit 1; \
	done

power_ctrl:
	$(SIMULATE) $(SIM_FILES) files_power_ctrl.f $(SIM_TOP) tb_top_power_ctrl

syntax_spine:
	$(SIMULATE) $(SIM_FILES) files_syntax_spine.f $(SIM_TOP) tb_top_syntax_spine
