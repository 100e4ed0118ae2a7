# ==============================================================
# frozen.mk  ctc_chip held to release 1.4's layout
# ==============================================================

# ctc_chip at its default setting rebuilds release 1.4 exactly. Its
# final DEF has run P15's checksum, and its placed DEF the checksum of
# the same flow's placement stage, rebuilt at the release's records
# commit 014d7f2.
RELEASE14_PLACED_MD5 := bf6721a7985d826a61288da92270dfcb
RELEASE14_FINAL_MD5  := 854bebfac207931941078524f9ca3692
RELEASE14_DEF        ?= $(FINAL_LAYOUT)/6_final.def
RELEASE14_MD5        ?= $(RELEASE14_FINAL_MD5)
RELEASE14_CASE       := tests/cases/release14_placed_as_final.args

.PHONY: check-release14 check-release14-placed case-release14

check-release14:
	@test "$(TOP)" = ctc_chip || { echo "FAIL release 1.4: $(TOP) is not ctc_chip"; exit 1; }
	@test -f $(RELEASE14_DEF) || { echo "FAIL release 1.4: no DEF $(RELEASE14_DEF)"; exit 1; }
	@sum=$$(md5sum $(RELEASE14_DEF) | cut -d ' ' -f 1); \
	if [ "$$sum" != "$(RELEASE14_MD5)" ]; then \
	  echo "FAIL release 1.4: $(RELEASE14_DEF) has checksum $$sum, release 1.4's is $(RELEASE14_MD5)"; exit 1; \
	fi; \
	echo "PASS release 1.4: $(RELEASE14_DEF) has release 1.4's checksum $$sum"

check-release14-placed:
	@$(CHECK_MAKE) check-release14 RELEASE14_DEF=$(LAYOUT)/2_place.def RELEASE14_MD5=$(RELEASE14_PLACED_MD5)

# The placed DEF held to the final DEF's checksum must fail.
case-release14: $(RELEASE14_CASE)
	@mkdir -p $(CHECKS)
	@$(call expect_failure,$(RELEASE14_CASE),$(CHECKS)/release14_case.log, \
	  check-release14 $$(grep -v '^#' $(RELEASE14_CASE) | sed 's|LAYOUT|$(LAYOUT)|'))
