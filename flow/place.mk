# ==============================================================
# place.mk  Make rules for placement and global routing
# ==============================================================

PLACE_FILES   := flow/setup.tcl $(LEVEL_TCL) flow/read_registers.tcl flow/place.tcl flow/scan_insert.tcl flow/scan_stitch.tcl flow/spares.tcl
GROUTE_FILES  := flow/setup.tcl $(LEVEL_TCL) flow/global_route.tcl
PICTURE_FILES := flow/picture.tcl
MODE_SDCS     := func constraints/$(LEVEL_SDC)_func.sdc bist constraints/$(LEVEL_SDC)_bist.sdc
PLACE_HOOKS    = $(wildcard tools/hooks/place_*.tcl)
OPENROAD      ?= openroad

.PHONY: place groute pictures

# --------------------------------------------------------------
# Placement and scan chains
# --------------------------------------------------------------

place: $(LAYOUT)/2_place.odb

$(LAYOUT)/2_place.odb $(LAYOUT)/2_place.def $(LAYOUT)/2_place.v $(LAYOUT)/2_place_scan_chains.txt &: $(LAYOUT)/1_floorplan.odb $(PLACE_FILES) $(PLACE_HOOKS) $(wildcard constraints/*.sdc)
	BUILD=$(BUILD) DB_IN=$< FLOW_SDC=$(FLOW_SDC) MODE_SDCS="$(MODE_SDCS)" \
	  $(PNR) flow/place.tcl >$(LAYOUT)/2_place.log 2>&1 \
	  || { tail -n 30 $(LAYOUT)/2_place.log; exit 1; }
	grep -h '^scan:' $(LAYOUT)/2_place.log
	cat $(LAYOUT)/reports/place_summary.txt


# --------------------------------------------------------------
# Global route and pictures
# --------------------------------------------------------------

# The pictures are drawn before the overflow verdict, so that a
# failing route still leaves its congestion map.
groute: $(LAYOUT)/3_groute.odb

$(LAYOUT)/3_groute.odb: $(LAYOUT)/2_place.odb $(GROUTE_FILES) $(PICTURE_FILES) $(PLACE_HOOKS)
	BUILD=$(BUILD) DB_IN=$< FLOW_SDC=$(FLOW_SDC) MODE_SDCS="$(MODE_SDCS)" \
	  $(PNR) flow/global_route.tcl >$(LAYOUT)/3_groute.log 2>&1; \
	status=$$?; \
	PICTURE_DEF=$(LAYOUT)/3_groute.def PICTURE_SETTINGS=$(LAYOUT)/3_groute.settings.tcl \
	PICTURE_LAYOUT=$(abspath $(LAYOUT))/layout.png PICTURE_CONGESTION=$(abspath $(LAYOUT))/congestion.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -exit -no_splash flow/picture.tcl \
	  >$(LAYOUT)/picture.log 2>&1 || tail -n 10 $(LAYOUT)/picture.log; \
	cat $(LAYOUT)/reports/groute_summary.txt; \
	if [ $$status -ne 0 ]; then rm -f $@; grep -h '^Error' $(LAYOUT)/3_groute.log; exit 1; fi

$(LAYOUT)/3_groute.def $(LAYOUT)/layout.png $(LAYOUT)/congestion.png: $(LAYOUT)/3_groute.odb

pictures: $(LAYOUT)/layout.png $(LAYOUT)/congestion.png
