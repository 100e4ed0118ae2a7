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

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log"
  fi
}

# --------------------------------------------------------------
# Function: lock, design description, testbench, mutants
# --------------------------------------------------------------

step function signoff run signoff/ctc_chip.toml --only "${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
  --out "$BUILD/signoff/function"
grep -E '^(PASS|FAIL|OPEN|N/A|ERROR)|^SIGNOFF' "$LOGS/function.log" || true

# --------------------------------------------------------------
# Flow through placement
# --------------------------------------------------------------

step synth make synth
step place make place
step equiv make equiv NETLIST="$BUILD/layout/2_place.v"
step early make early
step floorplan make check-floorplan
step floorplan_cases make check-floorplan-cases

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
