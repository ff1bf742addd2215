# Release 1.2's change, the sof line error made in metal on release 1.1's routed partition, with its own checks.
# The layouts are now built from sources that hold the change, so the Makefile no longer includes this file;
# its targets run as written at commit c3dd1da, where flow/eco.mk and scripts/checks.mk held them.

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

# The spare check on a copy of the released partition with one more spare taken, which must fail on the nor2
# reach, and on the partition as released, whose verdict must not name nor2
# Release 1.2 took spare07_nor2_0, so spare07_nor2_1 is the only nor2 within 200 um of the logic at y = 353 um
# north of cluster spare07, and without it the nearest nor2 (spare08_nor2_0) lies 260 um from that logic.
SPARES_TAKEN_SOURCE ?= $(RELEASE_CHANNEL)/final.def
SPARES_TAKEN_OUT = $(CHECKS_OUT)/spares_taken
.PHONY: check-spares-fails
check-spares-fails:
	@test -s $(SPARES_TAKEN_SOURCE) || { echo "spares: no layout $(SPARES_TAKEN_SOURCE), run make release first"; exit 1; }
	@mkdir -p $(SPARES_TAKEN_OUT)
	python3 scripts/take_spares.py $(SPARES_TAKEN_SOURCE) $(SPARES_TAKEN_OUT)/final.def --net _02606_ spare07_nor2_1
	@failed=0; \
	for pair in released:$(SPARES_TAKEN_SOURCE) taken:$(SPARES_TAKEN_OUT)/final.def; do \
	  IFS=: read name def <<< "$$pair"; \
	  status=0; \
	  python3 scripts/spare_report.py --limit $(SPARE_REACH) $$def $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    > $(SPARES_TAKEN_OUT)/check_$$name.log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^spare_report: (PASS|FAIL)' $(SPARES_TAKEN_OUT)/check_$$name.log | tail -1); \
	  echo "$$name: exit $$status, $$verdict"; \
	  names_nor2=0; grep -qE '^spare_report: FAIL, reach over [0-9]+ um for ([a-z0-9]+ )*nor2[ ,]' <<< "$$verdict" && names_nor2=1; \
	  if [ $$name = taken ] && { [ $$status -ne 1 ] || [ $$names_nor2 -ne 1 ]; }; then failed=1; fi; \
	  if [ $$name = released ] && { [ -z "$$verdict" ] || [ $$status -gt 1 ] || [ $$names_nor2 -ne 0 ]; }; then failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "spares_fails: PASS, the check failed the nor2 reach once spare07_nor2_1 was taken"; \
	else echo "spares_fails: FAIL, the check passed or broke on the copy, or failed nor2 on the released layout"; exit 1; fi


RELEASE_CHECKS = CHANNEL_OUT=$(RELEASE_CHANNEL) ENGINE_GDS_OUT=$(RELEASE_ENGINE)/final.gds \
  XSTATE_RTL="$(RELEASE_ENGINE_RTL)"

# The own checks on the released layouts, and the change's timing, a corner a session, against sign-off's
.PHONY: release-own-checks
release-own-checks:
	@failed=""; open=""; \
	$(call verdicts,own-checks $(RELEASE_CHECKS)); \
	$(call verdicts,check-eco-timing); \
	if [ -n "$$failed" ]; then echo "release-own-checks: FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "release-own-checks: OPEN in signoff/pending:$$open"; exit 0; fi; \
	echo "release-own-checks: PASS"

ECO_TIMING_TOLERANCE ?= 0.05
.PHONY: check-eco-timing
check-eco-timing:
	$(call own_check,eco_timing_channel,$(PYTHON_EXE) scripts/eco_timing.py $(RELEASE_TIMING)/scaler_channel/*.log \
	  --signoff $(SIGNOFF_OUT)/scaler_channel/report.json --tolerance $(ECO_TIMING_TOLERANCE))
	$(call own_check,eco_timing_engine,$(PYTHON_EXE) scripts/eco_timing.py $(RELEASE_TIMING)/scaler_engine/*.log \
	  --signoff $(SIGNOFF_OUT)/scaler_engine/report.json --tolerance $(ECO_TIMING_TOLERANCE))

