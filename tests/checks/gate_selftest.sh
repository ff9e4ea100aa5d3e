#!/usr/bin/env bash
# Each bad input must make the placement gate fail; the clean placement must pass.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
placed=$build/kalix_mfe/place/placed.def
work=$build/kalix_mfe/place_gate/selftest
mkdir -p "$work"
if [ ! -f "$placed" ]; then
  echo "gate selftest: FAIL, no placed layout at $placed"
  exit 2
fi
status=0

expect() {
  local want=$1 label=$2
  shift 2
  if make -s place-gate "$@" > "$work/$label.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "gate selftest: $label gives $got as it should"
  else
    echo "gate selftest: FAIL, $label gives $got, expected $want"
    tail -n 20 "$work/$label.log"
    status=1
  fi
}

# BAD CONSTRAINTS
cp constraints/kalix_mfe_common.sdc "$work/"
{ cat constraints/kalix_mfe_func.sdc; echo 'set_false_path -to [get_ports no_such_port]'; } > "$work/unmatched.sdc"
sed '/^set_output_delay .*east_outputs/d' constraints/kalix_mfe_func.sdc > "$work/unconstrained.sdc"

# BAD LAYOUTS
python3 - "$placed" "$work" <<'PYTHON'
import re
import sys

placed, work = sys.argv[1:3]
text = open(placed).read()
start = re.search(r"- u_sram_x\.u_macro fakeram7_64x256 \+ FIXED \( (\d+) (\d+) \)", text)
moved = re.sub(r"(- u_sram_k\.u_macro fakeram7_64x256 \+ FIXED \( )\d+ \d+( \))",
               r"\g<1>%s %s\g<2>" % (start.group(1), start.group(2)), text)
assert moved != text
open(work + "/overlap.def", "w").write(moved)
cut = text.replace("( * VSS )", "", 1)
assert cut != text
open(work + "/no_ground.def", "w").write(cut)
PYTHON

expect pass clean
expect fail unmatched_constraint SDC_FILE="$work/unmatched.sdc"
expect fail unconstrained_outputs SDC_FILE="$work/unconstrained.sdc"
expect fail macro_overlap GATE_DEF="$work/overlap.def"
expect fail ground_unconnected GATE_DEF="$work/no_ground.def"
exit $status
