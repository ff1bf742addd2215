# Tool commands of the flow; the rest of the Makefile names only these variables

THREADS ?= 4

# Synthesis: $(call SYNTH_RUN,RECORD) with the settings in the environment
SYNTH       ?= gatesyn
SYNTH_FLAGS ?=
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN    = SYNTH_THREADS=$(THREADS) $(SYNTH) --run-record $(1) $(SYNTH_FLAGS) $(SYNTH_SCRIPT)
SYNTH_DONT_USE ?= sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap* sg13g2_fill*

# Place and route: $(call PNR_RUN,SCRIPT,LOG)
PNR       ?= laypnr
PNR_FLAGS ?=
PNR_RUN    = $(PNR) -threads $(THREADS) -no_splash -no_init -exit $(PNR_FLAGS) -log $(2) $(1)

# Pictures and reading DEF in the open tool
OPENROAD     ?= openroad
PICTURE_RUN   = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1

# Simulation and equivalence
SIM   ?= poppy
EQUIV ?= eqcheck
include tools/equiv.mk

# GDS merge in KLayout's Python module
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_RUN     = $(GDS_PYTHON) $(1)
