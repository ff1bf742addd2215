# Hand-off views of both levels for chip integration

.PHONY: handoff views-engine handoff-compare handoff-sdc handoff-sdc-compare

RC_RULES = $(PLATFORM)/rcx_patterns.rules

# The base's layouts: the partition with its views, and the top
HANDOFF_CHANNEL ?= $(CHANNEL)
HANDOFF_CHANNEL_VIEWS ?= $(VIEWS)
HANDOFF_ENGINE_GDS ?= $(ENGINE)/final.gds
HANDOFF_CHANNEL_ENV = $(CHANNEL_ENV) FLOW_OUT=$(abspath $(HANDOFF_CHANNEL))
HANDOFF_ENGINE_ENV = $(ENGINE_ENV) FLOW_BLOCK_VIEWS=$(abspath $(HANDOFF_CHANNEL_VIEWS))

# Abstract and one timing model a corner of the routed top, each corner in a session of its own with the
# partitions by their own model of that corner
TOP_VIEWS ?= $(ENGINE)/views
TOP_VIEW_FILES = $(TOP_VIEWS)/scaler_engine.lef $(patsubst %,$(TOP_VIEWS)/scaler_engine_%.lib,$(VIEW_CORNERS))
PARTITION_VIEW_FILES = $(HANDOFF_CHANNEL_VIEWS)/scaler_channel.lef $(patsubst %,$(HANDOFF_CHANNEL_VIEWS)/scaler_channel_%.lib,$(VIEW_CORNERS))

views-engine: $(TOP_VIEW_FILES)

# As in the partition's views, the driving cells are left out, since they would count into every input arc,
# and the scan enable stays free, so that the chip can time it into the engine in shift mode
TOP_VIEW_SDC_DROPPED := -e '^set_driving_cell' -e '^set_case_analysis .*scan_en'

$(TOP_VIEWS)/views.inputs: $(HANDOFF_ENGINE_GDS) $(PARTITION_VIEW_FILES) FORCE
	$(call stage_inputs,$(ENGINE)/final.def $(ENGINE)/final.spef $(ENGINE_SDC) $(PARTITION_VIEW_FILES) $(ENGINE_FLOW) flow/scaler_engine/views.tcl tools/tools.mk,$(subst ',,$(TOP_VIEW_SDC_DROPPED)) $(SIGNOFF_RC_SCALES))

$(TOP_VIEWS)/scaler_engine.views.sdc: $(TOP_VIEWS)/views.inputs
	grep -v $(TOP_VIEW_SDC_DROPPED) $(ENGINE_SDC) > $@
	@if grep -q 'scan_en' $@; then echo "views: scan_en is still constrained in $@"; exit 1; fi

# The top's wires at each corner as sign-off times them, by the SPEF's capacitance unit
.SECONDARY: $(patsubst %,$(TOP_VIEWS)/final_%.spef,$(VIEW_CORNERS))
$(TOP_VIEWS)/final_%.spef: $(TOP_VIEWS)/views.inputs
	$(call scaled_spef,$(ENGINE)/final.spef,$*)

$(TOP_VIEWS)/scaler_engine_%.lib: $(TOP_VIEWS)/scaler_engine.views.sdc $(TOP_VIEWS)/final_%.spef
	@mkdir -p $(TOP_VIEWS)
	$(HANDOFF_ENGINE_ENV) VIEW_CORNER=$* VIEW_OUT=$(abspath $(TOP_VIEWS)) VIEW_SDC=$(abspath $<) VIEW_SPEF=$(abspath $(word 2,$^)) \
	  $(if $(filter slow_1p08V_125C,$*),VIEW_ABSTRACT=1) \
	  $(call PNR_RUN,$(ROOT)/flow/scaler_engine/views.tcl,$(abspath $(TOP_VIEWS))/views_$*.log) > /dev/null 2>&1 \
	  || { grep -v '^read ' $(TOP_VIEWS)/views_$*.log | tail -30; exit 1; }
	@grep '^abstract:' $(TOP_VIEWS)/views_$*.log || true
	test -s $@

$(TOP_VIEWS)/scaler_engine.lef: $(TOP_VIEWS)/scaler_engine_slow_1p08V_125C.lib
	test -s $@

# The engine's model timed against the routed top at the slow corner, under the same constraints and wires.
# The table gives each port's figure in both, and the target fails where they differ by more than the
# tolerance (%).
COMPARE_CORNER    := slow_1p08V_125C
COMPARE_MODEL     ?= $(TOP_VIEWS)/scaler_engine_$(COMPARE_CORNER).lib
COMPARE_TOLERANCE ?= 2
COMPARE_OUT       ?= $(TOP_VIEWS)/compare
COMPARE_ENV = $(HANDOFF_ENGINE_ENV) COMPARE_CORNER=$(COMPARE_CORNER) COMPARE_SDC=$(ROOT)/$(ENGINE_SDC) \
  COMPARE_SPEF=$(abspath $(TOP_VIEWS))/final_$(COMPARE_CORNER).spef COMPARE_ABSTRACT=$(abspath $(TOP_VIEWS))/scaler_engine.lef \
  COMPARE_MODEL=$(abspath $(COMPARE_MODEL)) COMPARE_FIGURES=$(abspath $(COMPARE_OUT))/routed_$(COMPARE_CORNER).txt \
  COMPARE_TOLERANCE=$(COMPARE_TOLERANCE)

handoff-compare: $(TOP_VIEW_FILES) $(TOP_VIEWS)/final_$(COMPARE_CORNER).spef
	@mkdir -p $(COMPARE_OUT)
	$(COMPARE_ENV) COMPARE_VIEW=routed $(call PNR_RUN,$(ROOT)/scripts/compare_views.tcl,$(abspath $(COMPARE_OUT))/routed.log) \
	  > /dev/null 2>&1 || { grep -v '^read ' $(COMPARE_OUT)/routed.log | tail -20; exit 1; }
	@$(COMPARE_ENV) COMPARE_VIEW=model $(call PNR_RUN,$(ROOT)/scripts/compare_views.tcl,$(abspath $(COMPARE_OUT))/model.log) \
	  > /dev/null 2>&1; status=$$?; \
	  sed -n '/^compare:/,$$p' $(COMPARE_OUT)/model.log | grep -v '^\['; \
	  grep -q '^compare: PASS' $(COMPARE_OUT)/model.log && [ $$status -eq 0 ] \
	  || { grep -q '^compare: FAIL' $(COMPARE_OUT)/model.log || grep -v '^read ' $(COMPARE_OUT)/model.log | tail -20; exit 1; }

# Stand-alone constraints of each level, mode and corner, with at_mean_arrival's reference pins written out, and
# their port slacks in a plain sta against the project's constraints in sign-off's kind of session
HANDOFF_SDC_MODES   := func shift
HANDOFF_SDC_CORNERS := $(VIEW_CORNERS)
HANDOFF_SDC_TOLERANCE_PS ?= 1
HANDOFF_SDC_NAMES = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(1).$(mode).$(corner).sdc))
STA ?= sta
HANDOFF_OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit

# The stand-alone session runs with an empty environment, in a folder of its own, and in a mount namespace in
# which an empty folder covers at_mean_arrival's
SIGNOFF_SDC_DIR := /opt/signoff
# $(call handoff_alone_run,FOLDER,SETTINGS)
handoff_alone_run = (rm -rf $(1) && mkdir -p $(1)/empty && cd $(1) && env -i PATH="$(PATH)" HOME=$(abspath $(1)) $(2) \
  unshare --mount --map-root-user sh -c 'if [ -e $(SIGNOFF_SDC_DIR) ]; then mount --bind $(abspath $(1))/empty $(SIGNOFF_SDC_DIR) || exit 1; fi; \
  exec $(STA) -no_init -no_splash -exit $(ROOT)/scripts/handoff_sdc_compare.tcl')

# Constraints of a level and mode: a speed grade's folder, where it has them, else the base's
HANDOFF_CONSTRAINTS ?= constraints
handoff_constraints = $(firstword $(wildcard $(HANDOFF_CONSTRAINTS)/$(1).$(2).sdc) constraints/$(1).$(2).sdc)

# Layout folder of each level, where its stand-alone constraints are made
HANDOFF_LEVEL_scaler_channel = $(CHANNEL)
HANDOFF_LEVEL_scaler_engine = $(ENGINE)

# $(call handoff_sdc_rules,LEVEL,MODE,CORNER,SETTINGS,LAYOUT,SPEF,OTHER INPUTS)
define handoff_sdc_rules
$(HANDOFF_LEVEL_$(1))/handoff_sdc/$(1).$(2).$(3).sdc: $(call handoff_constraints,$(1),$(2)) scripts/handoff_sdc.tcl $(5) $(6) $(7)
	@mkdir -p $$(@D)
	$$($(4)) HANDOFF_CORNER=$(3) HANDOFF_PROJECT_SDC=$$(ROOT)/$$< HANDOFF_SPEF=$$(abspath $(6)) HANDOFF_SDC=$$(abspath $$@) \
	  $$(HANDOFF_OPENROAD_RUN) $$(ROOT)/scripts/handoff_sdc.tcl > $$@.log 2>&1 || { grep -v '^\[INFO' $$@.log | tail -20; exit 1; }
	@grep '^handoff_sdc:' $$@.log

$(HANDOFF_LEVEL_$(1))/handoff_sdc/compare/$(1).$(2).$(3).reference: $(call handoff_constraints,$(1),$(2)) scripts/handoff_sdc_compare.tcl $(5) $(6) $(7)
	@mkdir -p $$(@D)
	$$($(4)) HANDOFF_ROLE=reference HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$$(ROOT)/$$< HANDOFF_SPEF=$$(abspath $(6)) \
	  HANDOFF_FIGURES=$$(abspath $$@) $$(HANDOFF_OPENROAD_RUN) $$(ROOT)/scripts/handoff_sdc_compare.tcl > $$@.log 2>&1 \
	  || { grep -v '^\[INFO' $$@.log | tail -20; exit 1; }

$(HANDOFF_LEVEL_$(1))/handoff_sdc/compare/$(1).$(2).$(3).sdc.pass: $(HANDOFF_LEVEL_$(1))/handoff_sdc/$(1).$(2).$(3).sdc \
  $(HANDOFF_LEVEL_$(1))/handoff_sdc/compare/$(1).$(2).$(3).reference scripts/handoff_sdc_compare.tcl
	@rm -f $$@
	@$$(call handoff_alone_run,$$(@:.sdc.pass=.run),$$($(4)) HANDOFF_ROLE=alone HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_SDC=$$(abspath $$<) HANDOFF_SPEF=$$(abspath $(6)) HANDOFF_FIGURES=$$(abspath $$(@:.sdc.pass=.alone)) \
	  HANDOFF_REFERENCE=$$(abspath $$(word 2,$$^)) HANDOFF_TABLE=$$(abspath $$(@:.sdc.pass=.table)) \
	  HANDOFF_TOLERANCE_PS=$$(HANDOFF_SDC_TOLERANCE_PS)) > $$(@:.sdc.pass=.log) 2>&1; status=$$$$?; \
	  grep '^handoff_sdc_compare:' $$(@:.sdc.pass=.log) || tail -20 $$(@:.sdc.pass=.log); \
	  [ $$$$status -eq 0 ] && grep '^handoff_sdc_compare: .*: PASS' $$(@:.sdc.pass=.log) > $$@
endef

$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_rules,scaler_channel,$(mode),$(corner),HANDOFF_CHANNEL_ENV,$(HANDOFF_CHANNEL)/final.gds,$(HANDOFF_CHANNEL_VIEWS)/final_$(corner).spef))\
  $(eval $(call handoff_sdc_rules,scaler_engine,$(mode),$(corner),HANDOFF_ENGINE_ENV,$(HANDOFF_ENGINE_GDS),$(TOP_VIEWS)/final_$(corner).spef,\
    $(HANDOFF_CHANNEL_VIEWS)/scaler_channel.lef $(HANDOFF_CHANNEL_VIEWS)/scaler_channel_$(corner).lib))))

HANDOFF_SDC_FILES = $(foreach level,scaler_channel scaler_engine,$(addprefix $(HANDOFF_LEVEL_$(level))/handoff_sdc/,$(call HANDOFF_SDC_NAMES,$(level))))
HANDOFF_SDC_PASSES = $(foreach file,$(HANDOFF_SDC_FILES),$(dir $(file))compare/$(notdir $(file)).pass)

handoff-sdc: $(HANDOFF_SDC_FILES)

handoff-sdc-compare: $(HANDOFF_SDC_PASSES)
	@cat $^

# Hand-off folder: GDS, netlist with scan, parasitics, abstract, timing models and constraints of each level
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LIBS = $(patsubst %,$(1)_%.lib,$(VIEW_CORNERS))
HANDOFF_FILES = final.gds final.v final.spef parasitics.txt $(1).lef $(call HANDOFF_LIBS,$(1)) $(call HANDOFF_SDC_NAMES,$(1))
CHANNEL_HANDOFF = $(addprefix $(HANDOFF)/scaler_channel/,$(call HANDOFF_FILES,scaler_channel))
ENGINE_HANDOFF = $(addprefix $(HANDOFF)/scaler_engine/,$(call HANDOFF_FILES,scaler_engine))

define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@
endef

# The withdrawn macro is looked for in every GDS and netlist handed over
$(addprefix $(HANDOFF)/scaler_channel/,final.gds final.v final.spef): $(HANDOFF)/scaler_channel/%: $(HANDOFF_CHANNEL)/final.gds
	$(call handoff_copy,$(HANDOFF_CHANNEL)/$*)
	$(if $(filter %.gds %.v,$*),bash scripts/check_withdrawn.sh $@)

$(HANDOFF)/scaler_engine/final.gds: $(HANDOFF_ENGINE_GDS)
	$(call handoff_copy,$<)
	bash scripts/check_withdrawn.sh $@

$(addprefix $(HANDOFF)/scaler_engine/,final.v final.spef): $(HANDOFF)/scaler_engine/%: $(HANDOFF_ENGINE_GDS)
	$(call handoff_copy,$(ENGINE)/$*)
	$(if $(filter %.v,$*),bash scripts/check_withdrawn.sh $@)
	$(if $(filter %.gds %.v,$*),bash scripts/check_withdrawn.sh $@)

$(addprefix $(HANDOFF)/scaler_channel/,scaler_channel.lef $(call HANDOFF_LIBS,scaler_channel)): $(HANDOFF)/scaler_channel/%: $(HANDOFF_CHANNEL_VIEWS)/%
	$(call handoff_copy,$<)

$(addprefix $(HANDOFF)/scaler_engine/,scaler_engine.lef $(call HANDOFF_LIBS,scaler_engine)): $(HANDOFF)/scaler_engine/%: $(TOP_VIEWS)/%
	$(call handoff_copy,$<)

# Only constraints that passed the comparison are handed over
$(addprefix $(HANDOFF)/scaler_channel/,$(call HANDOFF_SDC_NAMES,scaler_channel)): $(HANDOFF)/scaler_channel/%: \
  $(CHANNEL)/handoff_sdc/% $(CHANNEL)/handoff_sdc/compare/%.pass
	$(call handoff_copy,$<)

$(addprefix $(HANDOFF)/scaler_engine/,$(call HANDOFF_SDC_NAMES,scaler_engine)): $(HANDOFF)/scaler_engine/%: \
  $(ENGINE)/handoff_sdc/% $(ENGINE)/handoff_sdc/compare/%.pass
	$(call handoff_copy,$<)

# Each level's SPEF is handed over nominal, with a note that gives sign-off's scales. The note holds only while
# the rules have one process model.
$(HANDOFF)/%/parasitics.txt: $(BUILD)/platform.done flow/handoff.mk
	@mkdir -p $(@D)
	@models=$$(grep -c '^DensityModel' $(RC_RULES)); [ "$$models" -eq 1 ] \
	  || { echo "$(RC_RULES) holds $$models process models: write a SPEF at each corner"; exit 1; }
	@{ echo "final.spef is the nominal extraction of $*, made with the flow's rules for the kit"; \
	  echo "(rcx_patterns.rules), which hold one process model. Sign-off times each corner on it with every"; \
	  echo "capacitance, to ground and coupling alike, multiplied by the scale below. Resistance is not scaled."; \
	  echo; \
	  printf '%-18s %-12s %s\n' corner wires "capacitance scale"; \
	  for entry in $(SIGNOFF_RC_SCALES); do IFS=: read corner wires scale <<< "$$entry"; \
	    printf '%-18s %-12s %s\n' $$corner "$$wires RC" $$scale; done; \
	  echo; \
	  echo "A copy with its *C_UNIT line changed applies the scale, for example *C_UNIT 1.12 PF at the slow corner."; \
	  $(if $(filter scaler_engine,$*),echo "The file holds the top's own nets. The four partition instances (u_channel0 to u_channel3)"; \
	  echo "take scaler_channel/final.spef by read_spef -path.";) } > $@
	@cat $@

# Copies of the project's constraints from earlier hand-offs need the sign-off procedures, so they are removed
handoff: $(CHANNEL_HANDOFF) $(ENGINE_HANDOFF) handoff-compare handoff-sdc-compare
	rm -f $(foreach level,scaler_channel scaler_engine,$(HANDOFF)/$(level)/$(level).func.sdc $(HANDOFF)/$(level)/$(level).shift.sdc)
	@ls -l $(HANDOFF)/scaler_channel $(HANDOFF)/scaler_engine

# Partition port budgets as a routed top gives them, a corner a session, on the top's wires scaled as sign-off
# scales them: $(call partition_budgets,TOP,PARTITION VIEWS,SDC,PLATFORM,OUT)
define partition_budgets
	@mkdir -p $(5)
	$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,\
	  awk -v scale=$(call rc_scale,$(corner)) '!done && /^\*C_UNIT / { $$2 = $$2 * scale; done = 1 } { print } END { exit !done }' \
	    $(1)/final.spef > $(5)/engine_$(corner).spef$(newline)\
	  PLATFORM_DIR=$(ROOT)/$(4) BUDGET_VIEWS=$(abspath $(2)) BUDGET_CORNER=$(corner) BUDGET_DEF=$(abspath $(1))/final.def \
	    BUDGET_SPEF=$(abspath $(5))/engine_$(corner).spef BUDGET_SDC=$(ROOT)/$(3) BUDGET_OUT=$(abspath $(5))/$(corner).csv \
	    $(HANDOFF_OPENROAD_RUN) $(ROOT)/scripts/partition_budgets.tcl > $(5)/$(corner).log 2>&1 \
	    || { grep -v '^\[INFO' $(5)/$(corner).log | tail -20; exit 1; }$(newline)\
	  @grep '^partition_budgets:' $(5)/$(corner).log$(newline))
	python3 scripts/budget_table.py $(5)/slow_1p08V_125C.csv $(5)/fast_1p32V_m40C.csv | tee $(5)/table.txt
endef

# The released top's own figures, against the base's budget table
.PHONY: budgets
budgets: $(HANDOFF_ENGINE_GDS)
	$(call partition_budgets,$(ENGINE),$(HANDOFF_CHANNEL_VIEWS),$(ENGINE_SDC),$(BUILD)/platform,$(BUILD)/budgets)
