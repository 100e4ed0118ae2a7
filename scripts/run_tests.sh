#!/usr/bin/env bash
# ==============================================================
# run_tests.sh  Project test suite run by make test
# ==============================================================

# Each step runs to the end even when an earlier one failed, so that a
# run reports every miss. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/tests
mkdir -p "$LOGS"

source scripts/steps.sh

# --------------------------------------------------------------
# Function: lock, design description, testbench, mutants
# --------------------------------------------------------------

step function signoff run signoff/ctc_chip.toml --only "${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
  --out "$BUILD/signoff/function"
grep -E '^(PASS|FAIL|OPEN|N/A|ERROR)|^SIGNOFF' "$LOGS/function.log" || true

# --------------------------------------------------------------
# Release 1.4 against release 1.3: alignment line and ring segments
# --------------------------------------------------------------

step align_miter make check-align-miter case-align-miter
step ring_gates make check-ring-gates case-ring-gates

# --------------------------------------------------------------
# Flow through placement
# --------------------------------------------------------------

step synth make synth
step place make place
step equiv make equiv NETLIST="$BUILD/layout/2_place.v"
step early make early
step floorplan make check-floorplan
step floorplan_cases make check-floorplan-cases
step ring_map make check-ring-map
step ring_map_cases make check-ring-map-cases

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

summary
