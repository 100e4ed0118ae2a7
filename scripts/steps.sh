# ==============================================================
# steps.sh  Step runner shared by the test and sign-off scripts
# ==============================================================

# Sourced with LOGS set. Each step's output goes to its own log, and a
# failed step shows the log's tail and counts, without stopping the run.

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

summary() {
  if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
