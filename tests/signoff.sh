#!/usr/bin/env bash
# Rebuilds the block from its sources to GDS, the ECO of release 1.1 on it, speed grade 1333, release 1.3,
# release 1.4, the metal-only change of release 1.5 on 1.4, the deep-buffer derivative 1.6 and its power
# recovery 1.7 beside them, runs the sign-off command in full on all eight and the project's own sign-off
# scripts, and exits non-zero unless every step passed and all eight verdicts are SIGNOFF PASS.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/steps.sh
LOG_DIR="$BUILD/signoff_steps"
mkdir -p "$LOG_DIR"
FINAL="$BUILD/kalix_mfe/final"

# SHARED INPUTS
# The patched sources and the unpacked libraries are made once, before the chains that share them start.
step eco-src make eco-src
step grade-src make grade-src
step lp-src make lp-src
step access-src make access-src
step deep-src make deep-src
step deep-lp-src make deep-lp-src
step libraries make synth-libs "$BUILD/kalix_mfe/liberty/.done" "$BUILD/kalix_mfe/liberty/.fast_done" \
  "$BUILD/kalix_mfe/synth/lib/fakeram7_256x256.lib"
step lp-synthesis make lp-synth SYNTH_SCRATCH=/tmp/kalix-synth-lp

# RELEASES 1.0 AND 1.1
release_chain() {
  step model make model-check
  step unit make unit
  step xcheck make xcheck

  # Layout to GDS, hand-off and the timing models against the block
  step layout make layout
  step handoff make handoff
  step equiv-final make equiv-final
  step check-models make check-models
  step check-models-selftest make check-models-selftest
  step shift-links make check-shift-links
  step shift-links-selftest make check-shift-links-selftest

  # Sign-off command, then the own scripts on the placed and routed layouts
  step signoff make signoff-run
  step place-gate make place-gate
  step layout-checks make layout-checks
  step final-checks make final-checks
  step scan-shift make check-scan NETLIST="$FINAL/final.v"
  step vt-share make check-vt DEF="$FINAL/final.def"

  # ECO 1.1, the counter clear on the release layout
  step eco-xcheck make eco-xcheck
  step eco-unit make eco-unit
  step eco-layout make eco-layout-all
  step eco-picture make eco-picture
  step eco-handoff make eco-handoff
  step eco-equiv-final make eco-equiv-final
  step eco-check-models make eco-check-models
  step eco-shift-links make eco-check-shift-links
  step eco-shift-links-selftest make eco-check-shift-links-selftest
  step eco-signoff make eco-signoff-run
  step power-groups-selftest make power-groups-selftest
  step eco-final-checks make eco-final-checks
  step eco-scan-shift make eco-check-scan
  step eco-vt-share make eco-check-vt
  step eco-drc-draws make eco-drc-draws
  step eco-drc-windows make eco-drc-windows
  step eco-drc-windows-selftest make eco-drc-windows-selftest
}

# SPEED GRADE 1333, RELEASE 1.1 AT 750 PS
grade_chain() {
  step grade-synthesis make grade-synth SYNTH_SCRATCH=/tmp/kalix-synth-grade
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
  step grade-shift-links make grade-check-shift-links
  step grade-shift-links-selftest make grade-check-shift-links-selftest
  step grade-signoff make grade-signoff-run
  step grade-scan-shift make grade-check-scan
  step grade-vt-share make grade-check-vt
  step grade-drc-windows-selftest make grade-drc-windows-selftest
}

# RELEASE 1.3, GATED SRAM CLOCKS
lp_chain() {
  step lp-xcheck make lp-xcheck
  step lp-unit make lp-unit
  step lp-unit-faults make lp-unit-faults
  step lp-layout make lp-layout
  step lp-taps make lp-taps
  step lp-picture make lp-picture
  step lp-handoff make lp-handoff
  step lp-equiv-synth make lp-equiv-synth
  step lp-equiv-placed make lp-equiv-placed
  step lp-equiv-final make lp-equiv-final
  step lp-check-models make lp-check-models
  step lp-shift-links make lp-check-shift-links
  step lp-shift-links-selftest make lp-check-shift-links-selftest
  step lp-signoff make lp-signoff-run
  step lp-power-groups make lp-power-groups
  step lp-scan-shift make lp-check-scan
  step lp-vt-share make lp-check-vt
}

# RELEASE 1.4, COMPACT DERIVATIVE
compact_chain() {
  step compact-layout make compact-layout
  step compact-taps make compact-taps
  step compact-picture make compact-picture
  step compact-handoff make compact-handoff
  step compact-equiv-placed make compact-equiv-placed
  step compact-equiv-final make compact-equiv-final
  step compact-check-models make compact-check-models
  step compact-shift-links make compact-check-shift-links
  step compact-shift-links-selftest make compact-check-shift-links-selftest
  step compact-signoff make compact-signoff-run
  step compact-scan-shift make compact-check-scan
  step compact-vt-share make compact-check-vt
  step compact-spares make compact-check-spares
  step compact-spares-selftest make compact-check-spares-selftest

  # Release 1.5, the access error flag on 1.4's spare cells
  step access-count make access-count
  step access-layout make access-layout-all
  step access-arcs make access-arcs
  step access-picture make access-picture
  step access-handoff make access-handoff
  step access-equiv-final make access-equiv-final
  step access-check-models make access-check-models
  step access-shift-links make access-check-shift-links
  step access-shift-links-selftest make access-check-shift-links-selftest
  step access-signoff make access-signoff-run
  step access-final-checks make access-final-checks
  step access-scan-shift make access-check-scan
  step access-vt-share make access-check-vt
  step access-spares make access-check-spares
  step access-spares-selftest make access-check-spares-selftest
  step access-drc-draws make access-drc-draws
  step access-drc-windows make access-drc-windows
  step access-drc-windows-selftest make access-drc-windows-selftest
}

chain release release_chain
chain grade grade_chain
chain lp lp_chain
# RELEASE 1.5, FUNCTION OF THE PATCH
# Its synthesis, the reference of the sign-off's equivalence check, is done long before 1.4's layout, which the
# change in the chain above follows. The hand-made mutants take about 25 minutes, so they run here.
access_chain() {
  step access-synthesis make access-synth SYNTH_SCRATCH=/tmp/kalix-synth-access
  step access-xcheck make access-xcheck
  step access-unit make access-unit
  step access-mutants make access-mutants
}

# RELEASE 1.6, DEEP-BUFFER DERIVATIVE
# Synthesized and laid out afresh from the patched sources, in its own outline. The hand-made mutants take
# about half an hour, so they run first, while the sign-off runs of the other chains hold the slots.
deep_chain() {
  step deep-synthesis make deep-synth SYNTH_SCRATCH=/tmp/kalix-synth-deep
  step deep-xcheck make deep-xcheck
  step deep-unit make deep-unit
  step deep-mutants make deep-mutants
  step deep-layout make deep-layout
  step deep-layout-check-selftest make deep-layout-check-selftest
  step deep-congestion-map make deep-congestion-map
  step deep-taps make deep-taps
  step deep-picture make deep-picture
  step deep-handoff make deep-handoff
  step deep-equiv-synth make deep-equiv-synth
  step deep-equiv-placed make deep-equiv-placed
  step deep-equiv-final make deep-equiv-final
  step deep-check-models make deep-check-models
  step deep-shift-links make deep-check-shift-links
  step deep-shift-links-selftest make deep-check-shift-links-selftest
  step deep-signoff make deep-signoff-run
  step deep-power-groups make deep-power-groups
  step deep-ir-channels make deep-ir-channels
  step deep-ir-channels-selftest make deep-ir-channels-selftest
  step deep-classes make deep-classes
  step deep-scan-shift make deep-check-scan
  step deep-vt-share make deep-check-vt
  step deep-spares make deep-check-spares
  step deep-spares-selftest make deep-check-spares-selftest
}

# RELEASE 1.7, POWER RECOVERY ON THE DEEP-BUFFER DERIVATIVE
# Synthesized and laid out afresh from release 1.6's sources with the register gates, in 1.6's outline.
deep_lp_chain() {
  step deep-lp-synthesis make deep-lp-synth SYNTH_SCRATCH=/tmp/kalix-synth-deep-lp
  step deep-lp-xcheck make deep-lp-xcheck
  step deep-lp-unit make deep-lp-unit
  step deep-lp-mutants make deep-lp-mutants
  step deep-lp-equiv-release make deep-lp-equiv-release
  step deep-lp-layout make deep-lp-layout
  step deep-lp-layout-check-selftest make deep-lp-layout-check-selftest
  step deep-lp-congestion-map make deep-lp-congestion-map
  step deep-lp-taps make deep-lp-taps
  step deep-lp-gate-checks make deep-lp-gate-checks
  step deep-lp-hold-count make deep-lp-hold-count
  step deep-lp-picture make deep-lp-picture
  step deep-lp-handoff make deep-lp-handoff
  step deep-lp-same-views make deep-lp-same-views DL_VIEW_DIR="$BUILD/kalix_mfe_deep_lp/handoff"
  step deep-lp-same-views-selftest make deep-lp-same-views-selftest
  step deep-lp-equiv-synth make deep-lp-equiv-synth
  step deep-lp-equiv-placed make deep-lp-equiv-placed
  step deep-lp-equiv-final make deep-lp-equiv-final
  step deep-lp-check-models make deep-lp-check-models
  step deep-lp-shift-links make deep-lp-check-shift-links
  step deep-lp-shift-links-selftest make deep-lp-check-shift-links-selftest
  step deep-lp-signoff make deep-lp-signoff-run
  step deep-lp-power-groups make deep-lp-power-groups
  step deep-lp-ir-channels make deep-lp-ir-channels
  step deep-lp-scan-shift make deep-lp-check-scan
  step deep-lp-vt-share make deep-lp-check-vt
  step deep-lp-spares make deep-lp-check-spares
  step deep-lp-spares-selftest make deep-lp-check-spares-selftest
}

chain compact compact_chain
chain access access_chain
chain deep deep_chain
chain deep_lp deep_lp_chain
join_chains

finish signoff
