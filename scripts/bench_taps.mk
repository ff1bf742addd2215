# Engine bench tests of the horizontal filter at the tap counts that the sign-off runs (3 taps) leave out

BENCH_TAPS       ?= 3 4 5 6
BENCH_TAPS_TESTS ?= border_sum_commit chroma_drift_far line_rate_taps
# At 3 taps only the tests that no sign-off run has
BENCH_TAPS_THREE ?= line_rate_taps
BENCH_TAPS_SEED  ?= 1
BENCH_TAPS_OUT   ?= $(BUILD)/bench_taps

# Kit models of the SRAMs and cells, the design description's RTL and bench, and the channel probe,
# which prints where each commit of border_sum_commit reached the channel
BENCH_TAPS_KIT    = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
BENCH_TAPS_MODELS = $(BENCH_TAPS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_TAPS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_TAPS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(BENCH_TAPS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_TAPS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_TAPS_FILES = $(shell python3 -c 'import json; d = json.load(open("designs/scaler_engine.json")); \
  print(" ".join(dict.fromkeys(d["files"] + d["bench"]["files"])))') tests/probe/scaler_channel_probe.sv

# A run passes only with exit status 0 and BENCH PASS as its verdict. The simulator exits non-zero on
# $error, a failed assertion or a crash, and a run that ends without a verdict fails as well.
.PHONY: bench-taps
bench-taps:
	@mkdir -p $(BENCH_TAPS_OUT)
	@failed=""; \
	for taps in $(BENCH_TAPS); do \
	  tests="$(BENCH_TAPS_TESTS)"; \
	  if [ $$taps -eq 3 ]; then tests="$(BENCH_TAPS_THREE)"; fi; \
	  for test in $$tests; do \
	    log=$(BENCH_TAPS_OUT)/$$test.taps$$taps.log; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -f tools/sim.mk sim-four-state THREADS=1 SIM_TOP=scaler_engine_tb \
	         SIM_DIR=$(BENCH_TAPS_OUT) SIM_DEFINES="FUNCTIONAL SCALER_H_TAPS=$$taps" SIM_TIMESCALE=1ns/1ps \
	         SIM_INCLUDES=tb SIM_FILES="$(BENCH_TAPS_MODELS) $(BENCH_TAPS_FILES)" \
	         SIM_PLUSARGS="+test=$$test +seed=$(BENCH_TAPS_SEED)" > $$log 2>&1; then status=0; else status=1; fi; \
	    seconds=$$(( $$(date +%s) - start )); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	      result=PASS; \
	    else \
	      result="FAIL ($${verdict:-no verdict}, exit status $$status)"; failed="$$failed $$test/$$taps"; \
	    fi; \
	    echo "bench-taps: $$test at $$taps taps: $$result in $$seconds s (log $$log)"; \
	    grep -E "^$$test: ([0-9]+ rounds|commits reached)" $$log; \
	    [ "$$result" = PASS ] || grep -m 3 '^ERROR' $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-taps: FAIL:$$failed"; exit 1; fi; \
	echo "bench-taps: PASS"
