# ==============================================================
# metal_eco.mk  Make rules for the metal-only change
# ==============================================================

# Release 1.2's final database in $(LAYOUT) is the frozen start, rebuilt
# by the layout rules above. The change writes its own folder.
ECO_BUILD     := $(BUILD)/eco
ECO_LAYOUT    := $(ECO_BUILD)/layout
ECO_FILES     := flow/setup.tcl flow/spares.tcl flow/metal_eco.tcl
ECO_BASE_MD5  := eco/release12_def.md5
ECO_ENV        = BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) MODE_SDCS="$(SIGNOFF_MODES)"

.PHONY: eco-layout eco-gds

eco-layout: $(ECO_LAYOUT)/6_final.odb

# --------------------------------------------------------------
# Change on the routed database
# --------------------------------------------------------------

# The start must be release 1.2's own layout: its DEF has the checksum
# recorded for that release.
$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v &: \
    $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.def $(ECO_FILES) $(ECO_BASE_MD5) $(FLOW_SDC)
	@sum=$$(md5sum <$(LAYOUT)/6_final.def | cut -d ' ' -f 1); \
	if [ "$$sum" != "$$(cat $(ECO_BASE_MD5))" ]; then \
	  echo "FAIL eco: $(LAYOUT)/6_final.def has checksum $$sum, not release 1.2's $$(cat $(ECO_BASE_MD5))"; exit 1; \
	fi; \
	echo "eco: start $(LAYOUT)/6_final.def, checksum $$sum"
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)
	DB_IN=$(LAYOUT)/6_final.odb FLOW_SDC=$(FLOW_SDC) ECO_DIR=$(ECO_LAYOUT) \
	  $(PNR) flow/metal_eco.tcl >$(ECO_LAYOUT)/6_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/6_eco.log; exit 1; }
	grep -h '^eco:' $(ECO_LAYOUT)/6_eco.log
	cat $(ECO_LAYOUT)/reports/eco_summary.txt

# --------------------------------------------------------------
# Parasitics, timing and clock reports of the changed layout
# --------------------------------------------------------------

$(ECO_LAYOUT)/%.rcx.spef: $(ECO_LAYOUT)/%.def flow/extract.tcl
	DEF_IN=$< SPEF_OUT=$@ $(OPENROAD) -threads 4 -exit -no_splash flow/extract.tcl \
	  >$(ECO_LAYOUT)/$*.extract.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/$*.extract.log; exit 1; }

$(ECO_LAYOUT)/reports/final_timing.txt: $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.rcx.spef $(TIMING_FILES)
	$(ECO_ENV) DB_IN=$< SPEF_IN=$(ECO_LAYOUT)/6_final.rcx.spef $(PNR) flow/final_timing.tcl \
	  >$(ECO_LAYOUT)/6_timing.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/6_timing.log; exit 1; }

$(ECO_LAYOUT)/reports/eco_timing.txt: $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.rcx.spef flow/eco_timing.tcl flow/setup.tcl flow/modes.tcl
	$(ECO_ENV) DB_IN=$< SPEF_IN=$(ECO_LAYOUT)/6_final.rcx.spef ECO_DIR=$(ECO_LAYOUT) $(PNR) flow/eco_timing.tcl \
	  >$(ECO_LAYOUT)/6_eco_timing.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/6_eco_timing.log; exit 1; }

$(ECO_LAYOUT)/reports/clock_regions.txt: $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.rcx.spef flow/clock_report.tcl flow/test_clock.tcl flow/setup.tcl
	$(ECO_ENV) DB_IN=$< SPEF_IN=$(ECO_LAYOUT)/6_final.rcx.spef CLOCK_REPORT=$@ \
	  $(PNR) flow/clock_report.tcl >$(ECO_LAYOUT)/6_clock.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/6_clock.log; exit 1; }

$(ECO_LAYOUT)/reports/clock_gates.txt: $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.rcx.spef flow/gate_report.tcl flow/setup.tcl flow/modes.tcl
	$(ECO_ENV) DB_IN=$< SPEF_IN=$(ECO_LAYOUT)/6_final.rcx.spef GATE_REPORT=$@ \
	  $(PNR) flow/gate_report.tcl >$(ECO_LAYOUT)/6_gates.log 2>&1 || { rm -f $@; tail -n 30 $(ECO_LAYOUT)/6_gates.log; exit 1; }

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------

# Streamed, sealed and filled as release 1.2's, so that fill changes
# only on the layers whose wires changed.
eco-gds: $(ECO_LAYOUT)/6_final.gds

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/reports/final_timing.txt \
                           $(ECO_LAYOUT)/reports/eco_timing.txt $(ECO_LAYOUT)/reports/clock_regions.txt \
                           $(ECO_LAYOUT)/reports/clock_gates.txt flow/stream.py flow/fill_active.py flow/route.mk
	$(call stream_gds,$(ECO_LAYOUT))
