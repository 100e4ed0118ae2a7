# ==============================================================
# checks.mk  Own checks beside sign-off, and their failing cases
# ==============================================================

include tools/checks_tools.mk

CHECKS          := $(BUILD)/checks
CHECK_TIMEOUT   ?= 900

FINAL_NETLIST   ?= $(FINAL_LAYOUT)/6_final.v
FINAL_DEF       ?= $(FINAL_LAYOUT)/6_final.def

# RTL of the checks that simulate it: release 1.3's own checks take the
# patched copy (make signoff sets it).
CHECK_RTL       ?= $(RTL)

# The chains are stitched last behind the clock tree, which a
# metal-only change keeps, so their report is always the layout
# build's.
SCAN_REPORT     ?= $(LAYOUT)/scan_chains.txt

# Kit models of cells and pads. The bond pad has no function and
# gets an empty module of its own.
KIT_REF         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS       := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
KIT_SRAM        := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v
SIM_CELLS        = $(addprefix $(SIM_LIBRARY) ,$(KIT_CELLS)) tests/bondpad_70x70.v

CHECK_MAKE       = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks check-scan check-xprop check-xprop-rtl check-xprop-netlist check-bist-netlist \
        check-bist-accept check-current check-latency check-cases case-scan-report case-scan-netlist \
        case-xprop case-xprop-frames case-bist case-bist-accept case-current case-latency hold-causes \
        case-hold-causes case-hold-bars case-floorplan-spread case-floorplan-outline

checks: check-scan check-xprop check-bist-netlist check-bist-accept check-current check-latency \
        check-macro-wires hold-causes

# ==============================================================
# Helpers
# ==============================================================

# A simulation passes on its own PASS line and a zero exit, so that a
# crash, a time-out or a missing verdict fails it.
# $(1) name, $(2) log, $(3) command
define simulation
timeout $(CHECK_TIMEOUT) $(3) >$(2) 2>&1; \
status=$$?; \
grep -v 'warning' $(2) | grep -v '^\s' | tail -n 24; \
if [ $$status -eq 124 ]; then echo "FAIL $(1): no end after $(CHECK_TIMEOUT) s"; exit 1; fi; \
grep -q '^PASS $(1)' $(2) || { grep -q '^FAIL $(1)' $(2) || echo "FAIL $(1): no verdict in $(2)"; exit 1; }; \
[ $$status -eq 0 ] || { echo "FAIL $(1): the simulator ended with status $$status"; exit 1; }
endef

# A case must make its check fail with the text on its first line
# ('# expect: TEXT').
# $(1) case file, $(2) log, $(3) make goal and settings
define expect_failure
expect=$$(sed -n '1s/^# expect: //p' $(1)); \
if $(CHECK_MAKE) $(3) >$(2) 2>&1; then \
  echo "$(1): the check passed a bad input, see $(2)"; exit 1; \
fi; \
grep -F -- "$$expect" $(2) || { echo "$(1): no '$$expect' in $(2)"; exit 1; }; \
echo "$(1): failed as it must"
endef

# ==============================================================
# Scan shift
# ==============================================================

SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_OUT     ?= $(CHECKS)/scan

check-scan:
	@mkdir -p $(SCAN_OUT)
	@echo "scan: netlist $(SCAN_NETLIST), chains $(SCAN_REPORT)"
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	@tclsh scripts/scan_chains.tcl $(SCAN_REPORT) $(SCAN_OUT)/scan_chains.svh
	@$(call simulation,scan,$(SCAN_OUT)/sim.log,$(SIMULATE) $(SIM_TOP) scan_shift_tb \
	  $(SIM_INCLUDE)$(SCAN_OUT) $(SIM_INCLUDE)tests $(SIM_CELLS) $(addprefix $(SIM_LIBRARY) ,$(KIT_SRAM)) \
	  $(SCAN_NETLIST) tests/scan_shift_tb.sv)

# ==============================================================
# Unknown control outputs after reset
# ==============================================================

XPROP_NETLIST ?= $(FINAL_NETLIST)
XPROP_OUT     ?= $(CHECKS)/xprop

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	@mkdir -p $(XPROP_OUT)
	@echo "xprop: RTL $(dir $(firstword $(CHECK_RTL)))"
	@$(call simulation,xprop,$(XPROP_OUT)/rtl.log,$(SIMULATE) $(SIM_TOP) xprop_tb $(SIM_INCLUDE)tests \
	  $(SIM_CELLS) $(addprefix $(SIM_LIBRARY) ,$(KIT_SRAM)) $(CHECK_RTL) tests/xprop_tb.sv)

check-xprop-netlist:
	@mkdir -p $(XPROP_OUT)
	@echo "xprop: netlist $(XPROP_NETLIST)"
	@test -f $(XPROP_NETLIST) || { echo "FAIL xprop: no netlist $(XPROP_NETLIST)"; exit 1; }
	@$(call simulation,xprop,$(XPROP_OUT)/netlist.log,$(SIMULATE) $(SIM_TOP) xprop_tb $(SIM_INCLUDE)tests \
	  $(SIM_CELLS) $(addprefix $(SIM_LIBRARY) ,$(KIT_SRAM)) $(XPROP_NETLIST) tests/xprop_tb.sv)

# ==============================================================
# Memory BIST on the netlist
# ==============================================================

# The testbench's SRAM model takes a fault option, so the good run and
# the failing case use the same model.
BIST_NETLIST ?= $(FINAL_NETLIST)
BIST_MODEL   ?= tb/sram_2p_model.sv
BIST_OUT     ?= $(CHECKS)/bist
BIST_ARGS    ?=

check-bist-netlist:
	@mkdir -p $(BIST_OUT)
	@echo "bist: netlist $(BIST_NETLIST), model $(BIST_MODEL) $(BIST_ARGS)"
	@test -f $(BIST_NETLIST) || { echo "FAIL bist: no netlist $(BIST_NETLIST)"; exit 1; }
	@$(call simulation,bist,$(BIST_OUT)/sim.log,$(SIMULATE) $(SIM_TOP) bist_netlist_tb $(SIM_INCLUDE)tests \
	  $(SIM_CELLS) $(BIST_MODEL) $(BIST_NETLIST) tests/bist_netlist_tb.sv $(BIST_ARGS))

# ==============================================================
# Accept against a BIST start
# ==============================================================

BIST_ACCEPT_RTL ?= $(CHECK_RTL)
BIST_ACCEPT_OUT ?= $(CHECKS)/bist_accept

check-bist-accept:
	@mkdir -p $(BIST_ACCEPT_OUT)
	@echo "bist accept: RTL $(dir $(firstword $(CHECK_RTL)))$(if $(filter-out $(CHECK_RTL),$(BIST_ACCEPT_RTL)), with $(filter-out $(CHECK_RTL),$(BIST_ACCEPT_RTL)))"
	@$(call simulation,bist_accept,$(BIST_ACCEPT_OUT)/sim.log,$(SIMULATE) $(SIM_TOP) bist_accept_tb \
	  $(SIM_INCLUDE)tests $(SIM_CELLS) $(addprefix $(SIM_LIBRARY) ,$(KIT_SRAM)) $(BIST_ACCEPT_RTL) \
	  tests/bist_accept_tb.sv)

# ==============================================================
# Supply current density
# ==============================================================

CURRENT_DEF ?= $(FINAL_DEF)
CURRENT_DIR ?= $(SIGNOFF_OUT)/ir
CURRENT_OUT ?= $(CHECKS)/current

check-current:
	@mkdir -p $(CURRENT_OUT)
	@echo "current: layout $(CURRENT_DEF), current files in $(CURRENT_DIR)"
	@CURRENT_DEF=$(CURRENT_DEF) CURRENT_DIR=$(CURRENT_DIR) timeout $(CHECK_TIMEOUT) \
	  $(CHECK_PNR) scripts/check_current.tcl >$(CURRENT_OUT)/current.log 2>&1; \
	status=$$?; \
	grep -v '^\[INFO' $(CURRENT_OUT)/current.log | grep -v '^read .*generated-by' | tail -n 30; \
	if [ $$status -eq 124 ]; then echo "FAIL current: no end after $(CHECK_TIMEOUT) s"; exit 1; fi; \
	grep -q '^PASS current' $(CURRENT_OUT)/current.log && [ $$status -eq 0 ]

# ==============================================================
# Trigger latency
# ==============================================================

LATENCY_DEF    ?= $(FINAL_DEF)
LATENCY_SPEF   ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
LATENCY_SDC    ?= constraints/$(LEVEL_SDC)_func.sdc
LATENCY_OUT    ?= $(CHECKS)/latency
LATENCY_LOGS   ?= $(shell grep -rl --include='*.log' '^FIGURE trigger_latency_cycles' $(SIGNOFF_OUT) 2>/dev/null)
LATENCY_DELAYS ?= $(LATENCY_OUT)/pad_delays.txt

check-latency:
	@mkdir -p $(LATENCY_OUT)
	@echo "latency: layout $(LATENCY_DEF), parasitics $(LATENCY_SPEF)"
	@if [ "$(LATENCY_DELAYS)" = "$(LATENCY_OUT)/pad_delays.txt" ]; then \
	  rm -f $(LATENCY_DELAYS); \
	  LATENCY_DEF=$(LATENCY_DEF) LATENCY_SPEF=$(LATENCY_SPEF) LATENCY_SDC=$(LATENCY_SDC) \
	  LATENCY_DELAYS=$(LATENCY_DELAYS) timeout $(CHECK_TIMEOUT) $(CHECK_PNR) scripts/latency_timing.tcl \
	    >$(LATENCY_OUT)/timing.log 2>&1; \
	  grep '^input\|^output\|^FAIL' $(LATENCY_OUT)/timing.log; \
	fi
	@LATENCY_PERIOD=$(LEVEL_PERIOD) tclsh scripts/check_latency.tcl $(LATENCY_DELAYS) $(LATENCY_LOGS)

# ==============================================================
# Hold-repair cells by cause
# ==============================================================

# It fails where the design cannot be read, holds no hold-repair cell,
# or takes more cells than release 1.4's bars, in all or captured in
# the register ring.
HOLD_DEF       ?= $(FINAL_DEF)
HOLD_OUT       ?= $(CHECKS)/hold_causes
HOLD_MAX_CELLS ?= 1700
HOLD_MAX_RING  ?= 300

hold-causes:
	@mkdir -p $(HOLD_OUT)
	@echo "hold causes: layout $(HOLD_DEF)"
	@HOLD_DEF=$(HOLD_DEF) HOLD_OUT=$(HOLD_OUT) HOLD_MAX_CELLS=$(HOLD_MAX_CELLS) HOLD_MAX_RING=$(HOLD_MAX_RING) \
	  timeout $(CHECK_TIMEOUT) \
	  $(CHECK_PNR) scripts/hold_causes.tcl >$(HOLD_OUT)/hold_causes.log 2>&1; \
	status=$$?; \
	grep -v -e '^\[' -e '^read ' -e 'generated-by' $(HOLD_OUT)/hold_causes.log | tail -n 30; \
	if [ $$status -eq 124 ]; then echo "FAIL hold causes: no end after $(CHECK_TIMEOUT) s"; exit 1; fi; \
	[ $$status -eq 0 ]

# ==============================================================
# Failing cases
# ==============================================================

# Each case is a small edit of a real input, or a small input of its
# own, that breaks one check in one way.
CASES := $(CHECKS)/cases

check-cases: case-scan-report case-scan-netlist case-xprop case-xprop-frames case-bist case-bist-accept \
             case-current case-latency case-hold-causes case-hold-bars case-macro-wires case-handoff-gds \
             case-floorplan-spread case-floorplan-outline

case-scan-report:
	@mkdir -p $(CASES)
	@awk -f tests/cases/scan_report_short_chain.awk $(SCAN_REPORT) >$(CASES)/scan_report.txt
	@$(call expect_failure,tests/cases/scan_report_short_chain.awk,$(CASES)/scan_report.log, \
	  check-scan SCAN_REPORT=$(CASES)/scan_report.txt SCAN_OUT=$(CASES)/scan_report)

case-scan-netlist:
	@mkdir -p $(CASES)
	@sed -f tests/cases/scan_netlist_swapped_cells.sed $(SCAN_NETLIST) >$(CASES)/scan_swapped.v
	@$(call expect_failure,tests/cases/scan_netlist_swapped_cells.sed,$(CASES)/scan_netlist.log, \
	  check-scan SCAN_NETLIST=$(CASES)/scan_swapped.v SCAN_OUT=$(CASES)/scan_netlist)

case-xprop:
	@mkdir -p $(CASES)
	@sed -f tests/cases/xprop_trig_reset_cut.sed $(XPROP_NETLIST) >$(CASES)/xprop_reset_cut.v
	@$(call expect_failure,tests/cases/xprop_trig_reset_cut.sed,$(CASES)/xprop.log, \
	  check-xprop-netlist XPROP_NETLIST=$(CASES)/xprop_reset_cut.v XPROP_OUT=$(CASES)/xprop)

case-xprop-frames:
	@mkdir -p $(CASES)
	@sed -f tests/cases/xprop_accept_cut.sed $(XPROP_NETLIST) >$(CASES)/xprop_accept_cut.v
	@$(call expect_failure,tests/cases/xprop_accept_cut.sed,$(CASES)/xprop_frames.log, \
	  check-xprop-netlist XPROP_NETLIST=$(CASES)/xprop_accept_cut.v XPROP_OUT=$(CASES)/xprop_frames)

case-bist:
	@mkdir -p $(CASES)
	@$(call expect_failure,tests/cases/bist_stuck_bit.args,$(CASES)/bist.log, \
	  check-bist-netlist BIST_OUT=$(CASES)/bist BIST_ARGS="$$(grep -v '^#' tests/cases/bist_stuck_bit.args)")

case-bist-accept:
	@mkdir -p $(CASES)
	@sed -f tests/cases/bist_accept_start_over_frame.sed rtl/memory_bist.sv >$(CASES)/memory_bist.sv
	@$(call expect_failure,tests/cases/bist_accept_start_over_frame.sed,$(CASES)/bist_accept.log, \
	  check-bist-accept BIST_ACCEPT_RTL="$(filter-out %rtl/memory_bist.sv,$(CHECK_RTL)) $(CASES)/memory_bist.sv" \
	  BIST_ACCEPT_OUT=$(CASES)/bist_accept)

case-current:
	@mkdir -p $(CASES)/current_files
	@test -f $(CURRENT_DIR)/VDD.current.csv || { echo "FAIL current: no current file $(CURRENT_DIR)/VDD.current.csv"; exit 1; }
	@awk -f tests/cases/current_segment_over.awk $(CURRENT_DIR)/VDD.current.csv >$(CASES)/current_files/VDD.current.csv
	@cp $(CURRENT_DIR)/VSS.current.csv $(CASES)/current_files/VSS.current.csv
	@$(call expect_failure,tests/cases/current_segment_over.awk,$(CASES)/current.log, \
	  check-current CURRENT_DIR=$(CASES)/current_files CURRENT_OUT=$(CASES)/current)

case-latency:
	@mkdir -p $(CASES)
	@$(call expect_failure,tests/cases/latency_over_bound.log,$(CASES)/latency.log, \
	  check-latency LATENCY_LOGS=tests/cases/latency_over_bound.log LATENCY_DELAYS=$(CASES)/no_pad_delays.txt \
	  LATENCY_OUT=$(CASES)/latency)

# The case names ctc_chip's macro, which takes the level's name here.
case-hold-causes:
	@mkdir -p $(CASES)
	@sed 's/RM_IHPSG13_2P_512x32_c2_bm_bist/$(SRAM)/' tests/cases/hold_causes_placed.def >$(CASES)/hold_causes_placed.def
	@$(call expect_failure,tests/cases/hold_causes_placed.def,$(CASES)/hold_causes.log, \
	  hold-causes HOLD_DEF=$(CASES)/hold_causes_placed.def HOLD_OUT=$(CASES)/hold_causes)

# Each bar in turn is set one below the final layout's own count, read
# from the summary of make hold-causes.
HOLD_SUMMARY := $(HOLD_OUT)/hold_summary.txt

case-hold-bars:
	@mkdir -p $(CASES)
	@test -f $(HOLD_SUMMARY) || { echo "FAIL hold bars: no summary $(HOLD_SUMMARY), run make hold-causes"; exit 1; }
	@total=$$(awk '$$1 == "total" {print $$2}' $(HOLD_SUMMARY)); \
	ring=$$(awk '$$1 == "u_core.u_register_ring" {print $$2}' $(HOLD_SUMMARY)); \
	[ -n "$$total" ] && [ -n "$$ring" ] && [ "$$ring" -gt 0 ] \
	  || { echo "FAIL hold bars: no total or ring count in $(HOLD_SUMMARY)"; exit 1; }; \
	$(call expect_failure,tests/cases/hold_bar_total.txt,$(CASES)/hold_bar_total.log, \
	  hold-causes HOLD_OUT=$(CASES)/hold_bar_total HOLD_MAX_CELLS=$$((total - 1)) HOLD_MAX_RING=$$total); \
	$(call expect_failure,tests/cases/hold_bar_ring.txt,$(CASES)/hold_bar_ring.log, \
	  hold-causes HOLD_OUT=$(CASES)/hold_bar_ring HOLD_MAX_CELLS=$$total HOLD_MAX_RING=$$((ring - 1)))

# ==============================================================
# Floorplan cases on the level's layout
# ==============================================================

# These edit the level's placed design, so that they break the level's
# own outline and pad spread. The committed floorplan DEFs are
# ctc_chip's.
case-floorplan-spread:
	@mkdir -p $(CASES)
	@awk -f tests/cases/floorplan_west_pads_bunched.awk $(PLACED_DEF) >$(CASES)/floorplan_bunched.def
	@$(call expect_failure,tests/cases/floorplan_west_pads_bunched.awk,$(CASES)/floorplan_spread.log, \
	  check-floorplan PLACED_DEF=$(CASES)/floorplan_bunched.def)

case-floorplan-outline:
	@mkdir -p $(CASES)
	@awk -f tests/cases/floorplan_die_taller.awk $(PLACED_DEF) >$(CASES)/floorplan_taller.def
	@$(call expect_failure,tests/cases/floorplan_die_taller.awk,$(CASES)/floorplan_outline.log, \
	  check-floorplan PLACED_DEF=$(CASES)/floorplan_taller.def)

# ==============================================================
# Wires over the macros and the hand-off GDS
# ==============================================================

MACRO_WIRES_OUT  ?= $(CHECKS)/macro_wires
MACRO_WIRES_CASE := tests/cases/wire_over_raw_mem.awk

HANDOFF_GDS      ?= $(BUILD)/views/$(TOP).gds
FINAL_GDS        ?= $(FINAL_LAYOUT)/6_final.gds
BASE_DEF         ?= $(BUILD)/layout/6_final.def
BASE_GDS         ?= $(BUILD)/layout/6_final.gds
HANDOFF_OUT      ?= $(CHECKS)/handoff_gds

.PHONY: check-macro-wires check-handoff-gds case-macro-wires case-handoff-gds

check-macro-wires:
	@mkdir -p $(MACRO_WIRES_OUT)
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_macro_wires.py --def $(FINAL_DEF) --lef $(TECH_LEF) \
	  --macro-lef $(SRAM_LEF) >$(MACRO_WIRES_OUT)/check.log 2>&1; \
	status=$$?; \
	cat $(MACRO_WIRES_OUT)/check.log; \
	if [ $$status -eq 124 ]; then echo "FAIL macro wires: no end after $(CHECK_TIMEOUT) s"; exit 1; fi; \
	grep -q '^PASS macro wires' $(MACRO_WIRES_OUT)/check.log && [ $$status -eq 0 ]

# The segment check runs only where FINAL_DEF differs from BASE_DEF.
check-handoff-gds:
	@mkdir -p $(HANDOFF_OUT)
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_handoff_gds.py --handoff-gds $(HANDOFF_GDS) \
	  --final-gds $(FINAL_GDS) --final-def $(FINAL_DEF) --base-def $(BASE_DEF) --lef $(TECH_LEF) \
	  --layer-map $(PLATFORM)/sg13g2.map --top $(TOP) >$(HANDOFF_OUT)/check.log 2>&1; \
	status=$$?; \
	cat $(HANDOFF_OUT)/check.log; \
	if [ $$status -eq 124 ]; then echo "FAIL handoff gds: no end after $(CHECK_TIMEOUT) s"; exit 1; fi; \
	grep -q '^PASS handoff gds' $(HANDOFF_OUT)/check.log && [ $$status -eq 0 ]

# The check must name the net that the case gives a Metal5 wire over
# raw_mem[0].
case-macro-wires:
	@mkdir -p $(CASES)
	@awk -v net_file=$(CASES)/macro_wires.net -f $(MACRO_WIRES_CASE) $(FINAL_DEF) >$(CASES)/macro_wires.def
	@net=$$(cat $(CASES)/macro_wires.net); \
	expect=$$(sed -n "1s/^# expect: FAIL macro wires: NET //p" $(MACRO_WIRES_CASE)); \
	if $(CHECK_MAKE) check-macro-wires FINAL_DEF=$(CASES)/macro_wires.def MACRO_WIRES_OUT=$(CASES)/macro_wires \
	    >$(CASES)/macro_wires.log 2>&1; then \
	  echo "$(MACRO_WIRES_CASE): the check passed a wire over a macro, see $(CASES)/macro_wires.log"; exit 1; \
	fi; \
	grep -F -- "FAIL macro wires: $$net " $(CASES)/macro_wires.log | grep -F -- "$$expect" \
	  || { echo "$(MACRO_WIRES_CASE): no '$$net $$expect' in $(CASES)/macro_wires.log"; exit 1; }; \
	echo "$(MACRO_WIRES_CASE): failed as it must"

# Release 1.2's GDS is handed off against a final DEF that differs from
# the base. Before the metal-only change exists, that DEF is the base
# with a Metal3 wire added over raw_mem[0], and release 1.2's GDS
# stands for the final GDS too, so only the segment can fail.
case-handoff-gds:
	@mkdir -p $(CASES)
	@if cmp -s $(FINAL_DEF) $(BASE_DEF); then \
	  awk -v layer=Metal3 -v net_file=$(CASES)/handoff_gds.net -f $(MACRO_WIRES_CASE) $(BASE_DEF) \
	    >$(CASES)/handoff_gds.def || exit 1; \
	  case_def=$(CASES)/handoff_gds.def; case_gds=$(BASE_GDS); \
	else \
	  case_def=$(FINAL_DEF); case_gds=$(FINAL_GDS); \
	fi; \
	if $(CHECK_MAKE) check-handoff-gds HANDOFF_GDS=$(BASE_GDS) FINAL_DEF=$$case_def FINAL_GDS=$$case_gds \
	    HANDOFF_OUT=$(CASES)/handoff_gds >$(CASES)/handoff_gds.log 2>&1; then \
	  echo "case-handoff-gds: the check passed release 1.2's GDS against $$case_def"; exit 1; \
	fi; \
	grep -F -- "is not covered by $(BASE_GDS)" $(CASES)/handoff_gds.log \
	  || { echo "case-handoff-gds: no uncovered segment in $(CASES)/handoff_gds.log"; exit 1; }; \
	echo "case-handoff-gds: failed as it must"
