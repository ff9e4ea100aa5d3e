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

# CHAINS
# A chain is a function of steps that runs in the background with counts of its own. Its output is shown
# when it is joined, and a chain that leaves no counts behind counts as a failed step.
chain_pids=()
chain_names=()

chain() {
  local name="$1"
  shift
  rm -f "$LOG_DIR/chain_$name.counts"
  (
    passed=0
    failed=0
    failures=()
    "$@" > "$LOG_DIR/chain_$name.out" 2>&1
    printf '%s\n%s\n%s\n' "$passed" "$failed" "${failures[*]}" > "$LOG_DIR/chain_$name.counts"
  ) &
  chain_pids+=("$!")
  chain_names+=("$name")
  echo "=== chain $name started"
}

join_chains() {
  local index name chain_passed chain_failed chain_failures
  for index in "${!chain_pids[@]}"; do
    name="${chain_names[$index]}"
    wait "${chain_pids[$index]}"
    echo
    echo "=== chain $name"
    cat "$LOG_DIR/chain_$name.out"
    if [ -f "$LOG_DIR/chain_$name.counts" ]; then
      { read -r chain_passed; read -r chain_failed; read -r chain_failures; } < "$LOG_DIR/chain_$name.counts"
      passed=$((passed + chain_passed))
      failed=$((failed + chain_failed))
      if [ -n "$chain_failures" ]; then failures+=($chain_failures); fi
    else
      failed=$((failed + 1))
      failures+=("chain-$name")
    fi
  done
  chain_pids=()
  chain_names=()
}
