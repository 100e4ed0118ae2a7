# ==============================================================
# antenna.mk  Strict antenna check of the final GDS
# ==============================================================

# Included after checks.mk, whose failure helper and folders it uses.

ANTENNA_GDS     ?= $(FINAL_LAYOUT)/6_final.gds
ANTENNA_DEF     ?= $(FINAL_DEF)
ANTENNA_TOP     ?= $(TOP)
ANTENNA_OUT     ?= $(CHECKS)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 7200
ANTENNA_LEFS    ?= $(CELL_LEF) $(IO_LEF) $(PLATFORM)/lef/bondpad_70x70.lef $(SRAM_LEF)

.PHONY: check-antenna antenna-report case-antenna

# --------------------------------------------------------------
# Check
# --------------------------------------------------------------

# The deck takes over half an hour on the whole die. antenna-report
# reads the last run in ANTENNA_OUT again without running it.
check-antenna:
	@test -f $(ANTENNA_DEF) || { echo "FAIL antenna: no DEF $(ANTENNA_DEF)"; exit 1; }
	@scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_TOP) $(ANTENNA_OUT) \
	  $(ANTENNA_THREADS) $(ANTENNA_TIMEOUT)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) antenna-report \
	  ANTENNA_DEF=$(ANTENNA_DEF) ANTENNA_OUT=$(ANTENNA_OUT)

antenna-report:
	@test -f $(ANTENNA_OUT)/strict.lyrdb || { echo "FAIL antenna: no report $(ANTENNA_OUT)/strict.lyrdb"; exit 1; }
	@test -f $(ANTENNA_DEF) || { echo "FAIL antenna: no DEF $(ANTENNA_DEF)"; exit 1; }
	@klayout -b -r scripts/antenna_report.py -rd report=$(ANTENNA_OUT)/strict.lyrdb \
	  -rd definition=$(ANTENNA_DEF) -rd lefs="$(ANTENNA_LEFS)" \
	  -rd listing=$(ANTENNA_OUT)/violations.txt >$(ANTENNA_OUT)/report.log 2>&1; \
	status=$$?; \
	cat $(ANTENNA_OUT)/report.log; \
	grep -q '^PASS antenna' $(ANTENNA_OUT)/report.log && [ $$status -eq 0 ]

# --------------------------------------------------------------
# Failing case
# --------------------------------------------------------------

case-antenna:
	@mkdir -p $(CASES)/antenna
	@klayout -b -r tests/cases/antenna_pad_input.py -rd out=$(CASES)/antenna
	@$(call expect_failure,tests/cases/antenna_pad_input.py,$(CASES)/antenna.log, \
	  check-antenna ANTENNA_GDS=$(CASES)/antenna/case.gds ANTENNA_DEF=$(CASES)/antenna/case.def \
	  ANTENNA_TOP=antenna_case ANTENNA_OUT=$(CASES)/antenna/run ANTENNA_THREADS=1)
