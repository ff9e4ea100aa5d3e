#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
repo=$(pwd)
work=${MUTANT_DIR:-build/kalix_mfe_deep/mutants}
jobs=${MUTANT_JOBS:-4}
source_dir=build/kalix_mfe_deep/src
design=deep/design.json
unit_list=tests/unit/deep/mfe_sram_256x256.f
unit_name=$(basename "$unit_list" .f)
fault_dir=tests/faults/deep_buffer
mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)
problems=0

for part in rtl tb files.f bench.f; do
  if [ ! -e "$source_dir/$part" ]; then
    echo "deep mutants: FAIL, no $source_dir/$part, the patched sources of the deep buffer are missing"
    exit 1
  fi
done

# RUNS AND CLOCK FROM THE DESIGN FILE
# Every run of the sign-off's list, at the period of its first clock, one run to a line.
settings=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"])
for entry in design["bench"]["plusargs"]:
    print(entry)
' "$design") || { echo "deep mutants: FAIL, $design cannot be read"; exit 1; }
period_ns=$(echo "$settings" | head -n 1)
mapfile -t runs < <(echo "$settings" | tail -n +2 | grep -v '^ *$')
if [ "${#runs[@]}" -eq 0 ] || [ -z "$period_ns" ]; then
  echo "deep mutants: FAIL, no bench runs or no clock period in $design"
  exit 1
fi
echo "deep mutants: ${#runs[@]} top bench runs at $period_ns ns, and the unit bench of the 256-word wrapper"

# A failing check of the top bench: an ERROR line of its own, its watchdog, or an assertion of the RTL.
failing='^ERROR [0-9.]+ ns|^ERROR watchdog|Assertion failed'

# BENCHES ON ONE COPY
# Leaves in $copy/verdicts one line per run: pass, caught with its failing checks, or failed without one.
check_copy() {
  local copy=$1
  local list
  local entry
  local name
  local status
  local log
  : > "$copy/verdicts"

  # unit bench
  list=$copy/$unit_name.f
  sed "s|^$source_dir/|$copy/src/|" "$unit_list" > "$list"
  if ! grep -q "^$copy/src/rtl/$unit_name.sv$" "$list" || grep -q "^$source_dir/" "$list"; then
    echo "unit: broken, the list $list does not point at the copy" >> "$copy/verdicts"
  else
    UNIT_DIR="$copy/unit" UNIT_LISTS="$list" UNIT_JOBS=$jobs bash tests/unit/run.sh > "$copy/unit.log" 2>&1
    status=$?
    log=$copy/unit/$unit_name.log
    if grep -q 'FAIL, build' "$copy/unit.log" || [ ! -f "$log" ]; then
      echo "unit: broken, the unit bench did not build, $copy/unit.log" >> "$copy/verdicts"
    elif [ "$status" -eq 0 ]; then
      echo "unit: pass" >> "$copy/verdicts"
    elif grep -Eq '^FAIL cycle|Assertion failed' "$log"; then
      echo "unit: caught, $(grep -Ec '^FAIL cycle|Assertion failed' "$log") failing checks, first $(grep -Em 1 '^FAIL cycle|Assertion failed' "$log")" >> "$copy/verdicts"
    else
      echo "unit: failed without a failing check, $log" >> "$copy/verdicts"
    fi
  fi

  # top bench, built with the sign-off's simulator options
  # The lists name their files from the project's root or from the source folder, and both move to the copy.
  sed -e "s|^$source_dir/||" -e "s|^|$copy/src/|" "$source_dir/files.f" "$source_dir/bench.f" > "$copy/files.f"
  if [ "$(grep -c "^$copy/src/rtl/mfe_sram_256x256.sv$" "$copy/files.f")" -ne 1 ] \
      || [ "$(grep -c "^$copy/src/tb/kalix_mfe_tb.sv$" "$copy/files.f")" -ne 1 ]; then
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
  for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log=$copy/$(echo "$name" | tr '=,' '__').log
    # The entry is left unquoted so that it splits into its plusargs.
    timeout 300 "$copy/bench/bench" +verilator+seed+1 $entry "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -Eq 'BENCH FAIL|Assertion failed|^%Error' "$log"; then
      echo "$name: pass" >> "$copy/verdicts"
    elif grep -Eq "$failing" "$log"; then
      echo "$name: caught, $(grep -Ec "$failing" "$log") failing checks, first $(grep -Em 1 "$failing" "$log")" >> "$copy/verdicts"
    else
      echo "$name: failed without a failing check, exit $status, $log" >> "$copy/verdicts"
    fi
  done
}

# UNMUTATED COPY
rm -rf "$work/unmutated"
mkdir -p "$work/unmutated/src"
cp -r "$source_dir/rtl" "$source_dir/tb" "$work/unmutated/src/"
chmod -R u+w "$work/unmutated/src"
check_copy "$work/unmutated"
sed 's/^/unmutated /' "$work/unmutated/verdicts"
expected=$(( ${#runs[@]} + 1 ))
if [ "$(grep -c ': pass$' "$work/unmutated/verdicts")" -ne "$expected" ]; then
  echo "unmutated: FAIL, every run must pass on the unmutated copy"
  problems=$((problems + 1))
fi

# MUTANTS
shopt -s nullglob
patches=("$fault_dir"/*.patch)
if [ ! -d "$fault_dir" ] || [ "${#patches[@]}" -eq 0 ]; then
  echo "deep mutants: FAIL, no mutant patches in $fault_dir"
  exit 1
fi

caught=0
for patch_file in "${patches[@]}"; do
  mutant=$(basename "$patch_file" .patch)
  copy=$work/$mutant
  rm -rf "$copy"
  mkdir -p "$copy/src"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$copy/src/"
  chmod -R u+w "$copy/src"

  # apply
  # A mutant changes the RTL alone, never the benches.
  targets=$(grep '^+++ ' "$patch_file" | sed 's|^+++ pb/||; s/[[:space:]].*$//')
  if [ -z "$targets" ] || echo "$targets" | grep -Evq '^rtl/[a-z0-9_]+\.sv$'; then
    echo "mutant $mutant: FAIL, the patch touches a file outside rtl/"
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
  unchanged=0
  for target in $targets; do
    if cmp -s "$source_dir/$target" "$copy/src/$target"; then
      unchanged=1
    fi
  done
  if [ "$unchanged" -ne 0 ]; then
    echo "mutant $mutant: FAIL, the patch leaves one of its files unchanged"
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
    echo "mutant $mutant: FAIL, survived, no run has a failing check"
    sed 's/^/  /' "$copy/verdicts"
    problems=$((problems + 1))
  fi
done

echo "deep mutants: $caught of ${#patches[@]} caught, $problems problems"
[ "$problems" -eq 0 ] && [ "$caught" -eq "${#patches[@]}" ] && [ "$caught" -gt 0 ]
