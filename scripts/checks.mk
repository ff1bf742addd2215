# Own sign-off checks, for what the sign-off command does not measure, and the whole sign-off run.
# Included by the Makefile after tools/tools.mk; each check-* target prints its verdict line and fails on FAIL.

CHECKS_OUT    ?= build/checks
CHANNEL_OUT   ?= build/scaler_channel
ENGINE_OUT    ?= build/scaler_engine
ENGINE_GDS_OUT ?= $(ENGINE_OUT)/final.gds
XSTATE_RTL    ?=
SIGNOFF_OUT   ?= build/signoff
PYTHON_EXE    ?= python3
OWN_CHECKS    := check-flat-timing check-clock-tree check-hold-area check-ir check-tm2 check-xstate check-scan check-spares

.PHONY: own-checks signoff $(OWN_CHECKS)

# $(call own_check,NAME,COMMAND): the log is kept, the last verdict line is printed
define own_check
	@mkdir -p $(CHECKS_OUT)
	@if $(2) > $(CHECKS_OUT)/$(1).log 2>&1; then status=0; else status=1; fi; \
	  verdict=$$(grep -E '^[a-z0-9_]+: (PASS|FAIL)' $(CHECKS_OUT)/$(1).log | tail -1); \
	  if [ $$status -eq 0 ] && grep -q ': PASS' <<< "$$verdict"; then \
	    echo "$(1): $${verdict#*: }"; \
	  else \
	    rest=$${verdict#*: }; [ -n "$$verdict" ] && [ $$status -ne 0 ] || rest="FAIL, exit status $$status"; \
	    echo "$(1): $$rest (log $(CHECKS_OUT)/$(1).log)"; exit 1; \
	  fi
endef

# Flat timing and clock tree read both levels' netlists and sign-off's parasitics
FLAT_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM) \
  ENGINE_NETLIST=$(ENGINE_OUT)/final.v CHANNEL_NETLIST=$(CHANNEL_OUT)/final.v

check-flat-timing:
	$(call own_check,flat_timing,$(FLAT_ENV) CHECK_OUT=$(CHECKS_OUT)/flat_timing \
	  $(call PNR_RUN,scripts/flat_timing.tcl,$(CHECKS_OUT)/flat_timing.run.log))

check-clock-tree:
	$(call own_check,clock_tree,$(FLAT_ENV) $(call PNR_RUN,scripts/clock_tree_report.tcl,$(CHECKS_OUT)/clock_tree.run.log))

check-hold-area:
	$(call own_check,hold_buffer_area,PLATFORM_DIR=$(PLATFORM) tclsh scripts/hold_buffer_area.tcl \
	  scaler_channel=$(CHANNEL_OUT)/final.def scaler_engine=$(ENGINE_OUT)/final.def)

check-ir:
	$(call own_check,ir_total,python3 scripts/ir_total.py \
	  $(SIGNOFF_OUT)/scaler_channel/report.json $(SIGNOFF_OUT)/scaler_engine/report.json)

# The top's GDS holds the partitions, and only the top draws TopMetal2
check-tm2:
	$(call own_check,tm2_spacing,$(PYTHON_EXE) scripts/tm2_spacing.py $(ENGINE_GDS_OUT) scaler_engine)

check-xstate:
	$(call own_check,xstate_sim,THREADS=$(THREADS) $(if $(XSTATE_RTL),RTL="$(XSTATE_RTL)") scripts/xstate_sim $(CHECKS_OUT)/xstate)

check-scan:
	$(call own_check,scan_shift_channel,THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM) \
	  scripts/scan_shift scaler_channel $(CHECKS_OUT)/scan_channel $(CHANNEL_OUT)/final.v)
	$(call own_check,scan_shift_engine,THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM) \
	  scripts/scan_shift scaler_engine $(CHECKS_OUT)/scan_engine $(ENGINE_OUT)/final.v $(CHANNEL_OUT)/final.v)

# Spare clusters: count, area and the largest distance from a logic cell to a spare of each kind
SPARE_REACH ?= 200
check-spares:
	$(call own_check,spares_channel,python3 scripts/spare_report.py --limit $(SPARE_REACH) \
	  --csv $(CHECKS_OUT)/spares_channel.csv $(CHANNEL_OUT)/final.def $(PLATFORM)/lef/sg13g2_stdcell.lef)
	$(call own_check,spares_engine,python3 scripts/spare_report.py --limit $(SPARE_REACH) \
	  --csv $(CHECKS_OUT)/spares_engine.csv $(ENGINE_OUT)/final.def $(PLATFORM)/lef/sg13g2_stdcell.lef)

# Every check runs, and the target fails at the end if one failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Both levels of release 1.1 from the checkout to GDS, the release change on them, the sign-off command on each
# level of the released design whole, then the own checks on the changed layouts. The partition is signed off
# first, since the top's levels check needs its run. Each run writes its figures to runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
# Cores of the sign-off runs; the layout keeps THREADS, at which its runs repeat exactly
SIGNOFF_THREADS ?= $(THREADS)
RELEASE_CHECKS = CHANNEL_OUT=$(RELEASE_CHANNEL) ENGINE_GDS_OUT=$(RELEASE_ENGINE)/final.gds \
  XSTATE_RTL="$(RELEASE_ENGINE_RTL)"

signoff:
	$(MAKE) channel
	$(MAKE) engine
	$(MAKE) release
	@failed=""; \
	for level in scaler_channel scaler_engine; do \
	  signoff run signoff/$${level}_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory release-own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS at both levels and in the own checks"

# The own checks on the released layouts, and the change's timing, a corner a session, against sign-off's
.PHONY: release-own-checks
release-own-checks:
	@failed=""; \
	$(MAKE) --no-print-directory own-checks $(RELEASE_CHECKS) || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory check-eco-timing || failed="$$failed check-eco-timing"; \
	if [ -n "$$failed" ]; then echo "release-own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "release-own-checks: PASS"

ECO_TIMING_TOLERANCE ?= 0.05
.PHONY: check-eco-timing
check-eco-timing:
	$(call own_check,eco_timing_channel,$(PYTHON_EXE) scripts/eco_timing.py $(RELEASE_TIMING)/scaler_channel/*.log \
	  --signoff $(SIGNOFF_OUT)/scaler_channel/report.json --tolerance $(ECO_TIMING_TOLERANCE))
	$(call own_check,eco_timing_engine,$(PYTHON_EXE) scripts/eco_timing.py $(RELEASE_TIMING)/scaler_engine/*.log \
	  --signoff $(SIGNOFF_OUT)/scaler_engine/report.json --tolerance $(ECO_TIMING_TOLERANCE))

# The top's GDS under the kit's extra DRC rules, which take about 35 minutes on one core: run apart from make signoff.
# The partitions count as black boxes when their own whole run in $(SIGNOFF_OUT) passed DRC on the same GDS.
.PHONY: drc-extra-engine
drc-extra-engine:
	signoff run signoff/scaler_engine_extra_rules.toml -j $(THREADS) --only drc --out $(SIGNOFF_OUT)/scaler_engine.extra_rules
