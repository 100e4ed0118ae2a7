# ==============================================================
# align_miter.mk  Alignment line against release 1.3's line
# ==============================================================

ALIGN_LEVEL     ?= $(TOP)
ALIGN_RTL       ?= rtl/align_delay.sv
ALIGN_OUT       ?= $(CHECKS)/align_miter/$(ALIGN_LEVEL)
ALIGN_PROOF      = $(ALIGN_OUT)/proof
ALIGN_JOBS      ?= 4

PROVE           ?= sby -f

# The line follows neither the depth nor the clock, so the other
# levels run the same check with their define set on every source.
ALIGN_DEFINES_ctc_chip      :=
ALIGN_DEFINES_ctc_chip_long := CTC_LONG
ALIGN_DEFINES_ctc_chip_fast := CTC_FAST
ALIGN_DEFINES                = $(ALIGN_DEFINES_$(ALIGN_LEVEL))

.PHONY: check-align-miter case-align-miter

# The simulation runs first, so that a fault shows as a cycle and a
# channel before the proof names an invariant.
check-align-miter:
	@test -n "$(filter ctc_chip ctc_chip_long ctc_chip_fast,$(ALIGN_LEVEL))" \
	  || { echo "FAIL align_miter: unknown level $(ALIGN_LEVEL)"; exit 1; }
	@mkdir -p $(ALIGN_OUT)
	@echo "align miter $(ALIGN_LEVEL): $(ALIGN_RTL) against tests/align_delay_r13.sv$(if $(ALIGN_DEFINES), with $(ALIGN_DEFINES) defined)"
	@$(call simulation,align_miter,$(ALIGN_OUT)/sim.log,$(SIMULATE) \
	  $(addprefix $(SIM_DEFINE),$(ALIGN_DEFINES)) $(SIM_TOP) align_miter_tb \
	  $(SIM_CELLS) rtl/ctc_pkg.sv rtl/clock_gate.sv $(ALIGN_RTL) tests/align_delay_r13.sv \
	  tests/align_miter_tb.sv)
	@rm -rf $(ALIGN_PROOF)
	@mkdir -p $(ALIGN_PROOF)
	@cp rtl/ctc_pkg.sv tests/clock_gate_formal.sv tests/align_delay_r13.sv tests/align_miter_formal.sv \
	  tests/align_miter.sby $(ALIGN_PROOF)
	@cp $(ALIGN_RTL) $(ALIGN_PROOF)/align_delay.sv
	@start=$$(date +%s); \
	(cd $(ALIGN_PROOF) && ALIGN_DEFINES="$(ALIGN_DEFINES)" \
	  timeout $(CHECK_TIMEOUT) $(PROVE) -j $(ALIGN_JOBS) align_miter.sby >proof.log 2>&1); \
	status=$$?; \
	grep -h 'DONE\|failed assertion' $(ALIGN_PROOF)/proof.log | sed 's/^SBY [0-9:]* //'; \
	if [ $$status -eq 124 ]; then echo "FAIL align_miter proof: no end after $(CHECK_TIMEOUT) s"; exit 1; fi; \
	[ $$status -eq 0 ] || { echo "FAIL align_miter proof: see $(ALIGN_PROOF)/proof.log"; exit 1; }; \
	echo "PASS align_miter proof: induction closed on all 12 channels in $$(( $$(date +%s) - start )) s"

ALIGN_CASE_OUT   = $(CASES)/align_miter/$(ALIGN_LEVEL)

# The case moves every read pointer one row back at the copy edge.
case-align-miter:
	@mkdir -p $(ALIGN_CASE_OUT)
	@sed -f tests/cases/align_pointer_off_by_one.sed rtl/align_delay.sv >$(ALIGN_CASE_OUT)/align_delay.sv
	@$(call expect_failure,tests/cases/align_pointer_off_by_one.sed,$(ALIGN_CASE_OUT)/check.log, \
	  check-align-miter ALIGN_LEVEL=$(ALIGN_LEVEL) ALIGN_RTL=$(ALIGN_CASE_OUT)/align_delay.sv \
	  ALIGN_OUT=$(ALIGN_CASE_OUT)/run)
