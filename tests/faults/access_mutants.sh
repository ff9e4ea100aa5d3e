#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
repo=$(pwd)
work=${MUTANT_DIR:-build/kalix_mfe_compact_eco/mutants}
jobs=${MUTANT_JOBS:-4}
source_dir=build/kalix_mfe_compact_eco/src
design=access/design.json
unit_list=tests/unit/access/mfe_regs.f
fault_dir=tests/faults/access_error
mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)
problems=0

if [ ! -f "$source_dir/applied.txt" ] || [ ! -f "$source_dir/files.f" ] || [ ! -f "$source_dir/bench.f" ]; then
  echo "access mutants: FAIL, no patched sources in $source_dir (make access-src)"
  exit 1
fi

# RUNS AND CLOCK FROM THE DESIGN FILE
# The top bench runs are the access runs of the sign-off's list, at the period of its first clock.
settings=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
runs = [p.split("=", 1)[1] for p in design["bench"]["plusargs"] if p.startswith("+test=access_") and " " not in p]
print(design["clocks"][0]["period_ns"], " ".join(runs))
' "$design") || { echo "access mutants: FAIL, $design cannot be read"; exit 1; }
period_ns=${settings%% *}
runs=${settings#* }
if [ -z "$runs" ] || [ "$runs" = "$settings" ]; then
  echo "access mutants: FAIL, no +test=access_ runs in $design"
  exit 1
fi
echo "access mutants: top bench runs $runs at $period_ns ns, and the register unit bench"

# BENCHES ON ONE COPY
# Leaves in $copy/verdicts one line per run: pass, caught with its failing checks, or failed without one.
check_copy() {
  local copy=$1
  local list
  local run
  local status
  local log
  : > "$copy/verdicts"

  # unit bench
  list=$copy/mfe_regs.f
  sed "s|^$source_dir/|$copy/src/|" "$unit_list" > "$list"
  if ! grep -q "^$copy/src/rtl/mfe_regs.sv$" "$list" || grep -q "^$source_dir/" "$list"; then
    echo "unit: broken, the list $list does not point at the copy" >> "$copy/verdicts"
  else
    UNIT_DIR="$copy/unit" UNIT_LISTS="$list" UNIT_JOBS=$jobs bash tests/unit/run.sh > "$copy/unit.log" 2>&1
    status=$?
    log=$copy/unit/mfe_regs.log
    if grep -q 'FAIL, build' "$copy/unit.log" || [ ! -f "$log" ]; then
      echo "unit: broken, the unit bench did not build, $copy/unit.log" >> "$copy/verdicts"
    elif [ "$status" -eq 0 ]; then
      echo "unit: pass" >> "$copy/verdicts"
    elif grep -q '^FAIL [0-9.]* ns' "$log"; then
      echo "unit: caught, $(grep -c '^FAIL [0-9.]* ns' "$log") failing checks, first $(grep -m 1 '^FAIL [0-9.]* ns' "$log")" >> "$copy/verdicts"
    else
      echo "unit: failed without a failing check, $log" >> "$copy/verdicts"
    fi
  fi

  # top bench, built with the sign-off's simulator options
  sed "s|^$source_dir/|$copy/src/|" "$source_dir/files.f" "$source_dir/bench.f" > "$copy/files.f"
  if grep -vq "^$copy/src/" "$copy/files.f"; then
    echo "bench: broken, the list $copy/files.f does not point at the copy" >> "$copy/verdicts"
    return
  fi
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module kalix_mfe_tb -f "$copy/files.f" \
      --Mdir "$copy/bench" -o bench > "$copy/bench.build.log" 2>&1; then
    echo "bench: broken, the top bench did not build, $copy/bench.build.log" >> "$copy/verdicts"
    return
  fi
  for run in $runs; do
    log=$copy/$run.log
    timeout 300 "$copy/bench/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      echo "$run: pass" >> "$copy/verdicts"
    elif grep -Eq '^ERROR [0-9.]+ ns' "$log"; then
      echo "$run: caught, $(grep -Ec '^ERROR [0-9.]+ ns' "$log") failing checks, first $(grep -Em 1 '^ERROR [0-9.]+ ns' "$log")" >> "$copy/verdicts"
    else
      echo "$run: failed without a failing check, exit $status, $log" >> "$copy/verdicts"
    fi
  done
}

# UNMUTATED COPY
rm -rf "$work/unmutated"
mkdir -p "$work/unmutated/src"
cp -r "$source_dir/rtl" "$source_dir/tb" "$work/unmutated/src/"
check_copy "$work/unmutated"
sed 's/^/unmutated /' "$work/unmutated/verdicts"
expected=$(( $(echo "$runs" | wc -w) + 1 ))
if [ "$(grep -c ': pass$' "$work/unmutated/verdicts")" -ne "$expected" ]; then
  echo "unmutated: FAIL, every run must pass on the unmutated copy"
  problems=$((problems + 1))
fi

# MUTANTS
shopt -s nullglob
patches=("$fault_dir"/*.patch)
if [ ! -d "$fault_dir" ] || [ "${#patches[@]}" -eq 0 ]; then
  echo "access mutants: FAIL, no mutant patches in $fault_dir"
  exit 1
fi

caught=0
for patch_file in "${patches[@]}"; do
  mutant=$(basename "$patch_file" .patch)
  copy=$work/$mutant
  rm -rf "$copy"
  mkdir -p "$copy/src"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$copy/src/"

  # apply
  if grep '^+++ ' "$patch_file" | grep -vq '^+++ pb/rtl/mfe_regs.sv$'; then
    echo "mutant $mutant: FAIL, the patch touches a file other than rtl/mfe_regs.sv"
    problems=$((problems + 1))
    continue
  fi
  (cd "$copy/src" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$repo/$patch_file") \
    > "$copy/patch.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || grep -Eiq 'offset|fuzz|failed|reversed|garbage|malformed' "$copy/patch.log"; then
    echo "mutant $mutant: FAIL, the patch does not apply cleanly, $copy/patch.log"
    problems=$((problems + 1))
    continue
  fi
  if cmp -s "$source_dir/rtl/mfe_regs.sv" "$copy/src/rtl/mfe_regs.sv"; then
    echo "mutant $mutant: FAIL, the patch leaves mfe_regs.sv unchanged"
    problems=$((problems + 1))
    continue
  fi

  # run
  check_copy "$copy"
  if grep -q ': broken' "$copy/verdicts"; then
    echo "mutant $mutant: FAIL, $(grep -m 1 ': broken' "$copy/verdicts")"
    problems=$((problems + 1))
  elif grep -q ': caught' "$copy/verdicts"; then
    echo "mutant $mutant: caught by $(grep ': caught' "$copy/verdicts" | cut -d: -f1 | tr '\n' ' ')"
    sed 's/^/  /' "$copy/verdicts"
    caught=$((caught + 1))
  else
    echo "mutant $mutant: FAIL, no run has a failing check"
    sed 's/^/  /' "$copy/verdicts"
    problems=$((problems + 1))
  fi
done

echo "access mutants: $caught of ${#patches[@]} caught, $problems problems"
[ "$problems" -eq 0 ] && [ "$caught" -eq "${#patches[@]}" ] && [ "$caught" -gt 0 ]
