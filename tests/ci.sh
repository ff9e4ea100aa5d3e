#!/usr/bin/env bash
# Runs every CI step, even after a failure, and exits non-zero if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD="${BUILD:-build}"
LOG_DIR="$BUILD/ci"
mkdir -p "$LOG_DIR"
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

# TOOLS
step tools make tools-check

# MODEL
step model make model-check

# UNIT BENCHES
step unit make unit

# SIGN-OFF, FUNCTION GROUP
step signoff-function make signoff-function

# FOUR-STATE RESET CHECK
step xcheck make xcheck

# SYNTHESIS AND EQUIVALENCE
step synthesis make synth
step equiv-synth make equiv-synth

# LAYOUT THROUGH PLACEMENT
step place make place
step place-gate make place-gate
step place-gate-selftest bash tests/checks/gate_selftest.sh
step layout-checks make layout-checks
step layout-check-selftest make layout-check-selftest
step scan-shift make check-scan
step scan-shift-selftest make check-scan-selftest
step vt-share make check-vt
step vt-share-selftest make check-vt-selftest
step equiv-placed make equiv-placed
step signoff-early make signoff-early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
