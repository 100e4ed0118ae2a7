# ==============================================================
# views.mk  Make rules for the hand-off views
# ==============================================================

VIEWS          := $(BUILD)/views
VIEW_CORNERS   := slow typ fast
VIEW_SDCS      := $(filter %.sdc,$(SIGNOFF_MODES))
VIEW_DOCS      := doc/specification.rst doc/ring_map.rst
VIEW_ENV        = VIEWS_DIR=$(VIEWS) DB_IN=$(LAYOUT)/6_final.odb

VIEW_FILES     := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
                  $(addprefix $(VIEWS)/,$(notdir $(VIEW_SDCS))) \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef)

.PHONY: views

# --------------------------------------------------------------
# All views
# --------------------------------------------------------------

# The pad map is a table of the specification, and the ring map is
# generated into the documents, so both are handed off from doc/.
views: $(VIEW_FILES) $(VIEWS)/readback.log $(VIEW_DOCS)
	@ls -l $(VIEW_FILES)
	@echo "pad map:  doc/specification.rst (Pad map)"
	@echo "ring map: doc/ring_map.rst"

# --------------------------------------------------------------
# GDS and netlist
# --------------------------------------------------------------

$(VIEWS)/$(TOP).gds: $(LAYOUT)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v: $(LAYOUT)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

# --------------------------------------------------------------
# Abstract and mode constraints
# --------------------------------------------------------------

$(VIEWS)/$(TOP).lef $(addprefix $(VIEWS)/,$(notdir $(VIEW_SDCS))) &: \
    $(LAYOUT)/6_final.odb flow/views.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(VIEWS)
	$(VIEW_ENV) VIEW_STEP=abstract MODE_SDC_FILES="$(VIEW_SDCS)" \
	  $(PNR) flow/views.tcl >$(VIEWS)/abstract.log 2>&1 \
	  || { tail -n 30 $(VIEWS)/abstract.log; exit 1; }

# --------------------------------------------------------------
# Timing models and parasitics
# --------------------------------------------------------------

# One session a corner, each with that corner's libraries alone, timed
# in func mode.
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(LAYOUT)/6_final.odb $(VIEWS)/$(TOP)_func.sdc \
    flow/views.tcl tools/hooks/extract_options.tcl
	$(VIEW_ENV) VIEW_STEP=corner VIEW_CORNER=$* MODEL_SDC=$(VIEWS)/$(TOP)_func.sdc \
	  $(PNR) flow/views.tcl >$(VIEWS)/corner_$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS)/corner_$*.log; exit 1; }

# --------------------------------------------------------------
# Read-back
# --------------------------------------------------------------

# Each view is read in a new session: the abstract with each timing
# model, and each corner's parasitics onto the final netlist.
$(VIEWS)/readback.log: $(VIEW_FILES) flow/views.tcl
	rm -f $@.part
	for corner in $(VIEW_CORNERS); do \
	  for step in check_model check_parasitics; do \
	    $(VIEW_ENV) VIEW_STEP=$$step VIEW_CORNER=$$corner $(PNR) flow/views.tcl >>$@.part 2>&1 \
	    || { tail -n 30 $@.part; exit 1; }; \
	  done; \
	done
	mv $@.part $@
	grep -h '^views:' $@
