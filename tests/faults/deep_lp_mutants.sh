#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
work=${MUTANT_DIR:-build/kalix_mfe_deep_lp/mutants}
jobs=${MUTANT_JOBS:-4}
source_dir=build/kalix_mfe_deep_lp/src
unit_dir=tests/unit/deep_lp
shopt -s nullglob
unit_lists=("$unit_dir"/*.f)
shopt -u nullglob
unit_names=()
for unit_list in "${unit_lists[@]}"; do
  unit_names+=("$(basename "$unit_list" .f)")
done
fault_dir=${MUTANT_FAULT_DIR:-tests/faults/deep_lp}
mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)
problems=0

for part in rtl tb files.f bench.f; do
  if [ ! -e "$source_dir/$part" ]; then
    echo "deep-lp mutants: FAIL, no $source_dir/$part, the patched sources of release 1.7 are missing"
    exit 1
  fi
done
if [ "${#unit_lists[@]}" -eq 0 ]; then
  echo "deep-lp mutants: FAIL, no unit bench lists in $unit_dir"
  exit 1
fi

# The top bench is left out, because its build takes minutes on each copy.
echo "deep-lp mutants: the unit benches $(echo "${unit_names[*]}" | sed 's/ /, /g') on each copy, no top bench runs"

# UNIT BENCHES ON ONE COPY
# Leaves in $copy/verdict one line: pass, caught with each failing bench and its checks, broken, or failed
# without a check. A copy is caught when any bench fails on it, and broken when any bench does not build.
check_copy() {
  local copy=$1
  local lists=()
  local catches=()
  local silent=""
  local index list name log status
  for index in "${!unit_lists[@]}"; do
    list=$copy/${unit_names[$index]}.f
    sed "s|^$source_dir/|$copy/src/|" "${unit_lists[$index]}" > "$list"
    if [ "$(grep -c "^$copy/src/rtl/" "$list")" -ne "$(grep -c "^$source_dir/rtl/" "${unit_lists[$index]}")" ] \
        || grep -q "^$source_dir/" "$list"; then
      echo "unit: broken, the list $list does not point at the copy" > "$copy/verdict"
      return
    fi
    lists+=("$list")
  done
  UNIT_DIR="$copy/unit" UNIT_LISTS="${lists[*]}" UNIT_JOBS=$jobs bash tests/unit/run.sh > "$copy/unit.log" 2>&1
  status=$?

  for name in "${unit_names[@]}"; do
    log=$copy/unit/$name.log
    if grep -q "^unit $name: FAIL, build" "$copy/unit.log" || [ ! -f "$log" ]; then
      echo "unit: broken, the bench $name did not build, $copy/unit.log" > "$copy/verdict"
      return
    elif grep -q "^unit $name: pass$" "$copy/unit.log"; then
      continue
    elif grep -q '^FAIL check ' "$log"; then
      catches+=("$name ($(grep '^FAIL check ' "$log" | sed 's/^FAIL check \([^:]*\):.*$/\1/' | paste -sd ';' \
        | sed 's/;/; /g'))")
    elif grep -q 'Assertion failed\|^FAIL' "$log"; then
      catches+=("$name before its checks (first $(grep -m 1 'Assertion failed\|^FAIL' "$log"))")
    else
      silent=$log
    fi
  done

  if [ "${#catches[@]}" -gt 0 ]; then
    echo "unit: caught by $(printf '%s\n' "${catches[@]}" | paste -sd '|' | sed 's/|/, and by /g')" > "$copy/verdict"
  elif [ -n "$silent" ]; then
    echo "unit: failed without a failing check, $silent" > "$copy/verdict"
  elif [ "$status" -eq 0 ] && grep -q "^unit: ${#unit_names[@]} passed, 0 failed$" "$copy/unit.log"; then
    echo "unit: pass" > "$copy/verdict"
  else
    echo "unit: failed without a failing check, $copy/unit.log" > "$copy/verdict"
  fi
}

# UNMUTATED COPY
rm -rf "$work/unmutated"
mkdir -p "$work/unmutated/src"
cp -r "$source_dir/rtl" "$source_dir/tb" "$work/unmutated/src/"
chmod -R u+w "$work/unmutated/src"
check_copy "$work/unmutated"
echo "unmutated $(cat "$work/unmutated/verdict")"
if ! grep -q '^unit: pass$' "$work/unmutated/verdict"; then
  echo "unmutated: FAIL, every bench must pass on the unmutated copy"
  problems=$((problems + 1))
fi

# MUTANTS
# Patches named survivor_* are against release 1.6's copy and run in their own rule.
shopt -s nullglob
patches=()
for patch_file in "$fault_dir"/*.patch; do
  case $(basename "$patch_file") in
    survivor_*) echo "mutant $(basename "$patch_file" .patch): left to its own rule, it is against release 1.6" ;;
    *) patches+=("$patch_file") ;;
  esac
done
if [ ! -d "$fault_dir" ] || [ "${#patches[@]}" -eq 0 ]; then
  echo "deep-lp mutants: FAIL, no mutant patches in $fault_dir"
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
  targets=$(grep '^+++ ' "$patch_file" | sed 's|^+++ pb/||; s/[[:space:]].*$//')
  if [ -z "$targets" ] || echo "$targets" | grep -Evq '^rtl/[a-z0-9_]+\.sv$'; then
    echo "mutant $mutant: FAIL, the patch touches a file outside rtl/"
    problems=$((problems + 1))
    continue
  fi
  patch_path=$(realpath "$patch_file")
  (cd "$copy/src" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$patch_path") \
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
  verdict=$(cat "$copy/verdict")
  case $verdict in
    "unit: caught"*)
      echo "mutant $mutant: ${verdict#unit: }"
      caught=$((caught + 1))
      ;;
    "unit: pass")
      echo "mutant $mutant: FAIL, survived, every check of every bench passed"
      problems=$((problems + 1))
      ;;
    *)
      echo "mutant $mutant: FAIL, ${verdict#unit: }"
      problems=$((problems + 1))
      ;;
  esac
done

echo "deep-lp mutants: $caught of ${#patches[@]} caught, $problems problems"
[ "$problems" -eq 0 ] && [ "$caught" -eq "${#patches[@]}" ] && [ "$caught" -gt 0 ]
