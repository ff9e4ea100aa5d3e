#!/usr/bin/env bash
# Runs every CI step, even after a failure, and exits non-zero if any failed. Seven chains of steps run side
# by side once the inputs that they share are made.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/steps.sh
LOG_DIR="$BUILD/ci"
mkdir -p "$LOG_DIR"

# TOOLS AND SHARED INPUTS
step tools make tools-check
step steps-selftest bash tests/steps_selftest.sh
step eco-src make eco-src
step grade-src make grade-src
step lp-src make lp-src
step access-src make access-src
step deep-src make deep-src
step deep-lp-src make deep-lp-src
step libraries make synth-libs "$BUILD/kalix_mfe/liberty/.done" "$BUILD/kalix_mfe/liberty/.fast_done" \
  "$BUILD/kalix_mfe/synth/lib/fakeram7_256x256.lib"
step lp-synthesis make lp-synth SYNTH_SCRATCH=/tmp/kalix-synth-lp

# RELEASE 1.0: FUNCTION, SYNTHESIS AND LAYOUT THROUGH PLACEMENT
release_chain() {
  step model make model-check
  step unit make unit
  step signoff-function make signoff-function
  step xcheck make xcheck
  step synthesis make synth
  step equiv-synth make equiv-synth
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
}

# ECO 1.1 AND SPEED GRADE 1333
# The grade's RTL is release 1.1's byte for byte, so its function group leaves out the mutants, which the
# ECO's group runs on the same RTL. make signoff runs them on both.
grade_chain() {
  step eco-signoff-function make eco-signoff-function
  step eco-xcheck make eco-xcheck
  step eco-unit make eco-unit
  step grade-signoff-function make grade-signoff-function GRADE_FUNCTION_GROUPS=lock,design,bench,coverage
  step grade-xcheck make grade-xcheck
  step grade-synthesis make grade-synth SYNTH_SCRATCH=/tmp/kalix-synth-grade
  step grade-place make grade-place
  step grade-place-gate make grade-place-gate
  step grade-layout-checks make grade-layout-checks
  step grade-scan-shift make grade-check-scan-placed
  step grade-equiv-placed make grade-equiv-placed
  step grade-signoff-early make grade-signoff-early
}

# RELEASE 1.3, GATED SRAM CLOCKS
lp_chain() {
  step lp-signoff-function make lp-signoff-function
  step lp-xcheck make lp-xcheck
  step lp-unit make lp-unit
  step lp-unit-faults make lp-unit-faults
  step lp-place make lp-place
  step lp-place-gate make lp-place-gate
  step lp-layout-checks make lp-layout-checks
  step lp-scan-shift make lp-check-scan-placed
  step lp-equiv-placed make lp-equiv-placed
  step lp-signoff-early make lp-signoff-early
}

# RELEASE 1.4, COMPACT DERIVATIVE
# Release 1.3's netlist in the smaller die, with the spare cells. Its function is release 1.3's, which the
# chain above runs.
compact_chain() {
  step compact-place make compact-place
  step compact-place-gate make compact-place-gate
  step compact-layout-checks make compact-layout-checks
  step compact-layout-check-selftest make compact-layout-check-selftest
  step compact-scan-shift make compact-check-scan-placed
  step compact-spares make compact-check-spares-placed
  step compact-spares-selftest make compact-check-spares-selftest
  step compact-equiv-placed make compact-equiv-placed
  step compact-signoff-early make compact-signoff-early
}

# RELEASE 1.5, ACCESS ERROR
# The function of the patch on its copy. Its layout is a change on 1.4's routed database, which CI does not
# build, and the hand-made mutants take a quarter of an hour, so both run in make signoff.
access_chain() {
  step access-signoff-function make access-signoff-function
  step access-xcheck make access-xcheck
  step access-unit make access-unit
}

# RELEASE 1.6, DEEP-BUFFER DERIVATIVE
# The function of the patch on its copy, its synthesis and its layout through placement with the early
# sign-off. The hand-made mutants and the layout beyond placement run in make signoff.
deep_chain() {
  step deep-signoff-function make deep-signoff-function
  step deep-xcheck make deep-xcheck
  step deep-unit make deep-unit
  step deep-synthesis make deep-synth SYNTH_SCRATCH=/tmp/kalix-synth-deep
  step deep-place make deep-place
  step deep-place-gate make deep-place-gate
  step deep-layout-checks make deep-layout-checks
  step deep-layout-check-selftest make deep-layout-check-selftest
  step deep-scan-shift make deep-check-scan-placed
  step deep-spares make deep-check-spares-placed
  step deep-spares-selftest make deep-check-spares-selftest
  step deep-equiv-placed make deep-equiv-placed
  step deep-signoff-early make deep-signoff-early
}

chain release release_chain
chain grade grade_chain
chain lp lp_chain
chain compact compact_chain
chain access access_chain
# RELEASE 1.7, POWER RECOVERY ON THE DEEP-BUFFER DERIVATIVE
# The function of the gates on their copy, the synthesis, the layout through placement with the early
# sign-off, and the equivalence of the placed netlist.
deep_lp_chain() {
  step deep-lp-signoff-function make deep-lp-signoff-function
  step deep-lp-unit make deep-lp-unit
  step deep-lp-synthesis make deep-lp-synth SYNTH_SCRATCH=/tmp/kalix-synth-deep-lp
  step deep-lp-place make deep-lp-place
  step deep-lp-place-gate make deep-lp-place-gate
  step deep-lp-layout-checks make deep-lp-layout-checks
  step deep-lp-scan-shift make deep-lp-check-scan-placed
  step deep-lp-spares make deep-lp-check-spares-placed
  step deep-lp-equiv-placed make deep-lp-equiv-placed
  step deep-lp-signoff-early make deep-lp-signoff-early
}

chain deep deep_chain
chain deep_lp deep_lp_chain
join_chains

finish ci
