# ==============================================================
# eco.mk  Patched sources, synthesis and bench of release 1.3
# ==============================================================

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_SYNTH      := $(ECO_DIR)/synth
ECO_PATCH      := eco/bist_fail_clear.patch
ECO_RTL        := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_CELL_CASE  := tests/cases/eco_cells_outside_pair.sed
ECO_BENCH_CASE := tests/cases/bist_restart_r12.args

# The bench takes twelve runs at most, so the restart case takes the
# place of the port B fault run. It runs that whole test first.
ECO_RUN_OLD    := +test=bist +sram_fault=patch_mem[2],B,300,17 +align_depth=24
ECO_RUN_NEW    := +test=bist_restart +sram_fault=patch_mem[2],B,300,17 +align_depth=24

.PHONY: eco-source eco-synth eco-check-cells eco-case-cells eco-bench eco-bench-run eco-case-r12

# --------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------

# The copy is named by a digest of everything that goes into it, so
# that it is made again when a source changes content, and not when a
# checkout only touches it.
ECO_INPUTS     := $(ECO_PATCH) eco/eco_design.py design.json $(sort $(wildcard rtl/* tb/*))
ECO_DIGEST     := $(firstword $(shell { cat $(ECO_INPUTS); echo '$(ECO_RUN_OLD) $(ECO_RUN_NEW)'; } \
                    | sha1sum))
ECO_STAMP      := $(ECO_SRC)/.source-$(ECO_DIGEST)

eco-source: $(ECO_STAMP)

# A hunk that needs an offset or fuzz means that the sources moved
# since the patch was made, so it fails like a rejected one.
$(ECO_STAMP):
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -R rtl tb $(ECO_SRC)/
	@patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $(ECO_PATCH)) \
	  >$(ECO_DIR)/patch.log 2>&1; \
	status=$$?; \
	cat $(ECO_DIR)/patch.log; \
	if [ $$status -ne 0 ] || grep -q 'offset\|fuzz\|FAILED\|reject' $(ECO_DIR)/patch.log; then \
	  echo "FAIL eco-source: $(ECO_PATCH) does not apply cleanly"; rm -rf $(ECO_SRC); exit 1; \
	fi
	@python3 eco/eco_design.py design.json copy $(ECO_SRC) \
	  --replace-run '$(ECO_RUN_OLD)' '$(ECO_RUN_NEW)' >$(ECO_SRC)/design.json \
	  || { rm -rf $(ECO_SRC); exit 1; }
	@touch $@
	@echo "eco-source: $(ECO_SRC), patched by $(ECO_PATCH)"

# --------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------

# The release's own synthesis rule and settings, on the patched RTL and
# into a folder of its own
eco-synth: eco-check-cells

$(ECO_SYNTH)/$(TOP).v: SYNTH_DIR = $(ECO_SYNTH)
$(ECO_SYNTH)/$(TOP).v: RTL = $(ECO_RTL)
$(ECO_SYNTH)/$(TOP).v: $(ECO_STAMP) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)
	cat $(SYNTH_DIR)/cell_count.txt

# Every cell of the patched netlist outside the pairs' fail flags must
# be the release's cell of the same name and type.
ECO_CELLS_NETLIST ?= $(ECO_SYNTH)/$(TOP).v

eco-check-cells: $(ECO_SYNTH)/$(TOP).v $(SYNTH_DIR)/$(TOP).v
	tclsh eco/compare_cells.tcl $(SYNTH_DIR)/$(TOP).v $(ECO_CELLS_NETLIST) $(SLOW_LIBS)

eco-case-cells: $(ECO_SYNTH)/$(TOP).v $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(ECO_DIR)/cases
	@sed -f $(ECO_CELL_CASE) $(ECO_SYNTH)/$(TOP).v >$(ECO_DIR)/cases/cells_outside_pair.v
	@$(call expect_failure,$(ECO_CELL_CASE),$(ECO_DIR)/cases/cells.log, \
	  eco-check-cells ECO_CELLS_NETLIST=$(ECO_DIR)/cases/cells_outside_pair.v)

# --------------------------------------------------------------
# Bench on the patched copy
# --------------------------------------------------------------

# One bench run: RTL and plusargs as given, the patched bench always.
# It passes on BENCH PASS with no BENCH FAIL and a zero exit, so that a
# crash or a time-out fails it.
ECO_BENCH_RTL  ?= $(ECO_RTL)
ECO_BENCH_ARGS ?= $(ECO_RUN_NEW)
ECO_BENCH_LOG  ?= $(ECO_DIR)/bench/run.log
ECO_BENCH_NAME  = $(if $(filter $(ECO_RTL),$(ECO_BENCH_RTL)),patched RTL,RTL in $(dir $(firstword $(ECO_BENCH_RTL))))

eco-bench-run: $(ECO_STAMP)
	@mkdir -p $(dir $(ECO_BENCH_LOG))
	@echo "bench: $(ECO_BENCH_ARGS) on the $(ECO_BENCH_NAME)"
	@set -f; \
	timeout $(CHECK_TIMEOUT) $(SIMULATE) $(SIM_TOP) ctc_tb $(SIM_CELLS) $(ECO_BENCH_RTL) \
	  $(shell python3 eco/eco_design.py $(ECO_SRC)/design.json bench) $(ECO_BENCH_ARGS) \
	  </dev/null >$(ECO_BENCH_LOG) 2>&1; \
	status=$$?; \
	grep -a '^BENCH\|^\[' $(ECO_BENCH_LOG) | tail -n 12; \
	if [ $$status -eq 124 ]; then echo "FAIL bench: no end after $(CHECK_TIMEOUT) s"; exit 1; fi; \
	if grep -q '^BENCH FAIL' $(ECO_BENCH_LOG); then echo "FAIL bench: see $(ECO_BENCH_LOG)"; exit 1; fi; \
	grep -q '^BENCH PASS' $(ECO_BENCH_LOG) || { echo "FAIL bench: no verdict in $(ECO_BENCH_LOG)"; exit 1; }; \
	[ $$status -eq 0 ] || { echo "FAIL bench: the simulator ended with status $$status"; exit 1; }; \
	echo "PASS bench: $(ECO_BENCH_LOG)"

# Every run of the patched design description, one after another
eco-bench: $(ECO_STAMP)
	@mkdir -p $(ECO_DIR)/bench
	@python3 eco/eco_design.py $(ECO_SRC)/design.json runs >$(ECO_DIR)/bench/runs.txt
	@failed=0; runs=0; \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g; s/[][]/_/g'); \
	  runs=$$((runs + 1)); \
	  $(CHECK_MAKE) eco-bench-run ECO_BENCH_ARGS="$$run" ECO_BENCH_LOG=$(ECO_DIR)/bench/$$name.log \
	    || failed=$$((failed + 1)); \
	done <$(ECO_DIR)/bench/runs.txt; \
	echo "eco-bench: $$failed of $$runs runs failed"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# The restart case must fail on release 1.2's RTL with the case's
# message, and pass on the patched RTL.
eco-case-r12: $(ECO_STAMP)
	@mkdir -p $(ECO_DIR)/cases
	@$(call expect_failure,$(ECO_BENCH_CASE),$(ECO_DIR)/cases/restart_r12.log, \
	  eco-bench-run ECO_BENCH_RTL="$(RTL)" ECO_BENCH_ARGS="$$(grep -v '^#' $(ECO_BENCH_CASE))" \
	  ECO_BENCH_LOG=$(ECO_DIR)/cases/restart_r12_sim.log)
	@$(CHECK_MAKE) eco-bench-run ECO_BENCH_ARGS="$$(grep -v '^#' $(ECO_BENCH_CASE))" \
	  ECO_BENCH_LOG=$(ECO_DIR)/cases/restart_eco_sim.log
