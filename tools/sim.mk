# Simulator commands of the project's own checks, called as make -f tools/sim.mk RULE VARIABLE=...

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

SIM_TOP     ?=
SIM_FILES   ?=
SIM_DEFINES ?=
SIM_DIR     ?=
SIM_SEED    ?= 1
# Time unit of files that set none, include folders and the bench's plusargs
SIM_TIMESCALE ?=
SIM_INCLUDES  ?=
SIM_PLUSARGS  ?=

.PHONY: sim-four-state sim-gates sim-settings

sim-settings:
	@test -n "$(SIM_TOP)" -a -n "$(SIM_FILES)" -a -n "$(SIM_DIR)" || { echo "sim: SIM_TOP, SIM_FILES and SIM_DIR must be set"; exit 2; }
	@mkdir -p $(SIM_DIR)

# Four-state run of a testbench; the kit's cell models run without their specify blocks.
# The run exits non-zero on $error or a failed assertion.
sim-four-state: sim-settings
	$(SIM) sim --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(THREADS) -nospecify \
	  $(if $(SIM_TIMESCALE),--timescale $(SIM_TIMESCALE)) $(addprefix -I ,$(SIM_INCLUDES)) \
	  $(addprefix -D,$(SIM_DEFINES)) $(SIM_FILES) $(SIM_PLUSARGS)

# Two-state compiled run of a gate-level netlist, started from random register values, in the
# simulator's compiled mode.
# Event-driven runs of a netlist with a zero-delay clock tree lose bits to races, so this one is cycle-based.
GATE_SIM       ?= $(SIM) verilate
GATE_SIM_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique -O1 --output-split 20000
sim-gates: sim-settings
	$(GATE_SIM) $(GATE_SIM_FLAGS) -j $(THREADS) --top-module $(SIM_TOP) --Mdir $(SIM_DIR)/obj \
	  $(addprefix -D,$(SIM_DEFINES)) $(SIM_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/build.log; exit 1; }
	$(SIM_DIR)/obj/V$(SIM_TOP) +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)
