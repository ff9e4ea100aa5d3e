# Shared by the CI and sign-off runners: each step runs even after a failure, and its log is kept.
BUILD="${BUILD:-build}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $LOG_DIR/$name.log:"
    tail -n 40 "$LOG_DIR/$name.log"
  fi
}

finish() {
  echo
  if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
  fi
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
