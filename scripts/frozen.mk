# ==============================================================
# frozen.mk  Released levels held to their layouts
# ==============================================================

# Every level rebuilds the layout of release 1.6 exactly. The
# synthesized netlists, placed DEFs and final DEFs have the checksums
# of run P18, the layouts at commit e5b538c that release 1.6's sign-off
# run rebuilt.
RELEASE_ctc_chip           := 1.6
RELEASE_ctc_chip_long      := 1.6
RELEASE_ctc_chip_fast      := 1.6
SYNTH_MD5_ctc_chip         := a7c3a945fb4b71e261f786899458e866
SYNTH_MD5_ctc_chip_long    := 32e44c896e5cb3a867eac992bfab86a1
SYNTH_MD5_ctc_chip_fast    := e31255b487f9b331ae9f278fc1119de2
PLACED_MD5_ctc_chip        := 2014b56eb957e3868033ae7b477293bb
PLACED_MD5_ctc_chip_long   := 8d8f0addaff2d62f0855cfec992a68ef
PLACED_MD5_ctc_chip_fast   := a455bd9e466e5ea3c6deec8d4c4c2e4b
FINAL_MD5_ctc_chip         := d02d89250a4028133719875c683e0ecd
FINAL_MD5_ctc_chip_long    := 366b33e4ab4b7175344c870556147159
FINAL_MD5_ctc_chip_fast    := 940d9955c2ffc5bb051abd4c066b8ebc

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
