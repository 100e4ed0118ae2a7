# ==============================================================
# ring_map.mk  Committed ring map against the generator
# ==============================================================

RING_MAP_LEVEL                  ?= $(TOP)

# Map, generator defines and failing cases of each level
RING_MAP_ctc_chip               := doc/ring_map.rst
RING_MAP_ctc_chip_long          := doc/ring_map_long.rst
RING_MAP_ctc_chip_fast          := doc/ring_map_fast.rst
RING_MAP_DEFINES_ctc_chip       :=
RING_MAP_DEFINES_ctc_chip_long  := CTC_LONG
RING_MAP_DEFINES_ctc_chip_fast  := CTC_FAST
RING_MAP_CASES_ctc_chip         := tests/cases/ring_map_short_field.rst
RING_MAP_CASES_ctc_chip_long    := tests/cases/ring_map_long_short_field.rst
RING_MAP_CASES_ctc_chip_fast    := tests/cases/ring_map_fast_short_field.rst

RING_MAP                        ?= $(RING_MAP_$(RING_MAP_LEVEL))
RING_MAP_OUT                    := $(BUILD)/ring_map/$(RING_MAP_LEVEL)
RING_MAP_CASES                  := $(RING_MAP_CASES_$(RING_MAP_LEVEL))

.PHONY: check-ring-map check-ring-map-cases

# --------------------------------------------------------------
# Ring map
# --------------------------------------------------------------

# The map is generated afresh from the package and must equal the
# committed one line for line.
check-ring-map:
	@test -n "$(RING_MAP_$(RING_MAP_LEVEL))" || { echo "FAIL ring map: unknown level $(RING_MAP_LEVEL)"; exit 1; }
	@mkdir -p $(RING_MAP_OUT)
	@rm -f $(RING_MAP_OUT)/ring_map.rst
	@python3 scripts/ring_map.py $(addprefix --define ,$(RING_MAP_DEFINES_$(RING_MAP_LEVEL))) \
	  --output $(RING_MAP_OUT)/ring_map.rst \
	  || { echo "FAIL ring map: the generator stopped"; exit 1; }
	@diff -u $(RING_MAP) $(RING_MAP_OUT)/ring_map.rst >$(RING_MAP_OUT)/ring_map.diff; \
	status=$$?; \
	if [ $$status -ne 0 ]; then \
	  head -n 40 $(RING_MAP_OUT)/ring_map.diff; \
	  echo "FAIL ring map: $(RING_MAP) differs from the map of $(RING_MAP_LEVEL) generated from the package"; \
	  exit 1; \
	fi
	@echo "PASS ring map: $(RING_MAP) equals the generated map of $(RING_MAP_LEVEL)"

# --------------------------------------------------------------
# Failing case
# --------------------------------------------------------------

# Each case is an altered copy of the level's map. Its companion
# .expect file names the diff line that the check must show
# ('# expect: TEXT').
check-ring-map-cases: $(RING_MAP_CASES)
	@test -n "$(RING_MAP_CASES)" || { echo "FAIL ring map: no case for level $(RING_MAP_LEVEL)"; exit 1; }
	@mkdir -p $(RING_MAP_OUT)
	@for case in $(RING_MAP_CASES); do \
	  expect=$$(sed -n '1s/^# expect: //p' $${case%.rst}.expect); \
	  if [ -z "$$expect" ]; then echo "$$case: no '# expect:' line in $${case%.rst}.expect"; exit 1; fi; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-ring-map RING_MAP=$$case \
	      RING_MAP_LEVEL=$(RING_MAP_LEVEL) >$(RING_MAP_OUT)/case.log 2>&1; then \
	    echo "$$case: the check passed a map that differs from the generated one"; exit 1; \
	  fi; \
	  grep -F -- "$$expect" $(RING_MAP_OUT)/case.log || { echo "$$case: no '$$expect' in $(RING_MAP_OUT)/case.log"; exit 1; }; \
	  echo "$$case: failed as it must"; \
	done
