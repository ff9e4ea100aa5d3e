#!/usr/bin/env bash
# The step runner must count a failed step inside a chain, and a chain that dies without its counts.
set -u
cd "$(dirname "$0")/.."
BUILD="${BUILD:-build}"
work="$BUILD/steps_selftest"
rm -rf "$work"
mkdir -p "$work"

run_case() {
  bash -c "LOG_DIR='$work/$1'; mkdir -p \$LOG_DIR; source tests/steps.sh; $2; finish $1" > "$work/$1.txt" 2>&1
}

run_case good 'ok() { step one true; step two true; }; chain first ok; chain second ok; join_chains'
good=$?
run_case failing 'ok() { step one true; }; bad() { step two false; step three true; }; chain first ok; chain second bad; join_chains'
failing=$?
run_case killed 'ok() { step one true; }; dies() { step two true; kill -9 $BASHPID; }; chain first ok; chain second dies; join_chains'
killed=$?

status=0
if [ "$good" -ne 0 ] || ! grep -q '^good: 4 passed, 0 failed' "$work/good.txt"; then echo "FAIL: two passing chains"; status=1; fi
if [ "$failing" -eq 0 ] || ! grep -q '^failing: 2 passed, 1 failed' "$work/failing.txt"; then echo "FAIL: a failed step in a chain"; status=1; fi
if [ "$killed" -eq 0 ] || ! grep -q 'chain-second' "$work/killed.txt"; then echo "FAIL: a chain that died"; status=1; fi
[ "$status" -eq 0 ] && echo "pass: a failed step and a dead chain both fail the run, two good chains pass"
exit $status
