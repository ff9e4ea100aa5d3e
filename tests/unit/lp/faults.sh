#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
repo=$(pwd)
work=${UNIT_DIR:-build/unit_lp_faults}
source_rtl=build/kalix_mfe_lp/src/rtl
list=tests/unit/lp/mfe_sram_64x256.f
fault_dir=tests/unit/lp/faults
mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)
problems=0

if [ ! -f "$source_rtl/mfe_sram_64x256.sv" ]; then
  echo "lp faults: FAIL, no $source_rtl/mfe_sram_64x256.sv (make lp-src)"
  exit 1
fi

# UNPATCHED RTL
if UNIT_DIR="$work/unpatched" UNIT_LISTS="$list" bash tests/unit/run.sh > "$work/unpatched.log" 2>&1; then
  echo "unpatched: pass"
else
  echo "unpatched: FAIL, the bench fails on the unpatched RTL, $work/unpatched.log"
  problems=$((problems + 1))
fi

# FAULTS
shopt -s nullglob
patches=("$fault_dir"/*.patch)
if [ ! -d "$fault_dir" ] || [ "${#patches[@]}" -eq 0 ]; then
  echo "lp faults: FAIL, no fault patches in $fault_dir"
  exit 1
fi

caught=0
for patch_file in "${patches[@]}"; do
  fault=$(basename "$patch_file" .patch)
  copy=$work/$fault
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$source_rtl" "$copy/rtl"

  # apply
  (cd "$copy" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$repo/$patch_file") \
    > "$copy/patch.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || grep -Eiq 'offset|fuzz|failed|reversed|garbage|malformed' "$copy/patch.log"; then
    echo "fault $fault: FAIL, the patch does not apply cleanly, $copy/patch.log"
    problems=$((problems + 1))
    continue
  fi
  if cmp -s "$source_rtl/mfe_sram_64x256.sv" "$copy/rtl/mfe_sram_64x256.sv"; then
    echo "fault $fault: FAIL, the patch leaves mfe_sram_64x256.sv unchanged"
    problems=$((problems + 1))
    continue
  fi

  # list on the copy
  # Only the two RTL files move to the copy, and a list that still names the released ones is refused.
  faulty_list=$copy/mfe_sram_64x256.f
  sed "s|^$source_rtl/|$copy/rtl/|" "$list" > "$faulty_list"
  if [ "$(grep -c "^$copy/rtl/" "$faulty_list")" -ne 2 ] || grep -q "^$source_rtl/" "$faulty_list"; then
    echo "fault $fault: FAIL, the list $faulty_list does not point at the copy"
    problems=$((problems + 1))
    continue
  fi

  # run
  UNIT_DIR="$copy/work" UNIT_LISTS="$faulty_list" bash tests/unit/run.sh > "$copy/run.log" 2>&1
  status=$?
  sim_log=$copy/work/mfe_sram_64x256.log
  if [ "$status" -eq 0 ]; then
    echo "fault $fault: FAIL, the bench passes the faulty RTL, $copy/run.log"
    problems=$((problems + 1))
  elif grep -q 'FAIL, build' "$copy/run.log" || [ ! -f "$sim_log" ]; then
    echo "fault $fault: FAIL, the faulty RTL did not build, $copy/run.log"
    problems=$((problems + 1))
  elif ! grep -q '^FAIL cycle' "$sim_log"; then
    echo "fault $fault: FAIL, the bench stopped without a failing check, $sim_log"
    problems=$((problems + 1))
  else
    echo "fault $fault: caught, $(grep -c '^FAIL cycle' "$sim_log") failing checks, first $(grep -m 1 '^FAIL cycle' "$sim_log")"
    caught=$((caught + 1))
  fi
done

echo "lp faults: $caught of ${#patches[@]} caught, $problems problems"
[ "$problems" -eq 0 ] && [ "$caught" -eq "${#patches[@]}" ] && [ "$caught" -gt 0 ]
