# ==============================================================
# bench_cases.mk  Long-level testbench on a changed package
# ==============================================================

# The testbench of designs/ctc_chip_long.json in Verilator, with its
# defines and plusargs, on the RTL with BENCH_PKG in place of
# rtl/ctc_pkg.sv. Only the runs named in BENCH_TESTS are run.
BENCH_DESIGN   := designs/ctc_chip_long.json
BENCH_PKG      ?= rtl/ctc_pkg.sv
BENCH_TESTS    ?= readout
BENCH_OUT      ?= $(CHECKS)/bench_long
BENCH_JOBS     ?= 4
BENCH_TIMEOUT  ?= 300
BENCH_OPT      ?= OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

BENCH_FILES     = tb/ctc_model_pkg.sv tb/sram_2p_model.sv tb/ctc_tb.sv
BENCH_DEFINES   = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); \
                    print(" ".join("-D%s=%s" % item for item in d["bench"]["defines"].items()))')
BENCH_PERIOD    = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')

.PHONY: bench-long case-bench-depth

# --------------------------------------------------------------
# Build and runs
# --------------------------------------------------------------

# The kit's pad models declare their pad pins inout, which Verilator
# rejects on the top's input ports unless ASSIGNIN is off. The C++ is
# built without optimization, in about a quarter of the time, so that
# the build and the readout run stay under a minute. A run passes on
# BENCH PASS and a zero exit, without a BENCH FAIL line.
bench-long:
	@rm -rf $(BENCH_OUT)
	@mkdir -p $(BENCH_OUT)
	@echo "bench: $(BENCH_DESIGN) with $(BENCH_PKG), runs $(BENCH_TESTS)"
	@verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	  -DFUNCTIONAL $(BENCH_DEFINES) --x-initial unique --x-assign unique -MAKEFLAGS "$(BENCH_OPT)" \
	  --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 --Mdir $(BENCH_OUT)/obj --top-module ctc_tb -o bench \
	  $(KIT_CELLS) $(BENCH_PKG) $(filter-out rtl/ctc_pkg.sv,$(RTL)) $(BENCH_FILES) \
	  >$(BENCH_OUT)/build.log 2>&1 || { tail -n 20 $(BENCH_OUT)/build.log; exit 1; }
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  args=$$(python3 -c 'import json, sys; \
	    print(next(p for p in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"] \
	               if p.split()[0] == "+test=" + sys.argv[1]))' $$test) || { echo "FAIL bench: no run $$test"; exit 1; }; \
	  log=$(BENCH_OUT)/$$test.log; \
	  timeout $(BENCH_TIMEOUT) $(BENCH_OUT)/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) >$$log 2>&1; \
	  status=$$?; \
	  grep '^BENCH FAIL' $$log | head -n 8; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS bench: $$args"; \
	  else \
	    echo "FAIL bench: $$args ended with status $$status, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# --------------------------------------------------------------
# Failing case
# --------------------------------------------------------------

case-bench-depth:
	@mkdir -p $(CASES)
	@sed -f tests/cases/bench_long_depth_512.sed rtl/ctc_pkg.sv >$(CASES)/ctc_pkg_depth_512.sv
	@$(call expect_failure,tests/cases/bench_long_depth_512.sed,$(CASES)/bench_depth.log, \
	  bench-long BENCH_PKG=$(CASES)/ctc_pkg_depth_512.sv BENCH_OUT=$(CASES)/bench_depth)
