# ==============================================================
# route.mk  Make rules for clock trees, routing and the GDS
# ==============================================================

CTS_FILES     := flow/setup.tcl $(LEVEL_TCL) flow/read_registers.tcl flow/modes.tcl flow/cts.tcl flow/spares.tcl flow/test_clock.tcl \
                 flow/ring_gates.tcl flow/scan_stitch.tcl $(wildcard tools/hooks/cts_*.tcl) \
                 $(wildcard tools/hooks/hold_options.tcl)
ROUTE_FILES   := flow/setup.tcl $(LEVEL_TCL) flow/modes.tcl flow/route.tcl flow/spares.tcl $(wildcard tools/hooks/route_*.tcl) \
                 tools/hooks/extract_options.tcl $(wildcard tools/hooks/hold_options.tcl)
ECO_FILES     := flow/setup.tcl $(LEVEL_TCL) flow/modes.tcl flow/eco.tcl flow/spares.tcl flow/clock_regions.tcl \
                 flow/clock_balance.tcl $(wildcard tools/hooks/hold_options.tcl)
FINISH_FILES  := flow/setup.tcl $(LEVEL_TCL) flow/finish.tcl flow/spares.tcl
TIMING_FILES  := flow/setup.tcl $(LEVEL_TCL) flow/modes.tcl flow/final_timing.tcl
SIGNOFF_MODES := func constraints/$(LEVEL_SDC)_func.sdc bist constraints/$(LEVEL_SDC)_bist.sdc \
                 shift constraints/ctc_chip_shift.sdc
STAGE_ENV      = BUILD=$(BUILD) FLOW_SDC=$(FLOW_SDC) MODE_SDCS="$(SIGNOFF_MODES)"

# KLayout runs the kit's seal ring and fill scripts in its own
# technology, which it finds through these.
KIT_KLAYOUT   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_ENV    = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
STREAM_LEFS   := $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(PLATFORM)/lef/bondpad_70x70.lef $(SRAM_LEF)
STREAM_GDS    := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds \
                 $(PLATFORM)/gds/bondpad_70x70.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds

GATE_CASES    := tests/cases/gate_enable_cut.tcl tests/cases/gate_none.tcl
GATE_CASE_DB  ?= $(LAYOUT)/4_cts.odb

.PHONY: cts route eco final gds check-gate-report-cases hold-margins trial-report

# --------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------

cts: $(LAYOUT)/4_cts.odb

$(LAYOUT)/4_cts.odb $(LAYOUT)/4_cts.def $(LAYOUT)/scan_chains.txt &: $(LAYOUT)/2_place.odb $(CTS_FILES) $(wildcard constraints/*.sdc)
	$(STAGE_ENV) DB_IN=$< $(PNR) flow/cts.tcl >$(LAYOUT)/4_cts.log 2>&1 \
	  || { tail -n 30 $(LAYOUT)/4_cts.log; exit 1; }
	grep -h '^scan:' $(LAYOUT)/4_cts.log


# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

route: $(LAYOUT)/5_route.odb

$(LAYOUT)/5_route.odb $(LAYOUT)/5_route.def &: $(LAYOUT)/4_cts.odb $(ROUTE_FILES) $(wildcard constraints/*.sdc)
	$(STAGE_ENV) DB_IN=$< $(PNR) flow/route.tcl >$(LAYOUT)/5_route.log 2>&1 \
	  || { tail -n 30 $(LAYOUT)/5_route.log; exit 1; }


# --------------------------------------------------------------
# Parasitics as sign-off extracts them
# --------------------------------------------------------------

$(LAYOUT)/%.rcx.spef: $(LAYOUT)/%.def flow/extract.tcl
	DEF_IN=$< SPEF_OUT=$@ $(OPENROAD) -threads 4 -exit -no_splash flow/extract.tcl \
	  >$(LAYOUT)/$*.extract.log 2>&1 || { tail -n 30 $(LAYOUT)/$*.extract.log; exit 1; }

# --------------------------------------------------------------
# Repair on the routed die
# --------------------------------------------------------------

eco: $(LAYOUT)/5_eco.odb

# The stage runs three times: the clk tree's new cell sizes reroute
# their nets, and each later pass evens out what the new wires moved.
$(LAYOUT)/5_eco1.odb $(LAYOUT)/5_eco1.def &: $(LAYOUT)/5_route.odb $(LAYOUT)/5_route.rcx.spef $(ECO_FILES) $(wildcard constraints/*.sdc)
	$(STAGE_ENV) ECO_STAGE=5_eco1 DB_IN=$< SPEF_IN=$(LAYOUT)/5_route.rcx.spef $(PNR) flow/eco.tcl >$(LAYOUT)/5_eco1.log 2>&1 \
	  || { tail -n 30 $(LAYOUT)/5_eco1.log; exit 1; }

$(LAYOUT)/5_eco2.odb $(LAYOUT)/5_eco2.def &: $(LAYOUT)/5_eco1.odb $(LAYOUT)/5_eco1.rcx.spef $(ECO_FILES) $(wildcard constraints/*.sdc)
	$(STAGE_ENV) ECO_STAGE=5_eco2 DB_IN=$< SPEF_IN=$(LAYOUT)/5_eco1.rcx.spef $(PNR) flow/eco.tcl >$(LAYOUT)/5_eco2.log 2>&1 \
	  || { tail -n 30 $(LAYOUT)/5_eco2.log; exit 1; }

$(LAYOUT)/5_eco.odb $(LAYOUT)/5_eco.def &: $(LAYOUT)/5_eco2.odb $(LAYOUT)/5_eco2.rcx.spef $(ECO_FILES) $(wildcard constraints/*.sdc)
	$(STAGE_ENV) ECO_STAGE=5_eco DB_IN=$< SPEF_IN=$(LAYOUT)/5_eco2.rcx.spef $(PNR) flow/eco.tcl >$(LAYOUT)/5_eco.log 2>&1 \
	  || { tail -n 30 $(LAYOUT)/5_eco.log; exit 1; }


# --------------------------------------------------------------
# Fill cells, final views and timing by mode
# --------------------------------------------------------------

final: $(LAYOUT)/6_final.odb $(LAYOUT)/reports/final_timing.txt $(LAYOUT)/reports/clock_regions.txt \
       $(LAYOUT)/reports/clock_gates.txt

$(LAYOUT)/6_final.odb $(LAYOUT)/6_final.def $(LAYOUT)/6_final.v &: $(LAYOUT)/5_eco.odb $(FINISH_FILES) $(wildcard constraints/*.sdc)
	$(STAGE_ENV) DB_IN=$< $(PNR) flow/finish.tcl >$(LAYOUT)/6_final.log 2>&1 \
	  || { tail -n 30 $(LAYOUT)/6_final.log; exit 1; }


$(LAYOUT)/reports/final_timing.txt: $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.rcx.spef $(TIMING_FILES)
	$(STAGE_ENV) DB_IN=$< SPEF_IN=$(LAYOUT)/6_final.rcx.spef $(PNR) flow/final_timing.tcl \
	  >$(LAYOUT)/6_timing.log 2>&1 || { tail -n 30 $(LAYOUT)/6_timing.log; exit 1; }

# clk arrival by core region, from the same parasitics
$(LAYOUT)/reports/clock_regions.txt: $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.rcx.spef flow/clock_report.tcl flow/clock_regions.tcl \
                                     flow/test_clock.tcl flow/setup.tcl
	$(STAGE_ENV) DB_IN=$< SPEF_IN=$(LAYOUT)/6_final.rcx.spef CLOCK_REPORT=$@ \
	  $(PNR) flow/clock_report.tcl >$(LAYOUT)/6_clock.log 2>&1 || { tail -n 30 $(LAYOUT)/6_clock.log; exit 1; }

# Clock gates with their registers, latency and enable slack. A gate
# that cannot be timed fails the stage.
$(LAYOUT)/reports/clock_gates.txt: $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.rcx.spef flow/gate_report.tcl flow/setup.tcl flow/modes.tcl
	$(STAGE_ENV) DB_IN=$< SPEF_IN=$(LAYOUT)/6_final.rcx.spef GATE_REPORT=$@ \
	  $(PNR) flow/gate_report.tcl >$(LAYOUT)/6_gates.log 2>&1 || { rm -f $@; tail -n 30 $(LAYOUT)/6_gates.log; exit 1; }

# Each case script spoils the clock gates of a database in one way,
# which its expect line names. The report must fail with that message.
check-gate-report-cases: $(GATE_CASE_DB) $(GATE_CASES)
	@for case in $(GATE_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  DB_IN=$(GATE_CASE_DB) CASE_DB=$(LAYOUT)/gate_case.odb $(PNR) $$case >$(LAYOUT)/gate_case.log 2>&1 \
	    || { echo "$$case: the case database was not written"; exit 1; }; \
	  if $(STAGE_ENV) DB_IN=$(LAYOUT)/gate_case.odb GATE_REPORT=$(LAYOUT)/gate_case.txt \
	       $(PNR) flow/gate_report.tcl >$(LAYOUT)/gate_case.log 2>&1; then \
	    echo "$$case: the report passed clock gates that it cannot time"; exit 1; \
	  fi; \
	  grep "$$expect" $(LAYOUT)/gate_case.log | head -n 1 || { echo "$$case: no '$$expect'"; exit 1; }; \
	done

# --------------------------------------------------------------
# Hold margins of the repair stages
# --------------------------------------------------------------

# The final database is timed with each stage's parasitics, and the
# optimism of each estimate against the extracted wires is tabled.
hold-margins: $(LAYOUT)/reports/hold_margins.txt

$(LAYOUT)/reports/hold_margins.txt: $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.rcx.spef flow/hold_slacks.tcl \
                                    flow/hold_margins.py flow/setup.tcl flow/modes.tcl
	for kind in placement global_route extracted; do \
	  $(STAGE_ENV) DB_IN=$< SPEF_IN=$(LAYOUT)/6_final.rcx.spef HOLD_PARASITICS=$$kind \
	    $(PNR) flow/hold_slacks.tcl >$(LAYOUT)/6_hold_$$kind.log 2>&1 \
	    || { tail -n 30 $(LAYOUT)/6_hold_$$kind.log; exit 1; }; \
	done
	python3 flow/hold_margins.py --reports $(LAYOUT)/reports --out $@

# Final timing by class of path (reads, writes, logic, resets,
# crossings, forwarded clocks), which judges a trial layout
trial-report: $(LAYOUT)/reports/trial_paths.txt

$(LAYOUT)/reports/trial_paths.txt: $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.rcx.spef flow/trial_report.tcl \
                                   flow/setup.tcl flow/modes.tcl
	$(STAGE_ENV) DB_IN=$< SPEF_IN=$(LAYOUT)/6_final.rcx.spef \
	  $(PNR) flow/trial_report.tcl >$(LAYOUT)/6_trial.log 2>&1 || { tail -n 30 $(LAYOUT)/6_trial.log; exit 1; }

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------

# The seal ring covers the whole die, and metal fill goes only inside
# it. The kit's seal ring cell draws its width along y, so it gets the
# die's height as width. The kit's filler runs with no_activ, since its
# Activ and poly step takes most of an hour on a die of this size;
# fill_active.py then tiles Activ and poly fill around the cells.
gds: $(LAYOUT)/6_final.gds

# $(1) layout folder with 6_final.def
# The kit's cell library writes a preprocessed copy of each cell's code
# under a fixed name in TMPDIR and deletes it, so two levels streamed at
# once took each other's copy away (sealring.py lost bondpad_code_pre.py).
# Each layout folder has a temporary folder of its own.
define stream_gds
mkdir -p $(1)/klayout_tmp
$(KLAYOUT_ENV) TMPDIR=$(abspath $(1))/klayout_tmp klayout -n sg13g2 -zz -r flow/stream.py \
  -rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd design=$(1)/6_final.def -rd top=$(TOP) \
  -rd allow_empty='RM_IHPSG13_.*BITKIT.*' -rd out=$(1)/6_merged.gds \
  >$(1)/6_gds.log 2>&1 || { tail -n 30 $(1)/6_gds.log; exit 1; }
die=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $(1)/6_final.def); \
die_x=$$(echo $$die | awk '{print $$1 / 1000}'); die_y=$$(echo $$die | awk '{print $$2 / 1000}'); \
$(KLAYOUT_ENV) TMPDIR=$(abspath $(1))/klayout_tmp klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
  -rd input=$(1)/6_merged.gds -rd output=$(1)/6_sealed.gds \
  -rd width=$$die_y -rd height=$$die_x \
  >>$(1)/6_gds.log 2>&1 || { tail -n 30 $(1)/6_gds.log; exit 1; }
$(KLAYOUT_ENV) TMPDIR=$(abspath $(1))/klayout_tmp klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
  -rd output_file=$(abspath $(1)/6_filled.gds) -rd no_activ $(1)/6_sealed.gds \
  >>$(1)/6_gds.log 2>&1 || { tail -n 30 $(1)/6_gds.log; exit 1; }
$(KLAYOUT_ENV) TMPDIR=$(abspath $(1))/klayout_tmp klayout -n sg13g2 -zz -r flow/fill_active.py \
  -rd input=$(1)/6_filled.gds -rd output=$(1)/6_final.gds \
  >>$(1)/6_gds.log 2>&1 || { tail -n 30 $(1)/6_gds.log; exit 1; }
grep -h -e '^stream:' -e '^fill:' $(1)/6_gds.log
endef

$(LAYOUT)/6_final.gds: $(LAYOUT)/6_final.def $(LAYOUT)/reports/final_timing.txt $(LAYOUT)/reports/clock_regions.txt \
                       $(LAYOUT)/reports/clock_gates.txt flow/stream.py flow/fill_active.py flow/route.mk
	$(call stream_gds,$(LAYOUT))
