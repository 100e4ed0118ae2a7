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

CONFIG=signoff/ctc_chip.toml
FINAL=(FINAL_LAYOUT="$BUILD/layout" CONFIG=$CONFIG)
LAYOUT_DIR=$BUILD/layout
OUT=$BUILD/signoff/ctc_chip

# --------------------------------------------------------------
# Clean rebuild to GDS
# --------------------------------------------------------------

rm -rf "$BUILD/synth" "$BUILD/layout" "$BUILD/equiv" "$BUILD/views"
step layout make gds
step hold_margins make hold-margins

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
step release13 make check-align-miter case-align-miter check-ring-gates case-ring-gates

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
