#!/usr/bin/env bash
# ==============================================================
# run_signoff.sh  Clean rebuild, sign-off run and own checks
# ==============================================================

# Every step runs even when an earlier one failed, so that one run
# reports every miss. The sign-off command's verdict and each own
# check count apart; the last line counts them.

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/signoff_logs
mkdir -p "$LOGS"

source scripts/steps.sh

# --------------------------------------------------------------
# Release
# --------------------------------------------------------------

# Release 1.3 is a metal-only change on release 1.2's final database,
# so both are built, and everything after the layout judges the
# changed one. RELEASE=1.2 signs off release 1.2 alone, as it was.
RELEASE=${RELEASE:-1.3}
if [ "$RELEASE" = 1.3 ]; then
  CONFIG=signoff/ctc_chip_eco.toml
  FINAL=(FINAL_LAYOUT="$BUILD/eco/layout" CONFIG=$CONFIG
         POWER_DESIGN="$BUILD/eco/src/design.json" POWER_SYNTH="$BUILD/eco/synth/ctc_chip.v"
         'CHECK_RTL=$(ECO_RTL)')
else
  CONFIG=signoff/ctc_chip.toml
  FINAL=(FINAL_LAYOUT="$BUILD/layout" CONFIG=$CONFIG)
fi
LAYOUT_DIR=${FINAL[0]#FINAL_LAYOUT=}
OUT=$BUILD/signoff/$(basename "$CONFIG" .toml)
echo "release $RELEASE: $CONFIG, layout $LAYOUT_DIR"

# --------------------------------------------------------------
# Clean rebuild to GDS
# --------------------------------------------------------------

rm -rf "$BUILD/synth" "$BUILD/layout" "$BUILD/equiv" "$BUILD/eco" "$BUILD/views"
step layout make gds
if [ "$RELEASE" = 1.3 ]; then
  step eco_source make eco-source eco-synth
  step eco make eco-gds
fi

# --------------------------------------------------------------
# Sign-off command
# --------------------------------------------------------------

# SIGNOFF OPEN exits 0 with every miss on the pending list; only the
# verdict line SIGNOFF PASS signs the design off.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that
# moves the main figures.
step signoff signoff run "$CONFIG" --out "$OUT" ${SIGNOFF_FLAGS:-}
grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF' "$LOGS/signoff.log" || true

# --------------------------------------------------------------
# Own checks
# --------------------------------------------------------------

step floorplan make check-floorplan PLACED_DEF="$LAYOUT_DIR/6_final.def" "${FINAL[@]}"
step checks make checks "${FINAL[@]}"
step check_cases make check-cases check-floorplan-cases check-ring-map-cases check-gate-report-cases case-antenna "${FINAL[@]}"
step ring_map make check-ring-map
if [ "$RELEASE" = 1.3 ]; then
  step eco_cases make eco-case-r12 eco-case-cells
fi

# --------------------------------------------------------------
# Power of the workload and of BIST at both corners
# --------------------------------------------------------------

# Each power run has a configuration and a folder of its own. The
# regulators are sized on the largest figure. Each BIST run is followed
# by the check that its window holds one whole March run.
step power make power "${FINAL[@]}"
step power_case make case-power-stream case-bist-window "${FINAL[@]}"

# --------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------

# The views are read back against the sign-off report above.
step views make views "${FINAL[@]}"
step views_case make case-views "${FINAL[@]}"
step handoff make check-handoff-gds "${FINAL[@]}"

# --------------------------------------------------------------
# Antennas at the pad inputs
# --------------------------------------------------------------

# The sign-off antenna check cannot see the pad cells' and bond pads'
# inputs, so the kit's deck runs in its strict form on the final GDS.
# It takes about 20 minutes.
step antenna make check-antenna "${FINAL[@]}"

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

summary
