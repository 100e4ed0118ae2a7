# ==============================================================
# ring_gate.mk  Gated ring segments against release 1.3's
# ==============================================================

RING_GATE_OUT  ?= $(CHECKS)/ring_gates
RING_GATE_CASE := tests/cases/ring_control_gate_ring_load.sed
RING_GATE_REF  := tests/ring_datapath_segment_r13.sv tests/ring_control_segment_r13.sv

# The segments and the modules that they instantiate, from the RTL of
# the own checks
RING_GATE_RTL  ?= $(filter %/ctc_pkg.sv %/clock_gate.sv %/sync_2ff.sv %/ring_handshake.sv %/status_snapshot.sv \
                    %/ring_datapath_segment.sv %/ring_control_segment.sv,$(CHECK_RTL))

.PHONY: check-ring-gates case-ring-gates

# --------------------------------------------------------------
# Segments against release 1.3
# --------------------------------------------------------------

# The clock gates run on the kit's cell model, so the latch and the
# gated clock are the cell's own.
check-ring-gates:
	@mkdir -p $(RING_GATE_OUT)
	@echo "ring gates: $(filter %segment.sv,$(RING_GATE_RTL)) against $(RING_GATE_REF)"
	@$(call simulation,ring_gates,$(RING_GATE_OUT)/sim.log,$(SIMULATE) $(SIM_TOP) ring_gate_tb \
	  $(SIM_CELLS) $(RING_GATE_RTL) $(RING_GATE_REF) tests/ring_gate_tb.sv)

# --------------------------------------------------------------
# Failing case
# --------------------------------------------------------------

case-ring-gates:
	@mkdir -p $(CASES)
	@sed -f $(RING_GATE_CASE) $(filter %/ring_control_segment.sv,$(RING_GATE_RTL)) >$(CASES)/ring_control_segment.sv
	@$(call expect_failure,$(RING_GATE_CASE),$(CASES)/ring_gates.log, \
	  check-ring-gates RING_GATE_OUT=$(CASES)/ring_gates \
	  RING_GATE_RTL="$(filter-out %/ring_control_segment.sv,$(RING_GATE_RTL)) $(CASES)/ring_control_segment.sv")
