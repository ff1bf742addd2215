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

# Release change: the frozen design's RTL, model and testbench patched in a copy, its synthesis, the change
# file on the routed partition, the partition's views from the changed layout, and the top's GDS merged again
# with the changed partition. The top's own database stays as it is.
RELEASE_CHANGE := sof_line_error
RELEASE_SOURCE := eco/$(RELEASE_CHANGE)
RELEASE_BUILD := $(BUILD)/eco/$(RELEASE_CHANGE)
RELEASE_COPY := $(RELEASE_BUILD)/src
RELEASE_CHANNEL := $(CHANNEL)/eco/$(RELEASE_CHANGE)
RELEASE_ENGINE := $(ENGINE)/eco/$(RELEASE_CHANGE)
RELEASE_VIEWS := $(RELEASE_CHANNEL)/views
RELEASE_COPIED := rtl model tb tests/cases designs

.PHONY: release-source release-synth release-channel release-views release-engine release-timing release-checks

# Patched copy, with design descriptions that name its files
release-source: $(RELEASE_COPY)/done

$(RELEASE_BUILD)/source.inputs: FORCE
	$(call stage_inputs,$(shell find $(RELEASE_COPIED) -type f | sort) $(RELEASE_SOURCE)/source.patch scripts/eco_designs.py)

$(RELEASE_COPY)/done: $(RELEASE_BUILD)/source.inputs
	rm -rf $(RELEASE_COPY)
	@mkdir -p $(RELEASE_COPY)
	cp -r --parents $(RELEASE_COPIED) $(RELEASE_COPY)
	patch -p1 --no-backup-if-mismatch -d $(RELEASE_COPY) < $(RELEASE_SOURCE)/source.patch
	@for level in scaler_channel scaler_engine; do \
	  python3 scripts/eco_designs.py $(RELEASE_COPY)/designs/$$level.json $(RELEASE_COPY) $(RELEASE_BUILD)/$$level.json || exit 1; \
	done
	cp $< $@

RELEASE_ENGINE_RTL = $(sort $(wildcard $(RELEASE_COPY)/rtl/*.sv))
RELEASE_CHANNEL_RTL = $(filter-out $(patsubst %,$(RELEASE_COPY)/rtl/%.sv,$(ENGINE_UNITS)),$(RELEASE_ENGINE_RTL))

# Synthesis of the patched RTL at both levels, which the equivalence checks read
release-synth: $(RELEASE_BUILD)/scaler_channel/synth.v $(RELEASE_BUILD)/scaler_engine/synth.v

ifeq ($(filter $(RELEASE_BUILD)/%,$(CHANNEL) $(ENGINE)),)
$(RELEASE_BUILD)/scaler_channel/synth.v: $(RELEASE_COPY)/done
	$(MAKE) --no-print-directory CHANNEL=$(RELEASE_BUILD)/scaler_channel CHANNEL_RTL="$(RELEASE_CHANNEL_RTL)" \
	  $(RELEASE_BUILD)/scaler_channel/synth/synth.v
	cp $(RELEASE_BUILD)/scaler_channel/synth/synth.v $@

$(RELEASE_BUILD)/scaler_engine/synth.v: $(RELEASE_COPY)/done
	$(MAKE) --no-print-directory ENGINE=$(RELEASE_BUILD)/scaler_engine ENGINE_RTL="$(RELEASE_ENGINE_RTL)" \
	  $(RELEASE_BUILD)/scaler_engine/synth/synth.v
	cp $(RELEASE_BUILD)/scaler_engine/synth/synth.v $@
endif

# The change on the routed partition, done again when the change file, the base or the stage's scripts change
release-channel: $(RELEASE_CHANNEL)/final.gds

$(CHANNEL)/eco/$(RELEASE_CHANGE).inputs: $(CHANNEL)/final.gds FORCE
	$(call stage_inputs,$(RELEASE_SOURCE)/change.txt $(CHANNEL)/final.def $(CHANNEL)/final.spef $(CHANNEL_SDC) $(CHANNEL_FLOW) \
	  flow/common/eco.tcl flow/scaler_channel/eco.tcl flow/common/gds.py tools/tools.mk)

$(RELEASE_CHANNEL)/final.gds: $(CHANNEL)/eco/$(RELEASE_CHANGE).inputs
	$(MAKE) --no-print-directory eco-channel ECO_CHANGE=$(RELEASE_SOURCE)/change.txt ECO_NAME=$(RELEASE_CHANGE)
	@grep -q '^eco route: 0 router markers, 0 antenna violations' $(RELEASE_CHANNEL)/logs/eco.log \
	  || { echo "eco_route: FAIL, the change left router markers or antenna violations"; exit 1; }

# Partition views of the changed layout, each corner in a session of its own as for the base; the abstract must
# equal the base's, pins and obstructions alike
release-views: $(RELEASE_VIEWS)/scaler_channel.lef $(patsubst %,$(RELEASE_VIEWS)/scaler_channel_%.lib,$(VIEW_CORNERS))
	cmp $(VIEWS)/scaler_channel.lef $(RELEASE_VIEWS)/scaler_channel.lef \
	  && echo "abstract: PASS, the changed partition's abstract equals the base's byte for byte" \
	  || { echo "abstract: FAIL, the changed partition's abstract differs from the base's"; exit 1; }

.SECONDARY: $(patsubst %,$(RELEASE_VIEWS)/final_%.spef,$(VIEW_CORNERS))
$(RELEASE_VIEWS)/final_%.spef: $(RELEASE_CHANNEL)/final.gds
	@mkdir -p $(@D)
	$(call scaled_spef,$(RELEASE_CHANNEL)/final.spef,$*)

$(RELEASE_VIEWS)/scaler_channel_%.lib: $(VIEWS)/scaler_channel.views.sdc $(RELEASE_VIEWS)/final_%.spef
	$(CHANNEL_ENV) FLOW_OUT=$(abspath $(RELEASE_CHANNEL)) VIEW_CORNER=$* VIEW_OUT=$(abspath $(RELEASE_VIEWS)) \
	  VIEW_SDC=$(abspath $<) VIEW_SPEF=$(abspath $(word 2,$^)) $(if $(filter slow_1p08V_125C,$*),VIEW_ABSTRACT=1) \
	  $(call PNR_RUN,$(ROOT)/flow/scaler_channel/views.tcl,$(abspath $(RELEASE_VIEWS))/views_$*.log) > /dev/null 2>&1 \
	  || { grep -v '^read ' $(RELEASE_VIEWS)/views_$*.log | tail -30; exit 1; }
	test -s $@

$(RELEASE_VIEWS)/scaler_channel.lef: $(RELEASE_VIEWS)/scaler_channel_slow_1p08V_125C.lib
	test -s $@

# The top's GDS merged again with the changed partition. The top's DEF is release 1.1's, whose digest the
# change names.
release-engine: $(RELEASE_ENGINE)/final.gds

$(RELEASE_ENGINE)/final.gds: $(ENGINE)/final.gds $(RELEASE_CHANNEL)/final.gds $(RELEASE_VIEWS)/scaler_channel.lef $(RELEASE_SOURCE)/base.sha256
	@mkdir -p $(RELEASE_ENGINE)/logs
	cd $(BUILD) && sha256sum --check --strict $(ROOT)/$(RELEASE_SOURCE)/base.sha256 \
	  || { echo "eco: a base layout differs from the one that the change was made on"; exit 1; }
	$(call GDS_RUN,$(ROOT)/flow/common/gds.py) $(ENGINE)/final.def $@ $(PLATFORM)/sg13g2.map \
	  $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(RELEASE_VIEWS))/scaler_channel.lef -- \
	  $(PLATFORM)/gds/sg13g2_stdcell.gds $(patsubst %,$(PLATFORM)/gds/%.gds,$(MACROS)) $(abspath $(RELEASE_CHANNEL))/final.gds \
	  > $(RELEASE_ENGINE)/logs/gds.log 2>&1 || { tail -20 $(RELEASE_ENGINE)/logs/gds.log; exit 1; }
	@cat $(RELEASE_ENGINE)/logs/gds.log
	bash scripts/check_withdrawn.sh $(ENGINE)/final.v $@

# Masks: the partition's change lies on its routing layers, and the merged top differs from release 1.1's only
# inside the partition outlines, on the same layers. The merged check must fail on a merge of the base partition.
.PHONY: release-masks release-masks-fail
MERGED_CHECK = $(PYTHON_EXE) scripts/metal_only.py merged $(ENGINE)/final.gds $(1) --def $(ENGINE)/final.def \
  --master scaler_channel --expect-layers $(RELEASE_CHANNEL)/logs/metal_only.log \
  --map $(PLATFORM)/sg13g2.map --layers $(PLATFORM)/sg13g2.lyp

release-masks: $(RELEASE_ENGINE)/final.gds
	$(call eco_metal_only,$(CHANNEL),$(RELEASE_CHANNEL),$(ECO_CHANNEL_LAYERS))
	$(call MERGED_CHECK,$(RELEASE_ENGINE)/final.gds) > $(RELEASE_ENGINE)/logs/metal_only_merged.log 2>&1 \
	  || { cat $(RELEASE_ENGINE)/logs/metal_only_merged.log; exit 1; }
	@grep -E '^(outlines|expected layers|layer|changed layers|metal_only)' $(RELEASE_ENGINE)/logs/metal_only_merged.log

release-masks-fail: $(RELEASE_ENGINE)/final.gds
	@test -s $(RELEASE_CHANNEL)/logs/metal_only.log || { echo "eco: run make release-masks first"; exit 1; }
	@status=0; $(call MERGED_CHECK,$(ENGINE)/final.gds) > $(RELEASE_ENGINE)/logs/metal_only_merged_base.log 2>&1 || status=$$?; \
	  verdict=$$(tail -1 $(RELEASE_ENGINE)/logs/metal_only_merged_base.log); \
	  echo "merge of the base partition: exit $$status, $$verdict"; \
	  if [ $$status -eq 1 ] && grep -q '^metal_only: FAIL' <<< "$$verdict"; then \
	    echo "release_masks_fail: PASS, the merged check failed on the top merged with the base partition"; \
	  else echo "release_masks_fail: FAIL, the merged check passed or broke on the base partition's merge"; exit 1; fi

# Timing of the base and the change at both levels and both corners, and the change's slack at the line-error
# register. The top takes the partitions by their views.
RELEASE_TIMING := $(RELEASE_BUILD)/timing
RELEASE_TIMING_PIN := u_chan_input.line_error$$_DFF_PN0_/D

release-timing: $(RELEASE_VIEWS)/scaler_channel.lef
	rm -rf $(RELEASE_TIMING)
	$(foreach corner,$(ECO_TIMING_CORNERS),\
	  $(call corner_timing,scaler_channel,$(CHANNEL)/final.def,$(CHANNEL)/final.spef,base,$(corner),$(CHANNEL_ENV),$(RELEASE_TIMING_PIN),$(RELEASE_TIMING)/scaler_channel)$(newline)\
	  $(call corner_timing,scaler_channel,$(RELEASE_CHANNEL)/final.def,$(RELEASE_CHANNEL)/final.spef,change,$(corner),$(CHANNEL_ENV),$(RELEASE_TIMING_PIN),$(RELEASE_TIMING)/scaler_channel)$(newline)\
	  $(call corner_timing,scaler_engine,$(ENGINE)/final.def,$(ENGINE)/final.spef,base,$(corner),$(ENGINE_ENV) FLOW_BLOCK_VIEWS=$(abspath $(VIEWS)),,$(RELEASE_TIMING)/scaler_engine)$(newline)\
	  $(call corner_timing,scaler_engine,$(ENGINE)/final.def,$(ENGINE)/final.spef,change,$(corner),$(ENGINE_ENV) FLOW_BLOCK_VIEWS=$(abspath $(RELEASE_VIEWS)),,$(RELEASE_TIMING)/scaler_engine)$(newline))
	$(PYTHON_EXE) scripts/eco_timing.py $(RELEASE_TIMING)/scaler_channel/*.log
	$(PYTHON_EXE) scripts/eco_timing.py $(RELEASE_TIMING)/scaler_engine/*.log

# Equivalence of the changed partition: with the patched RTL it must hold, with the unpatched RTL it must not,
# and against release 1.1's netlist the line-error register's data input must be the only point that differs
.PHONY: release-equiv release-equiv-patched release-equiv-unpatched release-equiv-paired
RELEASE_EQUIV := $(RELEASE_CHANNEL)/equiv
RELEASE_DIFFERING := u_chan_input.line_error$$_DFF_PN0_

release-equiv: release-equiv-patched release-equiv-unpatched release-equiv-paired

release-equiv-patched: $(RELEASE_CHANNEL)/final.gds $(RELEASE_BUILD)/scaler_channel/synth.v
	$(call EQUIV_RUN,$(RELEASE_EQUIV)/patched,scaler_channel,$(RELEASE_CHANNEL_RTL),$(RELEASE_CHANNEL)/final.v,$(RELEASE_BUILD)/scaler_channel/synth/stages,$(EQUIV_LIBS),clk_core,scan_en=0 scan_mode=0,scan_out)

release-equiv-unpatched: $(RELEASE_CHANNEL)/final.gds $(CHANNEL)/synth/synth.v
	@status=0; $(MAKE) --no-print-directory release-equiv-unpatched-run > $(RELEASE_EQUIV)-unpatched.log 2>&1 || status=$$?; \
	  grep -E 'equivalence:|NOT|Verdict' $(RELEASE_EQUIV)-unpatched.log | tail -3; \
	  if [ $$status -ne 0 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $(RELEASE_EQUIV)/unpatched/report.json; then \
	    echo "release_equiv_unpatched: PASS, the changed netlist is not equivalent to the unpatched RTL"; \
	  else echo "release_equiv_unpatched: FAIL, the job did not find the change (exit $$status)"; exit 1; fi

.PHONY: release-equiv-unpatched-run
release-equiv-unpatched-run:
	$(call EQUIV_RUN,$(RELEASE_EQUIV)/unpatched,scaler_channel,$(CHANNEL_RTL),$(RELEASE_CHANNEL)/final.v,$(CHANNEL)/synth/stages,$(EQUIV_LIBS),clk_core,scan_en=0 scan_mode=0,scan_out)

release-equiv-paired: $(RELEASE_CHANNEL)/final.gds
	@status=0; $(MAKE) --no-print-directory release-equiv-paired-run > $(RELEASE_EQUIV)-paired.log 2>&1 || status=$$?; \
	  grep -E 'eco_equivalence:' $(RELEASE_EQUIV)-paired.log; \
	  job=$$(sed -n 's/^eco_equivalence: .* exit \([0-9]*\).*/\1/p' $(RELEASE_EQUIV)-paired.log); \
	  python3 scripts/equiv_points.py $(RELEASE_EQUIV)/paired/report.json --only '$(RELEASE_DIFFERING)' --status $${job:-$$status}

.PHONY: release-equiv-paired-run
release-equiv-paired-run:
	$(call ECO_EQUIV_RUN,$(RELEASE_EQUIV)/paired,scaler_channel,$(CHANNEL)/final.v,$(RELEASE_CHANNEL)/final.v,$(ECO_CHANNEL_LIBS),clk_core,$(ECO_EQUIV_CONSTANTS),$(ECO_EQUIV_REMOVED))

# The whole change, from the patched copy to the checks of its layouts
.PHONY: release
release:
	$(MAKE) --no-print-directory release-source release-synth
	$(MAKE) --no-print-directory release-channel
	$(MAKE) --no-print-directory release-views
	$(MAKE) --no-print-directory release-engine
	$(MAKE) --no-print-directory release-masks
	$(MAKE) --no-print-directory release-masks-fail
	$(MAKE) --no-print-directory release-timing
	$(MAKE) --no-print-directory release-equiv
