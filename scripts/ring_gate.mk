# ==============================================================
# ring_gate.mk  Gated ring segments against release 1.3's
# ==============================================================

RING_GATE_LEVEL ?= $(TOP)
RING_GATE_OUT   ?= $(CHECKS)/ring_gates/$(RING_GATE_LEVEL)
RING_GATE_CASE  := tests/cases/ring_control_gate_ring_load.sed
RING_GATE_REF   := tests/ring_datapath_segment_r13.sv tests/ring_control_segment_r13.sv

# The segments and the modules that they instantiate, from the RTL of
# the own checks
RING_GATE_RTL   ?= $(filter %/ctc_pkg.sv %/clock_gate.sv %/sync_2ff.sv %/ring_handshake.sv %/status_snapshot.sv \
                     %/ring_datapath_segment.sv %/ring_control_segment.sv,$(CHECK_RTL))

# Release 1.3's control segment takes its width from the package as
# well, so with CTC_LONG defined both sides hold 303 bits.
RING_GATE_DEFINES_ctc_chip      :=
RING_GATE_DEFINES_ctc_chip_long := CTC_LONG
RING_GATE_DEFINES_ctc_chip_fast := CTC_FAST
RING_GATE_DEFINES                = $(RING_GATE_DEFINES_$(RING_GATE_LEVEL))

.PHONY: check-ring-gates case-ring-gates

# --------------------------------------------------------------
# Segments against release 1.3
# --------------------------------------------------------------

# The clock gates run on the kit's cell model, so the latch and the
# gated clock are the cell's own.
check-ring-gates:
	@test -n "$(filter ctc_chip ctc_chip_long ctc_chip_fast,$(RING_GATE_LEVEL))" \
	  || { echo "FAIL ring_gates: unknown level $(RING_GATE_LEVEL)"; exit 1; }
	@mkdir -p $(RING_GATE_OUT)
	@echo "ring gates $(RING_GATE_LEVEL): $(filter %segment.sv,$(RING_GATE_RTL)) against $(RING_GATE_REF)$(if $(RING_GATE_DEFINES), with $(RING_GATE_DEFINES) defined)"
	@$(call simulation,ring_gates,$(RING_GATE_OUT)/sim.log,$(SIMULATE) \
	  $(addprefix $(SIM_DEFINE),$(RING_GATE_DEFINES)) $(SIM_TOP) ring_gate_tb \
	  $(SIM_CELLS) $(RING_GATE_RTL) $(RING_GATE_REF) tests/ring_gate_tb.sv)

# --------------------------------------------------------------
# Failing case
# --------------------------------------------------------------

RING_GATE_CASE_OUT = $(CASES)/ring_gates/$(RING_GATE_LEVEL)

case-ring-gates:
	@mkdir -p $(RING_GATE_CASE_OUT)
	@sed -f $(RING_GATE_CASE) $(filter %/ring_control_segment.sv,$(RING_GATE_RTL)) \
	  >$(RING_GATE_CASE_OUT)/ring_control_segment.sv
	@$(call expect_failure,$(RING_GATE_CASE),$(RING_GATE_CASE_OUT)/check.log, \
	  check-ring-gates RING_GATE_LEVEL=$(RING_GATE_LEVEL) RING_GATE_OUT=$(RING_GATE_CASE_OUT)/run \
	  RING_GATE_RTL="$(filter-out %/ring_control_segment.sv,$(RING_GATE_RTL)) $(RING_GATE_CASE_OUT)/ring_control_segment.sv")
