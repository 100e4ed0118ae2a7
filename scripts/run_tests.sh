#!/usr/bin/env bash
# ==============================================================
# run_tests.sh  Project test suite run by make test
# ==============================================================

# Each step runs to the end even when an earlier one failed, so that a
# run reports every miss. Every level runs unless LEVELS names some,
# each in a process of its own beside the others. The last line counts
# the steps of all levels.

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LEVELS=${LEVELS:-ctc_chip ctc_chip_long ctc_chip_fast}
LOGS=$BUILD/tests
mkdir -p "$LOGS"

# --------------------------------------------------------------
# Levels side by side
# --------------------------------------------------------------

if [ "$(wc -w <<<"$LEVELS")" -gt 1 ]; then
  start=$SECONDS
  pids=()
  for level in $LEVELS; do
    LEVELS=$level "$0" >"$LOGS/$level.log" 2>&1 &
    pids+=($!)
  done
  passed=0
  failed=0
  index=0
  for level in $LEVELS; do
    wait "${pids[$index]}"
    echo "=== $level ($LOGS/$level.log)"
    grep -v 'passed, [0-9]* failed$' "$LOGS/$level.log"
    counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$LOGS/$level.log" | tail -n 1)
    if [ -z "$counts" ]; then
      echo "--- $level: the runner stopped without its count"
      failed=$((failed + 1))
    else
      passed=$((passed + ${counts%% passed*}))
      failed=$((failed + $(sed 's/.*passed, \([0-9]*\) failed/\1/' <<<"$counts")))
    fi
    index=$((index + 1))
  done
  echo "levels: $LEVELS in $((SECONDS - start)) s"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

level=$LEVELS
source scripts/steps.sh
level_make=(make TOP="$level")
released=$(make -s TOP="$level" print-FROZEN_RELEASE)

# --------------------------------------------------------------
# Function: lock, design description, testbench, mutants
# --------------------------------------------------------------

step "${level}_function" signoff run "signoff/$level.toml" \
  --only "${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$BUILD/signoff/function_$level"
grep -E '^(PASS|FAIL|OPEN|N/A|ERROR)|^SIGNOFF' "$LOGS/${level}_function.log" || true
step "${level}_lint" "${level_make[@]}" lint-widths case-lint-widths

# --------------------------------------------------------------
# Alignment line and ring segments against release 1.3
# --------------------------------------------------------------

step "${level}_align_miter" "${level_make[@]}" check-align-miter case-align-miter
step "${level}_ring_gates" "${level_make[@]}" check-ring-gates case-ring-gates

# --------------------------------------------------------------
# Flow through placement
# --------------------------------------------------------------

# The released levels must synthesize and place as their releases did.
step "${level}_synth" "${level_make[@]}" synth
if [ -n "$released" ]; then
  step "${level}_frozen_synth" "${level_make[@]}" check-frozen-synth
fi
step "${level}_place" "${level_make[@]}" place
if [ -n "$released" ]; then
  step "${level}_frozen_placed" "${level_make[@]}" check-frozen-placed
fi
step "${level}_equiv" "${level_make[@]}" equiv-placed
step "${level}_early" "${level_make[@]}" early
step "${level}_floorplan" "${level_make[@]}" check-floorplan check-floorplan-cases case-floorplan-spread \
  case-floorplan-outline
step "${level}_ring_map" "${level_make[@]}" check-ring-map check-ring-map-cases

# --------------------------------------------------------------
# Level-specific checks
# --------------------------------------------------------------

# Each level's bench must fail on an accept taken late and on
# timestamps kept across a datapath reset, and the long level's on
# ctc_chip's depth.
step "${level}_bench_cases" "${level_make[@]}" case-bench-accept case-bench-timestamp
if [ "$level" = ctc_chip_long ]; then
  step ctc_chip_long_bench_depth make TOP=ctc_chip_long case-bench-depth
fi

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

summary
