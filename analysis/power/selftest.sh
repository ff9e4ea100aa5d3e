#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
run=${POWER_RUN:-build/signoff/kalix_mfe_eco}
netlist=${POWER_NETLIST:-build/kalix_mfe_eco/final/final.v}
config=${POWER_CONFIG:-signoff/kalix_mfe_eco.toml}
work=${POWER_SCRATCH:-build/power/selftest}
for file in "$run/report.json" "$run/power/instances.tsv" "$netlist" "$config"; do
  if [ ! -f "$file" ]; then
    echo "power selftest: FAIL, no $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
status=0

expect() {
  local want=$1 label=$2 folder=$3 says=$4 code got
  "$python" analysis/power/power_groups.py --run "$folder" --netlist "$netlist" --config "$config" \
    --out "$work/$label.rst" --label "$label" > "$work/$label.log" 2>&1
  code=$?
  if grep -q Traceback "$work/$label.log"; then
    got="a crash"
  elif [ $code -eq 0 ] && [ -f "$work/$label.rst" ] && ! grep -q '^FAIL:' "$work/$label.log"; then
    got=pass
  elif [ $code -eq 1 ] && grep -q "^FAIL: .*$says" "$work/$label.log"; then
    got=fail
  else
    got="exit $code without the expected message"
  fi
  if [ "$got" = "$want" ]; then
    echo "power selftest: $label gives $got as it should"
  else
    echo "power selftest: FAIL, $label gives $got, expected $want ($says)"
    tail -n 5 "$work/$label.log"
    status=1
  fi
}

# DAMAGED COPIES
table=$(cd "$(dirname "$run/power/instances.tsv")" && pwd)/instances.tsv
for copy in truncated not_a_number no_power_mw; do
  mkdir -p "$work/$copy/power"
  cp "$run/report.json" "$work/$copy/report.json"
done
head -n -1000 "$table" > "$work/truncated/power/instances.tsv"
awk -F'\t' -v OFS='\t' '$1 == "u_sram_k.u_macro" { $4 = "n/a" } { print }' "$table" > "$work/not_a_number/power/instances.tsv"
ln -s "$table" "$work/no_power_mw/power/instances.tsv"
"$python" - "$work/no_power_mw/report.json" <<'PYTHON'
import json
import sys

path = sys.argv[1]
report = json.load(open(path))
del report["figures"]["power_mw"]
report["checks"]["power"]["figures"].pop("power_mw", None)
json.dump(report, open(path, "w"), indent=1)
PYTHON
if cmp -s "$table" "$work/not_a_number/power/instances.tsv"; then
  echo "power selftest: FAIL, the non-number was not planted"
  exit 1
fi

expect pass good "$run" ""
expect fail truncated "$work/truncated" "instances of the netlist are not in the power table"
expect fail not_a_number "$work/not_a_number" "switching_w 'n/a' is not a number"
expect fail no_power_mw "$work/no_power_mw" "has no figure power_mw"
if [ $status -eq 0 ]; then
  echo "power selftest: PASS"
fi
exit $status
