#!/bin/bash
set -u

# ARGUMENTS
# An RTL file list may stand in for rtl/files.f, with paths relative to the checkout or absolute.
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_list=${1:-rtl/files.f}
bench_list=${2:-tb/bench.f}
work=${XCHECK_DIR:-build/xcheck}
seeds=${XCHECK_SEEDS:-"1 2"}
plusargs=${XCHECK_PLUSARGS:-}

# FOUR-STATE SIMULATOR
# The command takes a file list (-f), a top (--top), a seed (--seed) and plusargs, and runs
# with every flip-flop unknown at the start.
cd "$root" || exit 2
simulator=${SIM_FOUR_STATE:-}
if [ -z "$simulator" ] && [ -x tools/sim_four_state.sh ]; then
  simulator=tools/sim_four_state.sh
fi
if [ -z "$simulator" ]; then
  echo "xcheck: FAIL, no four-state simulator: set SIM_FOUR_STATE or provide tools/sim_four_state.sh"
  exit 2
fi
if ! command -v ${simulator%% *} > /dev/null; then
  echo "xcheck: FAIL, simulator command '$simulator' not found"
  exit 2
fi
for list in "$rtl_list" "$bench_list"; do
  if [ ! -f "$list" ]; then
    echo "xcheck: FAIL, file list $list is missing"
    exit 2
  fi
done

# RESET RUNS
mkdir -p "$work" || exit 2
cat "$rtl_list" "$bench_list" > "$work/files.f"
status=0
for seed in $seeds; do
  log="$work/reset_seed$seed.log"
  timeout 600 $simulator -f "$work/files.f" --top kalix_mfe_tb --seed "$seed" +test=reset +seed="$seed" $plusargs > "$log" 2>&1
  code=$?
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  unknown=$(grep -c 'unknown after the' "$log")
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ "$unknown" -ne 0 ]; then
    echo "xcheck: FAIL, seed $seed, exit $code, $unknown reports of an unknown control output, last line: $last"
    grep -m 5 '^ERROR' "$log"
    echo "xcheck: log in $log"
    status=1
  else
    echo "xcheck: pass, seed $seed"
  fi
done
exit $status
