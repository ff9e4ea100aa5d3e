#!/usr/bin/env bash
# Rebuilds the block from its sources to GDS, runs the sign-off command in full and the project's own
# sign-off scripts, and exits non-zero unless every step passed and the verdict is SIGNOFF PASS.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/steps.sh
LOG_DIR="$BUILD/signoff_steps"
mkdir -p "$LOG_DIR"
FINAL="$BUILD/kalix_mfe/final"

# FUNCTION
step model make model-check
step unit make unit
step xcheck make xcheck

# LAYOUT TO GDS AND HAND-OFF
step layout make layout
step handoff make handoff
step equiv-final make equiv-final

# TIMING MODELS AGAINST THE BLOCK
step check-models make check-models
step check-models-selftest make check-models-selftest

# SIGN-OFF COMMAND
step signoff make signoff-run

# OWN SCRIPTS ON THE PLACED AND ROUTED LAYOUTS
step place-gate make place-gate
step layout-checks make layout-checks
step final-checks make final-checks
step scan-shift make check-scan NETLIST="$FINAL/final.v"
step vt-share make check-vt DEF="$FINAL/final.def"

finish signoff
