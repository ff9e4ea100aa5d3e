#!/usr/bin/env bash
# Builds and runs every unit bench in Verilator; a bench passes on exit 0 with a pass line and no FAIL line.
set -u
cd "$(dirname "$0")/../.."
work=${UNIT_DIR:-build/unit}
jobs=${UNIT_JOBS:-2}
mkdir -p "$work"
passed=0
failed=0
for list in ${UNIT_LISTS:-tests/unit/*.f}; do
  name=$(basename "$list" .f)
  top=$(basename "$(grep '_tb\.sv$' "$list")" .sv)
  log="$work/$name.log"
  if ! verilator --binary --timing --assert --timescale 1ps/1fs -Wno-fatal -j "$jobs" --top-module "$top" \
      -f "$list" --Mdir "$work/$name" -o sim > "$work/$name.build.log" 2>&1; then
    echo "unit $name: FAIL, build, $work/$name.build.log"
    failed=$((failed + 1))
    continue
  fi
  timeout 600 "$work/$name/sim" > "$log" 2>&1
  code=$?
  if [ "$code" -eq 0 ] && grep -Eq 'PASS|[0-9]+ passed, 0 failed' "$log" && ! grep -q 'FAIL' "$log"; then
    echo "unit $name: pass"
    passed=$((passed + 1))
  else
    echo "unit $name: FAIL, exit $code, $log"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
done
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
