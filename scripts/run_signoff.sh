#!/usr/bin/env bash
# ==============================================================
# run_signoff.sh  Clean rebuild, sign-off run and own checks
# ==============================================================

# Every step runs even when an earlier one failed, so that one run
# reports every miss. The sign-off command's verdict and each own
# check count apart; the last line counts them. With more than one
# level in LEVELS, each level runs in a process of its own beside the
# others, and the run passes only when every level passes.

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LEVELS=${LEVELS:-ctc_chip ctc_chip_long}
mkdir -p "$BUILD/signoff_logs"

# --------------------------------------------------------------
# Levels side by side
# --------------------------------------------------------------

if [ "$(wc -w <<<"$LEVELS")" -gt 1 ]; then
  start=$SECONDS
  pids=()
  for level in $LEVELS; do
    LEVELS=$level "$0" >"$BUILD/signoff_logs/$level.log" 2>&1 &
    pids+=($!)
    echo "=== $level: make signoff in $BUILD/signoff_logs/$level.log"
  done
  status=0
  index=0
  for level in $LEVELS; do
    if wait "${pids[$index]}"; then
      echo "--- $level passed"
    else
      echo "--- $level FAILED"
      status=1
    fi
    grep -E '^--- |^SIGNOFF|passed, [0-9]+ failed' "$BUILD/signoff_logs/$level.log"
    index=$((index + 1))
  done
  echo "levels: $LEVELS in $((SECONDS - start)) s"
  exit $status
fi

level=$LEVELS
LOGS=$BUILD/signoff_logs/$level
mkdir -p "$LOGS"

source scripts/steps.sh

LEVEL_BUILD=$(make -s TOP="$level" print-BUILD)
CONFIG=signoff/$level.toml
LAYOUT_DIR=$LEVEL_BUILD/layout
OUT=$LEVEL_BUILD/signoff/$level
LEVEL_MAKE=(make TOP="$level")
FINAL=(FINAL_LAYOUT="$LAYOUT_DIR" CONFIG="$CONFIG")

# --------------------------------------------------------------
# Clean rebuild to GDS
# --------------------------------------------------------------

rm -rf "$LEVEL_BUILD/synth" "$LEVEL_BUILD/layout" "$LEVEL_BUILD/equiv" "$LEVEL_BUILD/views"
step layout "${LEVEL_MAKE[@]}" gds
step hold_margins "${LEVEL_MAKE[@]}" hold-margins

# Each released level must rebuild its release's final DEF.
if [ -n "$(make -s TOP="$level" print-FROZEN_RELEASE)" ]; then
  step frozen "${LEVEL_MAKE[@]}" check-frozen case-frozen "${FINAL[@]}"
fi

# --------------------------------------------------------------
# Sign-off command
# --------------------------------------------------------------

# SIGNOFF OPEN exits 0 with every miss on the pending list; only the
# verdict line SIGNOFF PASS signs the design off.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that
# moves the main figures.
# With --record the levels take turns, since each writes its rows of
# the one table.
if [[ " ${SIGNOFF_FLAGS:-} " == *" --record "* ]]; then
  step signoff flock "$BUILD/signoff_logs/record.lock" signoff run "$CONFIG" --out "$OUT" ${SIGNOFF_FLAGS:-}
else
  step signoff signoff run "$CONFIG" --out "$OUT" ${SIGNOFF_FLAGS:-}
fi
grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF' "$LOGS/signoff.log" || true

# --------------------------------------------------------------
# Own checks
# --------------------------------------------------------------

step floorplan "${LEVEL_MAKE[@]}" check-floorplan PLACED_DEF="$LAYOUT_DIR/6_final.def" "${FINAL[@]}"
step checks "${LEVEL_MAKE[@]}" checks "${FINAL[@]}"
step check_cases "${LEVEL_MAKE[@]}" check-cases check-floorplan-cases check-ring-map-cases check-gate-report-cases \
  case-antenna "${FINAL[@]}"
step ring_map "${LEVEL_MAKE[@]}" check-ring-map
step lint "${LEVEL_MAKE[@]}" lint-widths case-lint-widths
step release13 "${LEVEL_MAKE[@]}" check-align-miter case-align-miter check-ring-gates case-ring-gates
if [ "$level" = ctc_chip_long ]; then
  step bench_depth "${LEVEL_MAKE[@]}" case-bench-depth
fi

# --------------------------------------------------------------
# Power of the workload and of BIST at both corners
# --------------------------------------------------------------

# Each power run has a configuration and a folder of its own. The
# regulators are sized on the largest figure. Each BIST run is followed
# by the check that its window holds one whole March run.
step power "${LEVEL_MAKE[@]}" power "${FINAL[@]}"
step power_case "${LEVEL_MAKE[@]}" case-power-stream case-bist-window "${FINAL[@]}"

# --------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------

# The views are read back against the sign-off report above.
step views "${LEVEL_MAKE[@]}" views "${FINAL[@]}"
step views_case "${LEVEL_MAKE[@]}" case-views "${FINAL[@]}"
step handoff "${LEVEL_MAKE[@]}" check-handoff-gds "${FINAL[@]}"

# --------------------------------------------------------------
# Antennas at the pad inputs
# --------------------------------------------------------------

# The sign-off antenna check cannot see the pad cells' and bond pads'
# inputs, so the kit's deck runs in its strict form on the final GDS.
# It takes about 20 minutes.
step antenna "${LEVEL_MAKE[@]}" check-antenna "${FINAL[@]}"

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

summary
