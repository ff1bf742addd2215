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

# Every check runs, and the target fails at the end if one failed; a check listed in signoff/pending is open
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

# Both levels of release 1.1 from the checkout to GDS, the release change on them, the sign-off command on each
# level of the released design whole, then the own checks on the changed layouts. The partition is signed off
# first, since the top's levels check needs its run. Each run writes its figures to runs/signoff.csv. The 120 MHz
# grade follows, once the base layouts are seen to be the released ones, then the 2x2 derivative, once the grade's
# are seen to be release 1.3's.
SIGNOFF_FLAGS ?= --record
# Cores of the sign-off runs; the layout keeps THREADS, at which its runs repeat exactly
SIGNOFF_THREADS ?= $(THREADS)
RELEASE_CHECKS = CHANNEL_OUT=$(RELEASE_CHANNEL) ENGINE_GDS_OUT=$(RELEASE_ENGINE)/final.gds \
  XSTATE_RTL="$(RELEASE_ENGINE_RTL)"

# $(call verdicts,TARGET VARIABLES): runs a make target, and notes a failure, or an open item by its last line
define verdicts
$(MAKE) --no-print-directory $(1) 2>&1 | tee $(BUILD)/$(firstword $(1)).log || failed="$$failed $(firstword $(1))"; \
  grep -q ': OPEN' <<< "$$(tail -1 $(BUILD)/$(firstword $(1)).log)" && open="$$open $(firstword $(1))"
endef

signoff:
	$(MAKE) channel
	$(MAKE) engine
	$(MAKE) release
	@failed=""; open=""; \
	for level in scaler_channel scaler_engine; do \
	  signoff run signoff/$${level}_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level || failed="$$failed $$level"; \
	done; \
	$(call verdicts,release-own-checks); \
	(cd $(BUILD) && sha256sum --check --strict $(ROOT)/$(RELEASE_SOURCE)/base.sha256) || failed="$$failed base-digests"; \
	$(call verdicts,signoff-g120); \
	(cd $(BUILD) && sha256sum --check --strict $(ROOT)/flow/g120/release.sha256) || failed="$$failed grade-digests"; \
	$(call verdicts,signoff-2x2); \
	$(call verdicts,review-checks-2x2); \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: OPEN in signoff/pending:$$open; SIGNOFF PASS at both levels of both grades and at the 2x2 derivative's top"; exit 0; fi; \
	echo "signoff: PASS at both levels of both grades, at the 2x2 derivative's top and in the own checks"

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

# The top's GDS under the kit's extra DRC rules, which take about 35 minutes on one core: run apart from make signoff.
# The partitions count as black boxes when their own whole run in $(SIGNOFF_OUT) passed DRC on the same GDS.
.PHONY: drc-extra-engine
drc-extra-engine:
	signoff run signoff/scaler_engine_extra_rules.toml -j $(THREADS) --only drc --out $(SIGNOFF_OUT)/scaler_engine.extra_rules
