# ==============================================================
# frozen.mk  Released levels held to their layouts
# ==============================================================

# ctc_chip at its default setting rebuilds release 1.4 exactly, and
# ctc_chip_long release 1.5. Each final DEF has its release run's
# checksum (P15 and P16). The synthesized netlists and the long level's
# placed DEF have the checksums that the flow gave at release 1.5's
# records commit 99e8257, and ctc_chip's placed DEF the one that it gave
# at release 1.4's records commit 014d7f2.
RELEASE_ctc_chip           := 1.4
RELEASE_ctc_chip_long      := 1.5
SYNTH_MD5_ctc_chip         := cc3a3327b3a5431cab0e5f6ef7eab9d4
SYNTH_MD5_ctc_chip_long    := 44815dd013f7fbf3b49ab909b287f6ac
PLACED_MD5_ctc_chip        := bf6721a7985d826a61288da92270dfcb
PLACED_MD5_ctc_chip_long   := e41bde71e6f1758c6067db06c016ba31
FINAL_MD5_ctc_chip         := 854bebfac207931941078524f9ca3692
FINAL_MD5_ctc_chip_long    := 6dec7a75b6526916894de31a15c304ed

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
