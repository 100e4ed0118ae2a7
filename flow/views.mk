# ==============================================================
# views.mk  Make rules for the hand-off views
# ==============================================================

VIEWS            := $(BUILD)/views
VIEW_CORNERS     := slow typ fast
VIEW_MODES       := func bist shift
VIEW_SDCS        := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_ENV          = VIEWS_DIR=$(VIEWS) DB_IN=$(FINAL_LAYOUT)/6_final.odb
VIEW_OPENROAD     = $(OPENROAD) -threads $(PNR_THREADS) -exit -no_splash

# Setup and hold of every mode are read back at the two sign-off
# corners and must agree with sign-off's within 2% of the level's core
# period (0.167 ns at 8.333 ns).
READBACK_CORNERS := slow fast
READBACK_NS      := $(shell python3 -c 'print(round(0.02 * $(LEVEL_PERIOD), 3))')
SIGNOFF_REPORT   ?= $(SIGNOFF_OUT)/report.json
READBACK         := $(VIEWS)/readback

VIEW_FILES       := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v \
                    $(VIEW_SDCS) \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
                    $(VIEWS)/$(TOP)_pads.csv $(VIEWS)/$(TOP)_pads.rst

.PHONY: views check-views case-views

# The views keep the name of the folder that they were built from. A
# new FINAL_LAYOUT rewrites it, so every view is built again, also from
# a database whose files are older than the views.
VIEW_SOURCE      := $(VIEWS)/final_layout.txt

ifneq ($(filter views check-views case-views $(VIEW_FILES),$(MAKECMDGOALS)),)
ifneq ($(file <$(VIEW_SOURCE)),$(FINAL_LAYOUT))
$(shell mkdir -p $(VIEWS) && echo '$(FINAL_LAYOUT)' >$(VIEW_SOURCE))
endif
endif

# --------------------------------------------------------------
# All views
# --------------------------------------------------------------

# The ring map is generated into the documents and handed off from
# there (make check-ring-map).
views: $(VIEW_FILES) check-views
	@ls -l $(VIEW_FILES)
	@echo "ring map: $(RING_MAP_$(TOP))"

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------

$(VIEWS)/$(TOP).gds: $(FINAL_LAYOUT)/6_final.gds $(VIEW_SOURCE)
	mkdir -p $(VIEWS)
	cp $< $@

# --------------------------------------------------------------
# Abstract, netlists and mode constraints
# --------------------------------------------------------------

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v $(VIEW_SDCS) &: \
    $(FINAL_LAYOUT)/6_final.odb flow/views.tcl $(wildcard constraints/*.sdc) $(VIEW_SOURCE)
	mkdir -p $(VIEWS)
	$(VIEW_ENV) VIEW_STEP=abstract MODE_SDCS="$(SIGNOFF_MODES)" \
	  $(PNR) flow/views.tcl >$(VIEWS)/abstract.log 2>&1 \
	  || { tail -n 30 $(VIEWS)/abstract.log; exit 1; }

# --------------------------------------------------------------
# Parasitics and timing models
# --------------------------------------------------------------

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) &: $(FINAL_LAYOUT)/6_final.def flow/views.tcl $(VIEW_SOURCE)
	mkdir -p $(VIEWS)
	$(VIEW_ENV) VIEW_STEP=parasitics DEF_IN=$(FINAL_LAYOUT)/6_final.def \
	  $(VIEW_OPENROAD) flow/views.tcl >$(VIEWS)/parasitics.log 2>&1 \
	  || { tail -n 30 $(VIEWS)/parasitics.log; exit 1; }

# One session a corner, each with that corner's libraries alone, timed
# in func mode.
$(VIEWS)/$(TOP)_%.lib: $(FINAL_LAYOUT)/6_final.odb $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_%.spef flow/views.tcl \
    $(VIEW_SOURCE)
	$(VIEW_ENV) VIEW_STEP=corner VIEW_CORNER=$* MODEL_SDC=$(VIEWS)/$(TOP)_func.sdc \
	  $(PNR) flow/views.tcl >$(VIEWS)/corner_$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS)/corner_$*.log; exit 1; }

# --------------------------------------------------------------
# Pad map
# --------------------------------------------------------------

$(VIEWS)/$(TOP)_pads.csv $(VIEWS)/$(TOP)_pads.rst &: $(FINAL_LAYOUT)/6_final.odb flow/pad_map.tcl $(VIEW_SOURCE)
	mkdir -p $(VIEWS)
	$(VIEW_ENV) $(PNR) flow/pad_map.tcl >$(VIEWS)/pad_map.log 2>&1 \
	  || { tail -n 30 $(VIEWS)/pad_map.log; exit 1; }
	grep -h '^pad map:' $(VIEWS)/pad_map.log

# --------------------------------------------------------------
# Read-back
# --------------------------------------------------------------

# Each view is read in a new session: each timing model against the
# abstract, each corner's parasitics onto the final netlist, and the
# netlist with the parasitics and libraries of each sign-off corner in
# each mode, whose slack is compared with sign-off's report. The
# abstract's pins are compared with the GDS labels and the netlist
# ports. Every step runs, and any failure fails the target.
check-views: $(VIEW_FILES)
	@rm -rf $(READBACK)
	@mkdir -p $(READBACK)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for step in check_model check_parasitics; do \
	    $(VIEW_ENV) VIEW_STEP=$$step VIEW_CORNER=$$corner $(PNR) flow/views.tcl \
	      >$(READBACK)/$${step}_$$corner.log 2>&1 \
	      || { tail -n 5 $(READBACK)/$${step}_$$corner.log; echo "FAIL views: $$step $$corner"; status=1; }; \
	  done; \
	done; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(READBACK_CORNERS); do \
	    $(VIEW_ENV) VIEW_STEP=check_timing VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PNR) flow/views.tcl \
	      >$(READBACK)/timing_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 5 $(READBACK)/timing_$${mode}_$$corner.log; echo "FAIL views: timing $$mode $$corner"; status=1; }; \
	  done; \
	done; \
	python3 flow/view_pins.py --top $(TOP) --lef $(VIEWS)/$(TOP).lef --gds $(VIEWS)/$(TOP).gds \
	  --layer-map $(PLATFORM)/sg13g2.map --netlist $(VIEWS)/$(TOP).v --pg-netlist $(VIEWS)/$(TOP)_pg.v \
	  >$(READBACK)/pins.log 2>&1 \
	  || { grep -q '^FAIL' $(READBACK)/pins.log || tail -n 5 $(READBACK)/pins.log; status=1; }; \
	VIEWS_DIR=$(VIEWS) VIEW_STEP=compare SIGNOFF_REPORT=$(SIGNOFF_REPORT) READBACK_TOLERANCE_NS=$(READBACK_NS) \
	  VIEW_MODES="$(VIEW_MODES)" READBACK_CORNERS="$(READBACK_CORNERS)" \
	  TIMING_LOGS="$(foreach mode,$(VIEW_MODES),$(foreach corner,$(READBACK_CORNERS),$(READBACK)/timing_$(mode)_$(corner).log))" \
	  tclsh flow/views.tcl >$(READBACK)/compare.log 2>&1 \
	  || { grep -q '^FAIL' $(READBACK)/compare.log || tail -n 5 $(READBACK)/compare.log; status=1; }; \
	for log in $(READBACK)/check_*.log $(READBACK)/pins.log $(READBACK)/compare.log; do \
	  grep -h '^views:\|^FAIL' $$log; \
	done | tee $(READBACK)/summary.log; \
	exit $$status

# --------------------------------------------------------------
# Failing case
# --------------------------------------------------------------

# The read-back must fail against a sign-off report whose func setup
# slack at the slow corner is moved by 0.2 ns.
VIEW_CASE := tests/cases/views_report_shift.py

case-views: $(VIEW_FILES)
	@mkdir -p $(VIEWS)/case
	@python3 $(VIEW_CASE) $(SIGNOFF_REPORT) $(VIEWS)/case/report.json
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views \
	    SIGNOFF_REPORT=$(VIEWS)/case/report.json READBACK=$(VIEWS)/case/readback >$(VIEWS)/case/case.log 2>&1; then \
	  echo "$(VIEW_CASE): the read-back passed a report with a moved figure"; exit 1; \
	fi
	@grep -h '^FAIL views:' $(VIEWS)/case/case.log || { echo "$(VIEW_CASE): no 'FAIL views:' in $(VIEWS)/case/case.log"; exit 1; }
	@echo "$(VIEW_CASE): failed as it must"
