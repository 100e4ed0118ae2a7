# ==============================================================
# lint.mk  Width lint of both levels, and its failing cases
# ==============================================================

include tools/lint.mk

LINT_LEVELS ?= $(TOP)
LINT_RTL    ?= $(RTL)
LINT_OUT    ?= $(BUILD)/lint

# Defines and two-port SRAM model of each level
LINT_DEFINES_ctc_chip      :=
LINT_DEFINES_ctc_chip_long := CTC_LONG
LINT_DEFINES_ctc_chip_fast := CTC_FAST
LINT_SRAM_ctc_chip         := RM_IHPSG13_2P_512x32_c2_bm_bist
LINT_SRAM_ctc_chip_long    := RM_IHPSG13_2P_1024x32_c2_bm_bist
LINT_SRAM_ctc_chip_fast    := RM_IHPSG13_2P_512x32_c2_bm_bist

LINT_MODELS = $(filter-out %_c2_bm_bist.v,$(CELL_MODELS)) $(KIT)/sg13g2_sram/verilog/$(LINT_SRAM_$(1)).v

LINT_MAKE   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: lint-widths case-lint-widths

# --------------------------------------------------------------
# Width lint
# --------------------------------------------------------------

# Every level runs, so that one report shows the faults of both.
lint-widths:
	@status=0; \
	for level in $(LINT_LEVELS); do \
	  $(LINT_MAKE) lint-widths-$$level || status=1; \
	done; \
	exit $$status

# Width findings of the elaboration in the RTL fail, those in the kit's
# models are counted apart. A cast hides its truncation from the
# elaboration, so literal widths beside depth names fail as well.
lint-widths-%:
	@test -n "$(LINT_SRAM_$*)" || { echo "FAIL lint widths $*: unknown level"; exit 1; }
	@mkdir -p $(LINT_OUT)/$*
	@echo "lint widths $*: $(words $(LINT_RTL)) RTL files$(if $(LINT_DEFINES_$*), with $(LINT_DEFINES_$*) defined)"
	@$(call LINT_WIDTHS,$*,$(LINT_DEFINES_$*),$(call LINT_MODELS,$*),$(LINT_RTL), \
	  $(LINT_OUT)/$*/findings.txt,$(LINT_OUT)/$*/elaborate.log) \
	  || { echo "FAIL lint widths $*: the elaboration did not finish"; exit 1; }
	@python3 scripts/lint_widths.py --level $* $(addprefix --define ,$(LINT_DEFINES_$*)) \
	  --findings $(LINT_OUT)/$*/findings.txt --models $(call LINT_MODELS,$*) \
	  --package $(filter %/ctc_pkg.sv,$(LINT_RTL)) $(LINT_RTL)

# --------------------------------------------------------------
# Failing cases
# --------------------------------------------------------------

# Each case brings back one fault that the review found on the long
# level, in a copy of its file. Both levels must fail on the copy and
# name its file and the line that the case changes.
LINT_CASES     := tests/cases/lint_written_full_cast.sed tests/cases/lint_lookback_padding.sed
LINT_CASES_OUT := $(BUILD)/checks/cases/lint

case-lint-widths:
	@mkdir -p $(LINT_CASES_OUT)
	@for case in $(LINT_CASES); do \
	  name=$$(basename $$case .sed); \
	  file=$$(sed -n '1s/^# file: //p' $$case); \
	  test -f "$$file" || { echo "$$case: no '# file:' line naming an RTL file"; exit 1; }; \
	  mkdir -p $(LINT_CASES_OUT)/$$name; \
	  copy=$(LINT_CASES_OUT)/$$name/$$(basename $$file); \
	  sed -f $$case $$file >$$copy; \
	  line=$$(cmp $$file $$copy 2>/dev/null | sed -n 's/.* line \([0-9]*\)$$/\1/p'); \
	  [ -n "$$line" ] || { echo "$$case: the case changes nothing in $$file"; exit 1; }; \
	  for level in $(LINT_LEVELS); do \
	    log=$(LINT_CASES_OUT)/$$name/$$level.log; \
	    if $(LINT_MAKE) lint-widths-$$level LINT_OUT=$(LINT_CASES_OUT)/$$name \
	        LINT_RTL="$$(echo $(LINT_RTL) | sed "s#$$file#$$copy#")" >$$log 2>&1; then \
	      echo "$$case: lint widths $$level passed the fault, see $$log"; exit 1; \
	    fi; \
	    grep -F -- "FAIL lint widths $$level: $$copy:$$line:" $$log \
	      || { echo "$$case: no failure at $$copy:$$line in $$log"; exit 1; }; \
	    echo "$$case: lint widths $$level failed as it must"; \
	  done; \
	done
