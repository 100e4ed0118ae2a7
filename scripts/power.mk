# ==============================================================
# power.mk  Power runs of the workload and of BIST
# ==============================================================

# Included after checks.mk, whose failure helper and folders it uses.
# Each run has a folder of its own, which the sign-off command empties
# first, and its log beside it. The runs take some minutes each and go
# one at a time.

POWER_OUT         := $(BUILD)/signoff
POWER_JOBS        ?= 4
POWER_ALIGN_DEPTH ?= 24
POWER_FULL_RATE   ?= 100
TYPICAL_CORNER    := typ_1p20V_25C
FAST_CORNER       := fast_1p32V_m40C
POWER_STREAM_RUN  ?= $(POWER_OUT)/power_workload
POWER_DESIGN      ?= $(LEVEL_DESIGN)
POWER_SYNTH       ?= $(SYNTH_DIR)/$(TOP).v

# Each level has its own pair of configurations, with its limits,
# macro and BIST window.
POWER_CONFIG      := signoff/$(TOP)_power.toml
BIST_POWER_CONFIG := signoff/$(TOP)_bist_power.toml

.PHONY: power power-workload power-workload-fast power-bist power-bist-fast power-stream case-power-stream \
        bist-window case-bist-window

# --------------------------------------------------------------
# Helper
# --------------------------------------------------------------

# A run passes only on the power check's PASS line and a zero exit.
# $(1) configuration, $(2) run name, $(3) corner
define power_run
@mkdir -p $(POWER_OUT)
@echo "power: $(1), corner $(3), alignment depth $(POWER_ALIGN_DEPTH), layout $(FINAL_LAYOUT)"
@signoff run $(1) --only power -j $(POWER_JOBS) --out $(POWER_OUT)/$(2) \
  -D corner=$(3) -D align_depth=$(POWER_ALIGN_DEPTH) \
  -D design=$(POWER_DESIGN) -D synth=$(POWER_SYNTH) -D layout=$(FINAL_LAYOUT) >$(POWER_OUT)/$(2).log 2>&1; \
status=$$?; \
grep -E '^(PASS|FAIL|ERROR|N/A) +power|^ +(fail|note):|^figures:' $(POWER_OUT)/$(2).log; \
if [ $$status -ne 0 ] || ! grep -Eq '^PASS +power' $(POWER_OUT)/$(2).log; then \
  echo "FAIL power $(2): see $(POWER_OUT)/$(2).log"; exit 1; \
fi
endef

# --------------------------------------------------------------
# Workload and BIST
# --------------------------------------------------------------

power:
	@$(CHECK_MAKE) power-workload
	@$(CHECK_MAKE) power-workload-fast
	@$(CHECK_MAKE) power-bist
	@$(CHECK_MAKE) power-bist-fast

power-workload:
	$(call power_run,$(POWER_CONFIG),power_workload,$(TYPICAL_CORNER))
	@$(CHECK_MAKE) power-stream POWER_STREAM_RUN=$(POWER_OUT)/power_workload

power-workload-fast:
	$(call power_run,$(POWER_CONFIG),power_workload_fast,$(FAST_CORNER))
	@$(CHECK_MAKE) power-stream POWER_STREAM_RUN=$(POWER_OUT)/power_workload_fast

power-bist:
	$(call power_run,$(BIST_POWER_CONFIG),power_bist,$(TYPICAL_CORNER))
	@python3 scripts/power_stream.py $(POWER_OUT)/power_bist --design $(POWER_DESIGN)
	@$(CHECK_MAKE) bist-window BIST_WINDOW_RUN=$(POWER_OUT)/power_bist

power-bist-fast:
	$(call power_run,$(BIST_POWER_CONFIG),power_bist_fast,$(FAST_CORNER))
	@python3 scripts/power_stream.py $(POWER_OUT)/power_bist_fast --design $(POWER_DESIGN)
	@$(CHECK_MAKE) bist-window BIST_WINDOW_RUN=$(POWER_OUT)/power_bist_fast

# --------------------------------------------------------------
# Full input rate
# --------------------------------------------------------------

# Reads a finished workload run again, without running it.
power-stream:
	@python3 scripts/power_stream.py $(POWER_STREAM_RUN) --design $(POWER_DESIGN) --full-rate $(POWER_FULL_RATE)

# --------------------------------------------------------------
# BIST window
# --------------------------------------------------------------

# The bench runs the BIST power run's workload on the RTL of the
# configuration's design, with a monitor that logs the March runs and
# ring loads. The window must hold one whole March run and neither the
# load that starts it nor the one that reads its result. Given a power
# run, the check also holds its notes and window activity to the log.
BIST_WINDOW_CONFIG ?= $(BIST_POWER_CONFIG)
BIST_WINDOW_RUN    ?= $(POWER_OUT)/power_bist
BIST_WINDOW_OUT    ?= $(POWER_OUT)/bist_window

bist-window:
	@mkdir -p $(BIST_WINDOW_OUT)
	@echo "bist window: $(BIST_WINDOW_CONFIG), alignment depth $(POWER_ALIGN_DEPTH)$(if $(BIST_WINDOW_RUN), against $(BIST_WINDOW_RUN))"
	@python3 scripts/bist_window.py $(BIST_WINDOW_CONFIG) --sources -D align_depth=$(POWER_ALIGN_DEPTH) -D design=$(POWER_DESIGN) \
	  >$(BIST_WINDOW_OUT)/sources.txt || { cat $(BIST_WINDOW_OUT)/sources.txt; exit 1; }
	@files=$$(sed -n 1p $(BIST_WINDOW_OUT)/sources.txt); \
	plusargs=$$(sed -n 2p $(BIST_WINDOW_OUT)/sources.txt); \
	defines=$$(sed -n 3p $(BIST_WINDOW_OUT)/sources.txt | sed 's/[^ ][^ ]*/$(SIM_DEFINE)&/g'); \
	echo "workload $$plusargs" >$(BIST_WINDOW_OUT)/sim.log; \
	timeout $(CHECK_TIMEOUT) $(SIMULATE) $(SIM_TOP) ctc_tb $(SIM_CELLS) $$defines $$files tests/bist_window_monitor.sv \
	  $$plusargs >>$(BIST_WINDOW_OUT)/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then echo "FAIL bist window: the bench ended with status $$status, see $(BIST_WINDOW_OUT)/sim.log"; exit 1; fi
	@python3 scripts/bist_window.py $(BIST_WINDOW_CONFIG) $(BIST_WINDOW_OUT)/sim.log $(BIST_WINDOW_RUN) \
	  -D align_depth=$(POWER_ALIGN_DEPTH) -D design=$(POWER_DESIGN) >$(BIST_WINDOW_OUT)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) |^(window|power run) ' $(BIST_WINDOW_OUT)/check.log; \
	echo "runs and loads in $(BIST_WINDOW_OUT)/check.log"; \
	[ $$status -eq 0 ] && grep -q '^PASS bist window' $(BIST_WINDOW_OUT)/check.log

# --------------------------------------------------------------
# Failing cases
# --------------------------------------------------------------

case-power-stream:
	@test -f $(POWER_STREAM_RUN)/activity/activity.tcl || { echo "FAIL power stream: no run in $(POWER_STREAM_RUN)"; exit 1; }
	@mkdir -p $(CASES)/power_stream/power $(CASES)/power_stream/activity
	@cp $(POWER_STREAM_RUN)/report.json $(CASES)/power_stream/report.json
	@cp $(POWER_STREAM_RUN)/power/instances.tsv $(CASES)/power_stream/power/instances.tsv
	@sed -f tests/cases/power_stream_no_vectors.sed $(POWER_STREAM_RUN)/activity/activity.tcl \
	  >$(CASES)/power_stream/activity/activity.tcl
	@$(call expect_failure,tests/cases/power_stream_no_vectors.sed,$(CASES)/power_stream.log, \
	  power-stream POWER_STREAM_RUN=$(CASES)/power_stream)

# The window is moved over the ring load that starts the March run, and
# no power run is given, so that the window alone fails. The load's
# time differs by level, since the ring's length does.
BIST_WINDOW_CASE_ctc_chip      := tests/cases/bist_window_over_load.sed
BIST_WINDOW_CASE_ctc_chip_long := tests/cases/bist_window_over_load_long.sed
BIST_WINDOW_CASE_ctc_chip_fast := tests/cases/bist_window_over_load_fast.sed
BIST_WINDOW_CASE               := $(BIST_WINDOW_CASE_$(TOP))

case-bist-window:
	@mkdir -p $(CASES)
	@sed -f $(BIST_WINDOW_CASE) $(BIST_POWER_CONFIG) >$(CASES)/bist_window.toml
	@$(call expect_failure,$(BIST_WINDOW_CASE),$(CASES)/bist_window.log, \
	  bist-window BIST_WINDOW_CONFIG=$(CASES)/bist_window.toml BIST_WINDOW_RUN= BIST_WINDOW_OUT=$(CASES)/bist_window)
