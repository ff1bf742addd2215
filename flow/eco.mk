# Metal-only changes of the routed levels on their spare cells, and the trial changes that qualify the stage.
# make eco-channel ECO_CHANGE=FILE writes build/scaler_channel/eco/NAME/, NAME being the file's stem.

include tools/eco_equiv.mk

.PHONY: eco-channel eco-engine eco-trial-channel eco-trial-engine eco-metal-only-fails

ECO_CHANGE ?=
ECO_NAME ?= $(basename $(notdir $(ECO_CHANGE)))
PYTHON_EXE ?= python3

# Bases: the levels' finished layouts, and for the top the partition's views and GDS
ECO_CHANNEL_BASE ?= $(CHANNEL)
ECO_ENGINE_BASE ?= $(ENGINE)
ECO_ENGINE_VIEWS ?= $(ENGINE_VIEWS)
ECO_ENGINE_PARTITION_GDS ?= $(ENGINE_PARTITION_GDS)

ECO_CHANNEL_ENV = PLATFORM_DIR=$(PLATFORM) FLOW_DIR=$(ROOT)/flow FLOW_SETTINGS=$(ROOT)/flow/scaler_channel/settings.tcl \
  FLOW_SDC=$(abspath $(CHANNEL_SDC))
ECO_ENGINE_ENV = PLATFORM_DIR=$(PLATFORM) FLOW_DIR=$(ROOT)/flow FLOW_SETTINGS=$(ROOT)/flow/scaler_engine/settings.tcl \
  FLOW_SDC=$(abspath $(ENGINE_SDC)) FLOW_BLOCK_VIEWS=$(abspath $(ECO_ENGINE_VIEWS))

ECO_ENGINE_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(ECO_ENGINE_VIEWS))/scaler_channel.lef
ECO_ENGINE_GDS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(patsubst %,$(PLATFORM)/gds/%.gds,$(MACROS)) $(abspath $(ECO_ENGINE_PARTITION_GDS))

# Stage: $(call eco_stage,LEVEL,BASE,OUT,ENVIRONMENT,LEFS,GDS)
# The change file is copied beside the results, which never go over the base's.
define eco_stage
	@test -n "$(ECO_CHANGE)" || { echo "eco: name the change, ECO_CHANGE=FILE"; exit 1; }
	@test -f "$(ECO_CHANGE)" -a -r "$(ECO_CHANGE)" -a -n "$(ECO_NAME)" || { echo "eco: $(ECO_CHANGE) is no change file"; exit 1; }
	@for file in final.odb final.def final.spef final.v final.gds; do \
	  test -s $(2)/$$file || { echo "eco: the base $(2)/$$file is missing"; exit 1; }; done
	rm -rf $(3)
	@mkdir -p $(3)/logs
	@date +%s > $(3)/logs/start
	cp $(ECO_CHANGE) $(3)/change.txt
	$(4) ECO_BASE=$(abspath $(2)) ECO_CHANGE=$(abspath $(3))/change.txt FLOW_OUT=$(abspath $(3)) \
	  $(call PNR_RUN,$(ROOT)/flow/$(1)/eco.tcl,$(abspath $(3))/logs/eco.log) > /dev/null 2>&1 \
	  || { grep -v '^read ' $(3)/logs/eco.log | tail -30; exit 1; }
	@grep -E '^eco' $(3)/logs/eco.log
	$(call GDS_RUN,$(ROOT)/flow/common/gds.py) $(3)/final.def $(3)/final.gds $(PLATFORM)/sg13g2.map $(5) -- $(6) \
	  > $(3)/logs/gds.log 2>&1 || { tail -20 $(3)/logs/gds.log; exit 1; }
	@cat $(3)/logs/gds.log
	bash scripts/check_withdrawn.sh $(3)/final.v $(3)/final.gds
	@echo "eco: $(1) change $(notdir $(3)) took $$(( $$(date +%s) - $$(cat $(3)/logs/start) )) s"
endef

eco-channel: $(ECO_CHANNEL_BASE)/final.gds
	$(call eco_stage,scaler_channel,$(ECO_CHANNEL_BASE),$(ECO_CHANNEL_BASE)/eco/$(ECO_NAME),$(ECO_CHANNEL_ENV),$(CHANNEL_LEFS),$(CHANNEL_GDS))

eco-engine: $(ECO_ENGINE_BASE)/final.gds $(ECO_ENGINE_VIEWS)/scaler_channel.lef $(ECO_ENGINE_PARTITION_GDS)
	$(call eco_stage,scaler_engine,$(ECO_ENGINE_BASE),$(ECO_ENGINE_BASE)/eco/$(ECO_NAME),$(ECO_ENGINE_ENV),$(ECO_ENGINE_LEFS),$(ECO_ENGINE_GDS))

# Metal-only check, with the layers that the change may touch: $(call eco_metal_only,BASE,OUT,LAYERS)
ECO_CHANNEL_LAYERS := Metal1-Metal5,Via1-Via4
ECO_ENGINE_LAYERS := Metal1-Metal5,Via1-Via4,TopVia1,TopMetal1
define eco_metal_only
	$(PYTHON_EXE) scripts/metal_only.py check $(1)/final.gds $(1)/final.def $(2)/final.gds $(2)/final.def \
	  --map $(PLATFORM)/sg13g2.map --layers $(PLATFORM)/sg13g2.lyp --changed-layers-only $(3) \
	  > $(2)/logs/metal_only.log 2>&1 || { cat $(2)/logs/metal_only.log; exit 1; }
	@grep -E '^(layer|changed layers|components|nets|metal_only)' $(2)/logs/metal_only.log
endef

# Worst slacks at each corner, in a session of its own, on the nominal extraction scaled as sign-off scales it and
# the functional mode's constraints: $(call corner_timing,LEVEL,DEF,SPEF,LABEL,CORNER,ENVIRONMENT,PINS,OUT).
# The open timer reads the DEF here, as sign-off does: the router's own timer took the port budgets' reference
# arrivals as early ones and read the partition's setup 114 ps under sign-off's (run record r11).
ECO_TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
define corner_timing
	@mkdir -p $(8)
	awk -v scale=$(call rc_scale,$(5)) '!done && /^\*C_UNIT / { $$2 = $$2 * scale; done = 1 } { print } END { exit !done }' \
	  $(3) > $(8)/$(1)_$(4)_$(5).spef
	$(6) TIMING_CORNER=$(5) TIMING_LABEL=$(4) TIMING_DB=$(abspath $(2)) TIMING_SPEF=$(abspath $(8))/$(1)_$(4)_$(5).spef \
	  TIMING_SDC=$(ROOT)/constraints/$(1).func.sdc $(if $(7),TIMING_PINS='$(7)') \
	  $(HANDOFF_OPENROAD_RUN) $(ROOT)/flow/common/eco_timing.tcl > $(8)/$(1)_$(4)_$(5).log 2>&1 \
	  || { grep -v '^\[INFO' $(8)/$(1)_$(4)_$(5).log | tail -20; exit 1; }
	@rm -f $(8)/$(1)_$(4)_$(5).spef
endef

define newline


endef

# Trials: stage, metal-only check, equivalence with the base netlist in functional mode, and timing
ECO_TRIAL_CHANNEL := tests/cases/eco_trial_channel.txt
ECO_TRIAL_ENGINE := tests/cases/eco_trial_engine.txt
ECO_TRIAL_CHANNEL_OUT = $(ECO_CHANNEL_BASE)/eco/$(basename $(notdir $(ECO_TRIAL_CHANNEL)))
ECO_TRIAL_ENGINE_OUT = $(ECO_ENGINE_BASE)/eco/$(basename $(notdir $(ECO_TRIAL_ENGINE)))

ECO_EQUIV_CONSTANTS ?= scan_en=0 scan_mode=0
ECO_EQUIV_REMOVED ?= scan_out
ECO_CHANNEL_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib)
ECO_ENGINE_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_ENGINE_VIEWS)/scaler_channel_slow_1p08V_125C.lib

eco-trial-channel:
	$(MAKE) --no-print-directory eco-channel ECO_CHANGE=$(ECO_TRIAL_CHANNEL)
	@grep -q '^eco route: 0 router markers, 0 antenna violations' $(ECO_TRIAL_CHANNEL_OUT)/logs/eco.log \
	  || { echo "eco_route: FAIL, the trial left router markers or antenna violations"; exit 1; }
	$(call eco_metal_only,$(ECO_CHANNEL_BASE),$(ECO_TRIAL_CHANNEL_OUT),$(ECO_CHANNEL_LAYERS))
	$(call ECO_EQUIV_RUN,$(ECO_TRIAL_CHANNEL_OUT)/equiv,scaler_channel,$(ECO_CHANNEL_BASE)/final.v,$(ECO_TRIAL_CHANNEL_OUT)/final.v,$(ECO_CHANNEL_LIBS),clk_core,$(ECO_EQUIV_CONSTANTS),$(ECO_EQUIV_REMOVED))
	$(foreach corner,$(ECO_TIMING_CORNERS),$(foreach side,base:$(ECO_CHANNEL_BASE) change:$(ECO_TRIAL_CHANNEL_OUT),\
	  $(call corner_timing,scaler_channel,$(word 2,$(subst :, ,$(side)))/final.def,$(word 2,$(subst :, ,$(side)))/final.spef,$(word 1,$(subst :, ,$(side))),$(corner),$(ECO_CHANNEL_ENV),,$(ECO_TRIAL_CHANNEL_OUT)/timing)$(newline)))
	$(PYTHON_EXE) scripts/eco_timing.py $(ECO_TRIAL_CHANNEL_OUT)/timing/*.log

eco-trial-engine:
	$(MAKE) --no-print-directory eco-engine ECO_CHANGE=$(ECO_TRIAL_ENGINE)
	@grep -q '^eco route: 0 router markers, 0 antenna violations' $(ECO_TRIAL_ENGINE_OUT)/logs/eco.log \
	  || { echo "eco_route: FAIL, the trial left router markers or antenna violations"; exit 1; }
	$(call eco_metal_only,$(ECO_ENGINE_BASE),$(ECO_TRIAL_ENGINE_OUT),$(ECO_ENGINE_LAYERS))
	$(call ECO_EQUIV_RUN,$(ECO_TRIAL_ENGINE_OUT)/equiv,scaler_engine,$(ECO_ENGINE_BASE)/final.v,$(ECO_TRIAL_ENGINE_OUT)/final.v,$(ECO_ENGINE_LIBS),clk_core clk_reg,$(ECO_EQUIV_CONSTANTS),$(ECO_EQUIV_REMOVED))
	$(foreach corner,$(ECO_TIMING_CORNERS),$(foreach side,base:$(ECO_ENGINE_BASE) change:$(ECO_TRIAL_ENGINE_OUT),\
	  $(call corner_timing,scaler_engine,$(word 2,$(subst :, ,$(side)))/final.def,$(word 2,$(subst :, ,$(side)))/final.spef,$(word 1,$(subst :, ,$(side))),$(corner),$(ECO_ENGINE_ENV),,$(ECO_TRIAL_ENGINE_OUT)/timing)$(newline)))
	$(PYTHON_EXE) scripts/eco_timing.py $(ECO_TRIAL_ENGINE_OUT)/timing/*.log

# The metal-only check must fail on the channel trial with one of its spare inverters moved by one site, in
# the GDS, in the DEF, and in both
ECO_MOVED = $(ECO_TRIAL_CHANNEL_OUT)/moved
eco-metal-only-fails:
	@test -s $(ECO_TRIAL_CHANNEL_OUT)/final.gds || { echo "eco: run make eco-trial-channel first"; exit 1; }
	@mkdir -p $(ECO_MOVED)
	@spare=$$(sed -n 's/^eco gate: first is \([^ ]*\) .*/\1/p' $(ECO_TRIAL_CHANNEL_OUT)/logs/eco.log); \
	  test -n "$$spare" || { echo "eco: the trial's log names no spare"; exit 1; }; \
	  $(PYTHON_EXE) scripts/metal_only.py move $(ECO_TRIAL_CHANNEL_OUT)/final.def $(ECO_TRIAL_CHANNEL_OUT)/final.gds \
	    $$spare 0.48 0 $(ECO_MOVED)/final.def $(ECO_MOVED)/final.gds
	@failed=0; \
	for pair in gds:$(ECO_MOVED)/final.gds:$(ECO_TRIAL_CHANNEL_OUT)/final.def def:$(ECO_TRIAL_CHANNEL_OUT)/final.gds:$(ECO_MOVED)/final.def \
	    both:$(ECO_MOVED)/final.gds:$(ECO_MOVED)/final.def; do \
	  IFS=: read name gds def <<< "$$pair"; \
	  status=0; \
	  $(PYTHON_EXE) scripts/metal_only.py check $(ECO_CHANNEL_BASE)/final.gds $(ECO_CHANNEL_BASE)/final.def $$gds $$def \
	    --map $(PLATFORM)/sg13g2.map --layers $(PLATFORM)/sg13g2.lyp --changed-layers-only $(ECO_CHANNEL_LAYERS) \
	    > $(ECO_MOVED)/check_$$name.log 2>&1 || status=$$?; \
	  verdict=$$(tail -1 $(ECO_MOVED)/check_$$name.log); \
	  echo "moved in $$name: exit $$status, $$verdict"; \
	  if [ $$status -ne 1 ] || ! grep -q '^metal_only: FAIL' <<< "$$verdict"; then failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "eco_metal_only_fails: PASS, the check failed on every moved copy"; \
	else echo "eco_metal_only_fails: FAIL, the check passed or broke on a moved copy"; exit 1; fi
