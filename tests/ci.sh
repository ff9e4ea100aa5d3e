#!/usr/bin/env bash
# Runs every CI step, even after a failure, and exits non-zero if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/steps.sh
LOG_DIR="$BUILD/ci"
mkdir -p "$LOG_DIR"

# TOOLS
step tools make tools-check

# MODEL
step model make model-check

# UNIT BENCHES
step unit make unit

# SIGN-OFF, FUNCTION GROUP
step signoff-function make signoff-function

# FOUR-STATE RESET CHECK
step xcheck make xcheck

# ECO 1.1: THE PATCH, ITS FUNCTION GROUP AND ITS RESET CHECK
step eco-src make eco-src
step eco-signoff-function make eco-signoff-function
step eco-xcheck make eco-xcheck
step eco-unit make eco-unit

# SPEED GRADE 1333: ITS FUNCTION GROUP AT 750 PS AND ITS RESET CHECK
step grade-src make grade-src
step grade-signoff-function make grade-signoff-function
step grade-xcheck make grade-xcheck

# SYNTHESIS AND EQUIVALENCE
step synthesis make synth
step equiv-synth make equiv-synth

# LAYOUT THROUGH PLACEMENT
step place make place
step place-gate make place-gate
step place-gate-selftest bash tests/checks/gate_selftest.sh
step layout-checks make layout-checks
step layout-check-selftest make layout-check-selftest
step scan-shift make check-scan
step scan-shift-selftest make check-scan-selftest
step vt-share make check-vt
step vt-share-selftest make check-vt-selftest
step equiv-placed make equiv-placed
step signoff-early make signoff-early

# SPEED GRADE 1333 THROUGH PLACEMENT
step grade-synthesis make grade-synth
step grade-place make grade-place
step grade-place-gate make grade-place-gate
step grade-layout-checks make grade-layout-checks
step grade-scan-shift make grade-check-scan-placed
step grade-equiv-placed make grade-equiv-placed
step grade-signoff-early make grade-signoff-early

finish ci
