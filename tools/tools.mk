# Tool commands, included by the Makefile and the unit tests' makefiles

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Simulation
SIM_THREADS ?= 2
SIMULATE = poppy sim --threads $(SIM_THREADS)
VERILATE = poppy verilate

# Synthesis, words key=value (see synth.tcl)
SYNTH_THREADS ?= 4
SYNTHESIZE = TMPDIR=/tmp gatesyn $(TOOLS_DIR)/synth.tcl threads=$(SYNTH_THREADS)

# Equivalence of a netlist against the RTL
EQUIV_THREADS ?= 4
EQUIVALENCE = python3 $(TOOLS_DIR)/equivalence.py --threads $(EQUIV_THREADS)

# Place and route: the OpenROAD flow scripts, run by the router
FLOW_THREADS ?= 8
ROUTER_EXE := $(shell command -v laypnr)
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(FLOW_THREADS)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The bound leaves room under the
# top's 100 ps across the tiles for routing.
export ROUTER_CTS_ARGS = -max_skew 60

# Scripted steps on a layout database, in the router's Tcl
ROUTER = $(ROUTER_EXE) -threads $(FLOW_THREADS) -exit -no_init

# The simulator's own spellings of a file list, the testbench's top module, a
# cell library read for its modules alone, and timing checks off
SIM_FILES = -f
SIM_TOP = --top
SIM_LIBRARY = -v
SIM_NO_TIMING = +nospecify
export SIM_FILES SIM_TOP SIM_LIBRARY SIM_NO_TIMING

# The simulator's option for a module whose registers start from random two-state values (a seed of its
# own) in place of X: $(call SIM_RANDOM_STATE,SEED,MODULE)
SIM_RANDOM_STATE = --two-state=random:$1 --two-state-module $2

# Proofs of the tile's surviving mutants: sequential equivalence from reset, and from zeros by the open tools
MUTANT_PROOF = FLOW_HOME=$(FLOW_HOME) python3 $(TOOLS_DIR)/mutant_proof.py --threads $(EQUIV_THREADS)

# The router's options for the post-route ECO (flow/common/eco.tcl): repair only the hold ends that miss the
# margin, since it otherwise pads those that meet it, and move no placed cell
export ROUTER_ECO_ARGS = -hold_missed_only -skip_cell_moves

# Combinational logic mapped onto the cells of the given Liberty files alone (the spare kinds of a metal-only
# ECO): $(call MAP_GATES,TOP,LIBERTY FILES,NETLIST,SOURCES,SDC)
MAP_GATES = TMPDIR=/tmp gatesyn --threads 1 --same-polarity --top $1 $(foreach lib,$2,--lib $(lib)) --sdc $5 -o $3 $4
