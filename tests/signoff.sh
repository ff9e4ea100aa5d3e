#!/usr/bin/env bash
# Rebuilds the block from its sources to GDS, the ECO of release 1.1 on it and speed grade 1333 beside them,
# runs the sign-off command in full on all three and the project's own sign-off scripts, and exits non-zero
# unless every step passed and all three verdicts are SIGNOFF PASS.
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

# ECO 1.1, THE COUNTER CLEAR ON THE RELEASE LAYOUT
step eco-src make eco-src
step eco-xcheck make eco-xcheck
step eco-unit make eco-unit
step eco-layout make eco-layout-all
step eco-picture make eco-picture
step eco-handoff make eco-handoff
step eco-equiv-final make eco-equiv-final
step eco-check-models make eco-check-models
step eco-signoff make eco-signoff-run
step eco-final-checks make eco-final-checks
step eco-scan-shift make eco-check-scan
step eco-vt-share make eco-check-vt
step eco-drc-draws make eco-drc-draws
step eco-drc-windows make eco-drc-windows
step eco-drc-windows-selftest make eco-drc-windows-selftest

# SPEED GRADE 1333, RELEASE 1.1 AT 750 PS
step grade-src make grade-src
step grade-xcheck make grade-xcheck
step grade-layout make grade-layout
step grade-record make grade-record
step grade-classes make grade-classes
step grade-picture make grade-picture
step grade-handoff make grade-handoff
step grade-equiv-synth make grade-equiv-synth
step grade-equiv-placed make grade-equiv-placed
step grade-equiv-final make grade-equiv-final
step grade-check-models make grade-check-models
step grade-signoff make grade-signoff-run
step grade-scan-shift make grade-check-scan
step grade-vt-share make grade-check-vt
step grade-drc-windows-selftest make grade-drc-windows-selftest

finish signoff
