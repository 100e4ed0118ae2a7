#!/usr/bin/env bash
# ==============================================================
# run_tests.sh  Project test suite run by make test
# ==============================================================

# Each step runs to the end even when an earlier one failed, so that a
# run reports every miss. Both levels run unless LEVELS names one. The
# last line counts the steps.

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LEVELS=${LEVELS:-ctc_chip ctc_chip_long}
LOGS=$BUILD/tests
mkdir -p "$LOGS"

source scripts/steps.sh

for level in $LEVELS; do
  level_make=(make TOP="$level")

  # ------------------------------------------------------------
  # Function: lock, design description, testbench, mutants
  # ------------------------------------------------------------

  step "${level}_function" signoff run "signoff/$level.toml" \
    --only "${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$BUILD/signoff/function_$level"
  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR)|^SIGNOFF' "$LOGS/${level}_function.log" || true
  step "${level}_lint" "${level_make[@]}" lint-widths case-lint-widths

  # ------------------------------------------------------------
  # Alignment line and ring segments against release 1.3
  # ------------------------------------------------------------

  step "${level}_align_miter" "${level_make[@]}" check-align-miter case-align-miter
  step "${level}_ring_gates" "${level_make[@]}" check-ring-gates case-ring-gates

  # ------------------------------------------------------------
  # Flow through placement
  # ------------------------------------------------------------

  step "${level}_synth" "${level_make[@]}" synth
  step "${level}_place" "${level_make[@]}" place
  step "${level}_equiv" "${level_make[@]}" equiv-placed
  step "${level}_early" "${level_make[@]}" early
  step "${level}_floorplan" "${level_make[@]}" check-floorplan check-floorplan-cases case-floorplan-spread \
    case-floorplan-outline
  step "${level}_ring_map" "${level_make[@]}" check-ring-map check-ring-map-cases
done

# ------------------------------------------------------------
# Level-specific checks
# ------------------------------------------------------------

# ctc_chip's placement is release 1.4's; the long level's bench must
# fail on ctc_chip's depth.
case " $LEVELS " in
  *" ctc_chip "*) step ctc_chip_release14 make check-release14-placed ;;
esac
case " $LEVELS " in
  *" ctc_chip_long "*) step ctc_chip_long_bench_depth make TOP=ctc_chip_long case-bench-depth ;;
esac

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

summary
