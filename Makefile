# ==============================================================
# Makefile  Build, check and sign off the sector trigger chip
# ==============================================================

# The level: ctc_chip (512-word macros), ctc_chip_long (1024-word
# macros) or ctc_chip_fast (ctc_chip at 140 MHz), all from the same
# sources. Each builds in a folder of its own, which BUILD= on the
# command line can move.
TOP      ?= ctc_chip
include flow/levels/$(TOP).mk
BUILD    := $(LEVEL_BUILD)

# The level's core clock period in func and bist, from its design
# description
LEVEL_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(LEVEL_DESIGN)"))["clocks"][0]["period_ns"])')
CONFIG   := signoff/$(TOP).toml
export FLOW_LEVEL := $(TOP)
RTL      := rtl/ctc_pkg.sv $(filter-out rtl/ctc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NETLIST  := $(BUILD)/synth/$(TOP).v
FLOW_SDC := constraints/$(LEVEL_SDC)_flow.sdc

# Final database and its sign-off run
FINAL_LAYOUT ?= $(BUILD)/layout
SIGNOFF_OUT  ?= $(BUILD)/signoff/$(basename $(notdir $(CONFIG)))

include tools/tools.mk
-include flow/layout.mk
include scripts/checks.mk
include scripts/lint.mk
include scripts/bench_cases.mk
include scripts/align_miter.mk
include scripts/ring_map.mk
include scripts/ring_gate.mk
include scripts/antenna.mk
include scripts/power.mk
include scripts/frozen.mk

# Placed database for the early constraint check
EARLY_DEF ?= $(BUILD)/layout/2_place.def

.DEFAULT_GOAL := help
.PHONY: help synth equiv equiv-placed sim-check early signoff-bench test signoff doc-pictures print-%

# --------------------------------------------------------------
# Help
# --------------------------------------------------------------

help:
	@echo "make synth          synthesize the RTL into $(SYNTH_DIR)/$(TOP).v"
	@echo "make equiv          prove NETLIST equal to the RTL (default: the synthesized one)"
	@echo "make sim-check      lint and elaborate the RTL"
	@echo "make early          sign-off constraint check on EARLY_DEF ($(EARLY_DEF))"
	@echo "make signoff-bench  sign-off checks of the lock, design description and testbench"
	@echo "make test           the test suite that CI runs, on every level (LEVELS=... for some)"
	@echo "make signoff        clean rebuild to GDS, the sign-off run and the own checks, both levels side by side"
	@echo "make gds            synthesis through the GDS into the level's layout folder"
	@echo "TOP=ctc_chip_long   any target on the long-history level (default TOP=ctc_chip)"
	@echo "TOP=ctc_chip_fast   any target on the 140 MHz speed grade"
	@echo "make views          hand-off views of FINAL_LAYOUT ($(FINAL_LAYOUT)) into build/views, read back"
	@echo "make check-ring-map committed ring map against the one generated from the package"
	@echo "make lint-widths    width lint of the RTL (LINT_LEVELS, default the level)"
	@echo "make check-antenna  the kit's antenna deck in its strict form on the final GDS"
	@echo "make doc-pictures   scale the last layout pictures into doc/images"

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(RTL) $(wildcard constraints/*.sdc) flow/levels/$(TOP).mk tools/synth.tcl tools/tools.mk
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)
	cat $(SYNTH_DIR)/cell_count.txt

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# A netlist from layout is taken as it stands: its own rules depend on
# NETLIST in turn.
equiv: $(filter $(SYNTH_DIR)/$(TOP).v,$(NETLIST))
	$(EQUIV_REFERENCE)
	$(EQUIV_JOB)
	$(EQUIV_RUN)

sim-check:
	$(LINT)
	$(ELABORATE)

# The placed netlist carries the scan chains and the spare cells.
equiv-placed:
	$(MAKE) --no-print-directory equiv NETLIST=$(LAYOUT)/2_place.v

early:
	signoff run $(CONFIG) --early $(EARLY_DEF) --out $(BUILD)/signoff/early

signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench

# --------------------------------------------------------------
# Test suite
# --------------------------------------------------------------

# Every level unless LEVELS names some; each level builds in its own
# folder, and the logs go under build/.
TEST_LEVELS    := ctc_chip ctc_chip_long ctc_chip_fast
SIGNOFF_LEVELS := ctc_chip ctc_chip_long ctc_chip_fast

test:
	BUILD=build LEVELS="$(or $(LEVELS),$(TEST_LEVELS))" scripts/run_tests.sh

signoff:
	BUILD=build LEVELS="$(or $(LEVELS),$(SIGNOFF_LEVELS))" scripts/run_signoff.sh

# A setting of the level, for the runner scripts
print-%:
	@echo $($*)

# --------------------------------------------------------------
# Pictures for the documents
# --------------------------------------------------------------

# The committed layout picture and the spare cluster picture are drawn
# from the final DEF, the congestion map from the last global route
# (make groute), all scaled to 1200 pixels wide.
doc-pictures:
	mkdir -p doc/images
	PICTURE_DEF=$(FINAL_LAYOUT)/6_final.def PICTURE_LAYOUT=$(abspath $(FINAL_LAYOUT))/final.png \
	  PICTURE_SPARES=$(abspath $(FINAL_LAYOUT))/spares.draw \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -exit -no_splash flow/picture.tcl \
	  >$(FINAL_LAYOUT)/final_picture.log 2>&1
	convert $(FINAL_LAYOUT)/final.png -resize 1200x doc/images/layout$(LEVEL_PICTURES).png
	convert $(FINAL_LAYOUT)/final.png -fill none -stroke yellow -strokewidth 6 \
	  -draw "$$(cat $(FINAL_LAYOUT)/spares.draw)" -resize 1200x doc/images/spares$(LEVEL_PICTURES).png
	convert $(LAYOUT)/congestion.png -resize 1200x doc/images/congestion$(LEVEL_PICTURES).png
