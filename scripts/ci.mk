# Continuous integration of the channel and the top

SIGNOFF ?= signoff
comma := ,

# The function checks run in the background beside the flow steps, each level's mutants in a sign-off run of
# their own, so that the mutants' build starts with the bench's instead of after it. make ci CI_MUTANTS=0 leaves
# the mutants out while debugging.
CI_MUTANTS ?= 1
CI_BENCH_CHECKS := lock,design,bench,coverage

CI_DIR := $(BUILD)/ci

# Threads: the sign-off command compiles each bench with 4 jobs. A bench run at 4 threads built its bench and
# its coverage bench one after the other, and at 7 or 8 side by side. The mutant runs, which last longest,
# share the cores that the flow steps leave.
CI_CORES := $(shell nproc)
CI_BENCH_THREADS ?= 8
CI_MUTANT_THREADS ?= $(shell share=$$(( ($(CI_CORES) - $(THREADS)) / 2 )); echo $$(( share > 0 ? share : 1 )))
CI_BACKGROUND := function-channel function-engine $(if $(filter 1,$(CI_MUTANTS)),mutants-channel mutants-engine)
CI_STEPS := place-channel equiv-channel early-channel floorplan-channel synth-engine early-engine reset-crossing withdrawn \
  bench-taps

.PHONY: ci equiv-channel $(addprefix ci-,$(CI_BACKGROUND) $(CI_STEPS))

# $(call ci_report,STEP,STATUS,SECONDS): prints the step's result and adds it to the table
define ci_report
	if [ $(2) -eq 0 ]; then \
	  result=passed; passed=$$((passed + 1)); tail -3 $(CI_DIR)/logs/$(1).log; \
	else \
	  result=FAILED; failed=$$((failed + 1)); tail -40 $(CI_DIR)/logs/$(1).log; \
	fi; \
	echo "ci: $(1) $$result in $(3) s"; \
	table="$$table$$(printf '%-20s %-7s %6d s' $(1) $$result $(3))\n"
endef

# The function checks of both levels run in the background beside the flow steps. Each step runs in its
# own make, so one failure does not stop the rest.
ci:
	@mkdir -p $(CI_DIR)/logs
	@echo "ci: $(CI_CORES) cores; flow steps at $(THREADS) threads, each bench run at $(CI_BENCH_THREADS), each mutant run at $(CI_MUTANT_THREADS)"
	@passed=0; failed=0; table=""; \
	for step in $(CI_BACKGROUND); do \
	  echo "ci: $$step, in the background"; \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/logs/$$step.log 2>&1; then status=0; else status=1; fi; \
	    echo "$$status $$(( $$(date +%s) - start ))" > $(CI_DIR)/logs/$$step.status ) & \
	done; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/logs/$$step.log 2>&1; then status=0; else status=1; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  $(call ci_report,$$step,$$status,$$seconds); \
	done; \
	wait; \
	for step in $(CI_BACKGROUND); do \
	  read status seconds < $(CI_DIR)/logs/$$step.status || { status=1; seconds=0; }; \
	  $(call ci_report,$$step,$$status,$$seconds); \
	done; \
	echo; \
	printf "$$table" | tee $(CI_DIR)/summary.txt; \
	echo "$$passed passed, $$failed failed" | tee -a $(CI_DIR)/summary.txt; \
	test $$failed -eq 0

# Testbench, coverage and mutants of both levels
ci-function-channel ci-function-engine: ci-function-%:
	$(SIGNOFF) run signoff/scaler_$*.toml -j $(CI_BENCH_THREADS) --only $(CI_BENCH_CHECKS) --out $(BUILD)/signoff/scaler_$*.function

ci-mutants-channel ci-mutants-engine: ci-mutants-%:
	$(SIGNOFF) run signoff/scaler_$*.toml -j $(CI_MUTANT_THREADS) --only mutants --out $(BUILD)/signoff/scaler_$*.mutants

ci-place-channel: place-channel

ci-synth-engine: synth-engine

# Placed partition netlist against the RTL, in functional mode with the chains' outputs taken off
EQUIV_CHANNEL_NETLIST ?= $(CHANNEL)/3_place.v
EQUIV_CHANNEL_DIR ?= $(CHANNEL)/equiv
EQUIV_CHANNEL_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("designs/scaler_channel.json"))["clocks"]))')
EQUIV_CHANNEL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/scaler_channel.json"))["files"]))')
EQUIV_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib)

equiv-channel ci-equiv-channel: $(CHANNEL)/3_place.odb
	$(call EQUIV_RUN,$(EQUIV_CHANNEL_DIR),scaler_channel,$(EQUIV_CHANNEL_RTL),$(EQUIV_CHANNEL_NETLIST),$(CHANNEL)/synth/stages,$(EQUIV_LIBS),$(EQUIV_CHANNEL_CLOCKS),scan_en=0 scan_mode=0,scan_out)

# Constraints and taps before routing: the partition as placed, the top as synthesized on the
# partition's views
ci-early-channel: $(CHANNEL)/3_place.odb
	$(SIGNOFF) run signoff/scaler_channel.toml -j $(THREADS) --early $(CHANNEL)/3_place.def

ci-early-engine: $(ENGINE)/synth/synth.v views-channel
	$(SIGNOFF) run signoff/scaler_engine.toml -j $(THREADS) --early $(ENGINE)/synth/synth.v

# Placed partition against the floorplan, scan and layer settings
ci-floorplan-channel: $(CHANNEL)/3_place.odb
	@$(MAKE) --no-print-directory check-floorplan-channel CHECKS_OUT=$(CI_DIR)/checks; status=$$?; \
	  tail -25 $(CI_DIR)/checks/floorplan_channel.log; exit $$status

# The top's clk_reg registers against what the core reset clears, on its synthesized netlist
ci-reset-crossing: $(ENGINE)/synth/synth.v
	$(MAKE) --no-print-directory check-reset-crossing CHECKS_OUT=$(CI_DIR)/checks

# The horizontal filter's commit and chroma tests of the engine bench at 4, 5 and 6 taps
ci-bench-taps: bench-taps

# No netlist of this run holds the withdrawn macro
ci-withdrawn: $(CHANNEL)/synth/synth.v $(CHANNEL)/3_place.odb $(ENGINE)/synth/synth.v
	scripts/check_withdrawn.sh $(CHANNEL)/synth/synth.v $(CHANNEL)/3_place.v $(ENGINE)/synth/synth.v
