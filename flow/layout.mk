# ==============================================================
# layout.mk  Make rules for the layout stages
# ==============================================================

LAYOUT           := $(BUILD)/layout
LEVEL_TCL        := flow/levels/$(TOP).tcl
FLOORPLAN_FILES  := flow/setup.tcl $(LEVEL_TCL) flow/read_registers.tcl flow/floorplan.tcl flow/pdn.tcl flow/spares.tcl
PLACED_DEF       ?= $(LAYOUT)/2_place.def
FLOORPLAN_CASES  := tests/cases/floorplan_swapped_pads.def tests/cases/floorplan_port_topmetal2.def

.PHONY: floorplan check-floorplan check-floorplan-cases

# --------------------------------------------------------------
# Floorplan, pad ring and power grid
# --------------------------------------------------------------

floorplan: $(LAYOUT)/1_floorplan.odb

$(LAYOUT)/1_floorplan.odb $(LAYOUT)/1_floorplan.def &: $(NETLIST) $(FLOW_SDC) $(FLOORPLAN_FILES)
	mkdir -p $(LAYOUT)
	BUILD=$(BUILD) NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR) flow/floorplan.tcl >$(LAYOUT)/1_floorplan.log 2>&1 \
	  || { tail -n 30 $(LAYOUT)/1_floorplan.log; exit 1; }
	grep -h '^floorplan:\|^pdn:' $(LAYOUT)/1_floorplan.log


# --------------------------------------------------------------
# Floorplan check
# --------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	FLOORPLAN_DEF=$(PLACED_DEF) $(PNR) scripts/check_floorplan.tcl

# Each case breaks the plan in one way, which its first line names
# ('# expect: FAIL item'). The check must fail and report that item.
check-floorplan-cases: $(FLOORPLAN_CASES)
	@mkdir -p $(FINAL_LAYOUT)
	@for case in $(FLOORPLAN_CASES); do \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if FLOORPLAN_DEF=$$case $(PNR) scripts/check_floorplan.tcl >$(FINAL_LAYOUT)/check_case.log 2>&1; then \
	    echo "$$case: the check passed a layout that breaks the plan"; exit 1; \
	  fi; \
	  grep "^$$expect" $(FINAL_LAYOUT)/check_case.log || { echo "$$case: no '$$expect'"; exit 1; }; \
	done

-include flow/place.mk
-include flow/route.mk
-include flow/views.mk
