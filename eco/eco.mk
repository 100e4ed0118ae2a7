# ==============================================================
# eco.mk  Patched sources, synthesis and bench of release 1.3
# ==============================================================

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_SYNTH      := $(ECO_DIR)/synth
ECO_PATCH      := eco/bist_fail_clear.patch
ECO_RTL        := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_CELL_CASE  := tests/cases/eco_cells_outside_pair.sed

# The bench takes twelve runs at most, so the restart case takes the
# place of the port B fault run. It runs that whole test first.
ECO_RUN_OLD    := +test=bist +sram_fault=patch_mem[2],B,300,17 +align_depth=24
ECO_RUN_NEW    := +test=bist_restart +sram_fault=patch_mem[2],B,300,17 +align_depth=24

.PHONY: eco-source eco-synth eco-check-cells eco-case-cells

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
