# ==============================================================
# bench_cases.mk  Testbench runs on changed RTL, and their cases
# ==============================================================

# The testbench of BENCH_DESIGN in Verilator, with its defines and
# plusargs, on the RTL with BENCH_PKG in place of rtl/ctc_pkg.sv and
# BENCH_COPY in place of the unit BENCH_UNIT. Only the runs named in
# BENCH_TESTS are run, at the design description's clk period.
BENCH_DESIGN   ?= $(LEVEL_DESIGN)
BENCH_PKG      ?= rtl/ctc_pkg.sv
BENCH_UNIT     ?=
BENCH_COPY     ?=
BENCH_TESTS    ?= readout
BENCH_OUT      ?= $(CHECKS)/bench_runs
BENCH_JOBS     ?= 4
BENCH_TIMEOUT  ?= 300
BENCH_OPT      ?= OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

BENCH_FILES     = tb/ctc_model_pkg.sv tb/sram_2p_model.sv tb/ctc_tb.sv
BENCH_RTL       = $(BENCH_PKG) $(filter-out rtl/ctc_pkg.sv $(BENCH_UNIT),$(RTL)) $(BENCH_COPY)
BENCH_DEFINES   = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); \
                    print(" ".join("-D%s=%s" % item for item in d["bench"].get("defines", {}).items()))')
BENCH_PERIOD    = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')

.PHONY: bench-runs case-bench-depth case-bench-accept case-bench-timestamp bench-sweep

# --------------------------------------------------------------
# Build and runs
# --------------------------------------------------------------

# The kit's pad models declare their pad pins inout, which Verilator
# rejects on the top's input ports unless ASSIGNIN is off. The C++ is
# built without optimization, in about a quarter of the time, so that
# the build and one run stay under a minute. A run passes on BENCH PASS
# and a zero exit, without a BENCH FAIL line.
bench-runs:
	@rm -rf $(BENCH_OUT)
	@mkdir -p $(BENCH_OUT)
	@echo "bench: $(BENCH_DESIGN) with $(BENCH_PKG) $(BENCH_COPY), runs $(BENCH_TESTS) at $(BENCH_PERIOD) ns"
	@verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	  -DFUNCTIONAL $(BENCH_DEFINES) --x-initial unique --x-assign unique -MAKEFLAGS "$(BENCH_OPT)" \
	  --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 --Mdir $(BENCH_OUT)/obj --top-module ctc_tb -o bench \
	  $(KIT_CELLS) $(BENCH_RTL) $(BENCH_FILES) \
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
# Failing cases
# --------------------------------------------------------------

# The long level keeps ctc_chip's 9 address bits.
case-bench-depth:
	@mkdir -p $(CASES)
	@sed -f tests/cases/bench_long_depth_512.sed rtl/ctc_pkg.sv >$(CASES)/ctc_pkg_depth_512.sv
	@$(call expect_failure,tests/cases/bench_long_depth_512.sed,$(CASES)/bench_depth.log, \
	  bench-runs BENCH_DESIGN=designs/ctc_chip_long.json BENCH_PKG=$(CASES)/ctc_pkg_depth_512.sv \
	  BENCH_OUT=$(CASES)/bench_depth)

# Each level's bench at its own clk period must see an accept taken one
# cycle late in the readout run, and timestamps that run on across a
# datapath reset in the abort run.
case-bench-accept:
	@mkdir -p $(CASES)
	@sed -f tests/cases/bench_accept_late.sed rtl/raw_readout.sv >$(CASES)/raw_readout_accept_late.sv
	@$(call expect_failure,tests/cases/bench_accept_late.sed,$(CASES)/bench_accept.log, \
	  bench-runs BENCH_UNIT=rtl/raw_readout.sv BENCH_COPY=$(CASES)/raw_readout_accept_late.sv \
	  BENCH_TESTS=readout BENCH_OUT=$(CASES)/bench_accept)

case-bench-timestamp:
	@mkdir -p $(CASES)
	@sed -f tests/cases/bench_timestamp_kept.sed rtl/buffer_writer.sv >$(CASES)/buffer_writer_timestamp_kept.sv
	@$(call expect_failure,tests/cases/bench_timestamp_kept.sed,$(CASES)/bench_timestamp.log, \
	  bench-runs BENCH_UNIT=rtl/buffer_writer.sv BENCH_COPY=$(CASES)/buffer_writer_timestamp_kept.sv \
	  BENCH_TESTS=abort BENCH_OUT=$(CASES)/bench_timestamp)

# --------------------------------------------------------------
# Period sweep, outside CI
# --------------------------------------------------------------

SWEEP_PERIODS ?= 7.0,7.143,7.5,8.0,8.333,8.4
SWEEP_SEEDS   ?= 1,2,3

bench-sweep:
	python3 scripts/bench_sweep.py --design $(LEVEL_DESIGN) --periods $(SWEEP_PERIODS) --seeds $(SWEEP_SEEDS) \
	  --jobs $(BENCH_JOBS) --out $(CHECKS)/bench_sweep
