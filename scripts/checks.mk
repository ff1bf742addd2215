# Own sign-off checks, for what the sign-off command does not measure, and the whole sign-off run.
# Included by the Makefile after tools/tools.mk; each check-* target prints its verdict line and fails on FAIL.

CHECKS_OUT    ?= build/checks
CHANNEL_OUT   ?= build/scaler_channel
ENGINE_OUT    ?= build/scaler_engine
ENGINE_GDS_OUT ?= $(ENGINE_OUT)/final.gds
XSTATE_RTL    ?=
SIGNOFF_OUT   ?= build/signoff
PYTHON_EXE    ?= python3
OWN_CHECKS    := check-flat-timing check-clock-tree check-hold-area check-ir check-tm2 check-xstate check-scan check-spares \
  check-reset-crossing
# Sign-off runs that the checks read, the core period that they must have been run at, and a suffix that names
# the checks of a speed grade
CHANNEL_SIGNOFF_NAME ?= scaler_channel
ENGINE_SIGNOFF_NAME  ?= scaler_engine
CHECK_PERIOD         ?= 10.0
CHECK_ENGINE_SDC     ?= constraints/scaler_engine.func.sdc
CHECK_SUFFIX         ?=

.PHONY: own-checks signoff $(OWN_CHECKS)

# $(call own_check,NAME,COMMAND): the log is kept, the last verdict line is printed. A check listed in
# signoff/pending under its name stands open: it still runs, and a listed check that passes fails.
define own_check
	@mkdir -p $(CHECKS_OUT)
	@name=$(1)$(CHECK_SUFFIX); \
	  if $(2) > $(CHECKS_OUT)/$(1).log 2>&1; then status=0; else status=1; fi; \
	  verdict=$$(grep -E '^[a-z0-9_]+: (PASS|FAIL)' $(CHECKS_OUT)/$(1).log | tail -1); \
	  listed=$$(awk -v key=$$name '$$1 == key' signoff/pending 2>/dev/null); \
	  if [ $$status -eq 0 ] && grep -q ': PASS' <<< "$$verdict"; then \
	    if [ -n "$$listed" ]; then echo "$$name: FAIL, it passes but stands in signoff/pending"; exit 1; fi; \
	    echo "$$name: $${verdict#*: }"; \
	  else \
	    rest=$${verdict#*: }; [ -n "$$verdict" ] && [ $$status -ne 0 ] || rest="FAIL, exit status $$status"; \
	    if [ -n "$$listed" ]; then echo "$$name: OPEN, $${rest#FAIL, } (signoff/pending; log $(CHECKS_OUT)/$(1).log)"; \
	    else echo "$$name: $$rest (log $(CHECKS_OUT)/$(1).log)"; exit 1; fi; \
	  fi
endef

# Flat timing and clock tree read both levels' netlists and sign-off's parasitics
FLAT_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM) \
  ENGINE_NETLIST=$(ENGINE_OUT)/final.v CHANNEL_NETLIST=$(CHANNEL_OUT)/final.v ENGINE_SDC=$(CHECK_ENGINE_SDC) \
  ENGINE_SIGNOFF=$(SIGNOFF_OUT)/$(ENGINE_SIGNOFF_NAME) CHANNEL_SIGNOFF=$(SIGNOFF_OUT)/$(CHANNEL_SIGNOFF_NAME) \
  ENGINE_NAME=$(ENGINE_SIGNOFF_NAME) CHANNEL_NAME=$(CHANNEL_SIGNOFF_NAME) CHECK_PERIOD=$(CHECK_PERIOD)

check-flat-timing:
	$(call own_check,flat_timing,$(FLAT_ENV) CHECK_OUT=$(CHECKS_OUT)/flat_timing \
	  $(call PNR_RUN,scripts/flat_timing.tcl,$(CHECKS_OUT)/flat_timing.run.log))

check-clock-tree:
	$(call own_check,clock_tree,$(FLAT_ENV) $(call PNR_RUN,scripts/clock_tree_report.tcl,$(CHECKS_OUT)/clock_tree.run.log))

check-hold-area:
	$(call own_check,hold_buffer_area,PLATFORM_DIR=$(PLATFORM) tclsh scripts/hold_buffer_area.tcl \
	  scaler_channel=$(CHANNEL_OUT)/final.def scaler_engine=$(ENGINE_OUT)/final.def)

check-ir:
	$(call own_check,ir_total,python3 scripts/ir_total.py --names $(CHANNEL_SIGNOFF_NAME) $(ENGINE_SIGNOFF_NAME) \
	  --period $(CHECK_PERIOD) $(SIGNOFF_OUT)/$(CHANNEL_SIGNOFF_NAME)/report.json $(SIGNOFF_OUT)/$(ENGINE_SIGNOFF_NAME)/report.json)

# The top's GDS holds the partitions, and only the top draws TopMetal2
check-tm2:
	$(call own_check,tm2_spacing,$(PYTHON_EXE) scripts/tm2_spacing.py $(ENGINE_GDS_OUT) scaler_engine)

check-xstate:
	$(call own_check,xstate_sim,THREADS=$(THREADS) $(if $(XSTATE_RTL),RTL="$(XSTATE_RTL)") scripts/xstate_sim $(CHECKS_OUT)/xstate)

# clk_reg registers that sample what the core reset clears asynchronously, in the top's synthesized netlist: the
# one that its layout was built from, or the synthesis output where there is no layout yet
RESET_CROSSING_NETLIST ?= $(firstword $(wildcard $(ENGINE_OUT)/synth.v $(ENGINE_OUT)/synth/synth.v) $(ENGINE_OUT)/synth.v)
check-reset-crossing:
	$(call own_check,reset_crossing,$(PYTHON_EXE) scripts/reset_crossing.py $(RESET_CROSSING_NETLIST) \
	  $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --reset rst_core_n --clock clk_reg \
	  --tie scan_mode=0 --tie scan_en=0 --blackbox rtl/scaler_channel.sv)

check-scan:
	$(call own_check,scan_shift_channel,THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM) \
	  scripts/scan_shift scaler_channel $(CHECKS_OUT)/scan_channel $(CHANNEL_OUT)/final.v)
	$(call own_check,scan_shift_engine,THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM) \
	  scripts/scan_shift scaler_engine $(CHECKS_OUT)/scan_engine $(ENGINE_OUT)/final.v $(CHANNEL_OUT)/final.v)

# Spare clusters: count, area, the spares that changes took, and the largest distance from a logic cell to a
# free spare of each kind. A derivative that reuses the released partition judges its top alone.
SPARE_REACH ?= 200
SPARE_LEVELS ?= channel engine
check-spares:
	$(if $(filter channel,$(SPARE_LEVELS)),$(call own_check,spares_channel,python3 scripts/spare_report.py --limit $(SPARE_REACH) \
	  --csv $(CHECKS_OUT)/spares_channel.csv $(CHANNEL_OUT)/final.def $(PLATFORM)/lef/sg13g2_stdcell.lef))
	$(if $(filter engine,$(SPARE_LEVELS)),$(call own_check,spares_engine,python3 scripts/spare_report.py --limit $(SPARE_REACH) \
	  --csv $(CHECKS_OUT)/spares_engine.csv $(ENGINE_OUT)/final.def $(PLATFORM)/lef/sg13g2_stdcell.lef))

own-checks:
	@failed=""; open=""; \
	for check in $(OWN_CHECKS); do \
	  output=$$($(MAKE) --no-print-directory $$check) || failed="$$failed $$check"; \
	  echo "$$output"; \
	  grep -q '^[a-z0-9_]*: OPEN,' <<< "$$output" && open="$$open $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks$(CHECK_SUFFIX): FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "own-checks$(CHECK_SUFFIX): OPEN in signoff/pending:$$open"; exit 0; fi; \
	echo "own-checks$(CHECK_SUFFIX): PASS"

# Both levels from the checkout to GDS, the sign-off command on each level whole, then the own checks. The
# partition is signed off first, since the top's levels check needs its run. Each run writes its figures to
# runs/signoff.csv. The 120 MHz grade runs beside the base from the start, since it needs only the base's
# floorplans, and prints its log at the end; the 2x2 derivative follows the base, whose partition it takes.
SIGNOFF_FLAGS ?= --record
# Cores of the sign-off runs; the layout keeps THREADS, at which its runs repeat exactly
SIGNOFF_THREADS ?= $(THREADS)

# $(call verdicts,TARGET VARIABLES): runs a make target, and notes a failure, or an open item by its last line
define verdicts
$(MAKE) --no-print-directory $(1) 2>&1 | tee $(BUILD)/$(firstword $(1)).log || failed="$$failed $(firstword $(1))"; \
  grep -q ': OPEN' <<< "$$(tail -1 $(BUILD)/$(firstword $(1)).log)" && open="$$open $(firstword $(1))"
endef

signoff:
	$(MAKE) channel
	$(MAKE) engine
	@failed=""; open=""; \
	( $(MAKE) --no-print-directory signoff-g120 > $(BUILD)/signoff-g120.log 2>&1; echo $$? > $(BUILD)/signoff-g120.status ) & \
	for level in scaler_channel scaler_engine; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level 2>&1 \
	    | tee $(BUILD)/$$level.log || failed="$$failed $$level"; \
	  grep -q '^SIGNOFF OPEN' <<< "$$(tail -1 $(BUILD)/$$level.log)" && open="$$open $$level"; \
	done; \
	$(call verdicts,own-checks); \
	$(call verdicts,signoff-2x2); \
	$(call verdicts,review-checks-2x2); \
	wait; \
	cat $(BUILD)/signoff-g120.log; \
	read status < $(BUILD)/signoff-g120.status || status=1; \
	[ "$$status" -eq 0 ] || failed="$$failed signoff-g120"; \
	grep -q ': OPEN' <<< "$$(tail -1 $(BUILD)/signoff-g120.log)" && open="$$open signoff-g120"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: OPEN in signoff/pending:$$open"; exit 0; fi; \
	echo "signoff: PASS at both levels of both grades, at the 2x2 derivative's top and in the own checks"

# The top's GDS under the kit's extra DRC rules, which take about 35 minutes on one core: run apart from make signoff.
# The partitions count as black boxes when their own whole run in $(SIGNOFF_OUT) passed DRC on the same GDS.
.PHONY: drc-extra-engine
drc-extra-engine:
	signoff run signoff/scaler_engine_extra_rules.toml -j $(THREADS) --only drc --out $(SIGNOFF_OUT)/scaler_engine.extra_rules
