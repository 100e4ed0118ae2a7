# ==============================================================
# frozen.mk  Released levels held to their layouts
# ==============================================================

# Every level rebuilds the layout of release 1.6 exactly. The
# synthesized netlists and placed DEFs have the checksums of run P19,
# and the final DEFs those of run P20, whose routed repair stage evens
# out the clk tree.
RELEASE_ctc_chip           := 1.6
RELEASE_ctc_chip_long      := 1.6
RELEASE_ctc_chip_fast      := 1.6
SYNTH_MD5_ctc_chip         := 4de6b9fbc4d020bcf5a20d6150a4fe4f
SYNTH_MD5_ctc_chip_long    := daff0a9191cc9efb37169a4cc4768ade
SYNTH_MD5_ctc_chip_fast    := cf51c03c8fe71983e2de3de7dd206676
PLACED_MD5_ctc_chip        := f3a21def6830fd567984c6677d9d18a0
PLACED_MD5_ctc_chip_long   := aab220233fbdad79f7c517d1e7cff1ef
PLACED_MD5_ctc_chip_fast   := 463ea58cb986f3408648c90c273f6aec
FINAL_MD5_ctc_chip         := 19033ca0d3d2520a485c9d1a212555e6
FINAL_MD5_ctc_chip_long    := fdd9b0476bba3068578af5382c02c3bf
FINAL_MD5_ctc_chip_fast    := 71a951f5fdf474c43fadf60400533bf6

FROZEN_RELEASE  := $(RELEASE_$(TOP))
FROZEN_FILE     ?= $(FINAL_LAYOUT)/6_final.def
FROZEN_MD5      ?= $(FINAL_MD5_$(TOP))
FROZEN_CASE     := tests/cases/frozen_placed_as_final.args

.PHONY: check-frozen check-frozen-placed check-frozen-synth case-frozen

check-frozen:
	@test -n "$(FROZEN_RELEASE)" || { echo "FAIL frozen: $(TOP) is not a released level"; exit 1; }
	@test -f $(FROZEN_FILE) || { echo "FAIL release $(FROZEN_RELEASE): no file $(FROZEN_FILE)"; exit 1; }
	@sum=$$(md5sum $(FROZEN_FILE) | cut -d ' ' -f 1); \
	if [ "$$sum" != "$(FROZEN_MD5)" ]; then \
	  echo "FAIL release $(FROZEN_RELEASE): $(FROZEN_FILE) has checksum $$sum, release $(FROZEN_RELEASE)'s is $(FROZEN_MD5)"; \
	  exit 1; \
	fi; \
	echo "PASS release $(FROZEN_RELEASE): $(FROZEN_FILE) has release $(FROZEN_RELEASE)'s checksum $$sum"

check-frozen-placed:
	@$(CHECK_MAKE) check-frozen FROZEN_FILE=$(LAYOUT)/2_place.def FROZEN_MD5=$(PLACED_MD5_$(TOP))

check-frozen-synth:
	@$(CHECK_MAKE) check-frozen FROZEN_FILE=$(SYNTH_DIR)/$(TOP).v FROZEN_MD5=$(SYNTH_MD5_$(TOP))

# The placed DEF held to the final DEF's checksum must fail.
case-frozen: $(FROZEN_CASE)
	@mkdir -p $(CHECKS)
	@$(call expect_failure,$(FROZEN_CASE),$(CHECKS)/frozen_case.log, \
	  check-frozen $$(grep -v '^#' $(FROZEN_CASE) | sed 's|LAYOUT|$(LAYOUT)|'))
