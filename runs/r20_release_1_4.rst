r20, release 1.4: make signoff of all five configurations and the release bars
==============================================================================

``make signoff CP_SIGNOFF_RECORD=--record`` ran in a clean checkout of 6ec0ec9, a sibling of the locked limits, with an empty build folder and 4 threads a stage. It rebuilt releases 1.0 and 1.1, speed grade 1333 and releases 1.3 and 1.4 from their sources, with four chains of steps side by side after the shared inputs, and ended after 78 minutes::

    signoff: 76 passed, 0 failed

The sign-off command's verdicts in that run:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - final DEF
   * - release 1.0
     - ``SIGNOFF PASS kalix_mfe: 31 passed; not applicable: frozen, antenna, levels``, record and lock compared
     - ``e2134318...``, as r08
   * - release 1.1
     - ``SIGNOFF PASS kalix_mfe-eco: 31 passed; not applicable: antenna, levels, faults``, record compared
     - ``d6a60731...``, as r09
   * - speed grade 1333
     - ``SIGNOFF PASS kalix_mfe_1333: 31 passed; not applicable: frozen, antenna, levels``, record and lock compared
     - ``e116ff4a...``, as r12
   * - release 1.3
     - ``SIGNOFF PASS kalix_mfe_lp: 31 passed; not applicable: frozen, antenna, levels``, record and lock compared
     - ``48a71d5e...``, as r17
   * - release 1.4
     - ``SIGNOFF PASS kalix_mfe_compact: 30 passed; not applicable: frozen, antenna, levels, record``, record written
     - ``cd753903...``, as r19

The four released layouts rebuilt byte for byte, so the new paths of the floorplan, slice, placement, tree and scan scripts and the spare stage left them as they were. Release 1.4's layout is the one of r19, byte for byte, with the same figures: die 23,542.6 um², 38.26 mW, setup +45.7 ps, hold +6.3 ps at FF, IR drop 1.15% and 0.94%. Every own script passed in the run, among them the slice and floorplan checks placed and routed with the settings of 1.4, the taps report, the equivalence of the placed and final netlists, the timing models (within 2.4 ps), the scan shift, the Vt share, the spare check on the final layout and its self-test.

The record of release 1.4 that this run wrote was added to ``runs/signoff.csv`` in the release commit. The commits between 6ec0ec9 and the release commit add documents, the rule ``compact-power-groups`` and the congestion map's place in ``doc/images/``, and change no script that the layout or the sign-off runs. ``signoff run signoff/kalix_mfe_compact.toml --release`` on the release commit aef4b22, with the same build, took 21 minutes, compared the record and the lock, and found nothing pending::

    SIGNOFF PASS kalix_mfe_compact: 31 passed; not applicable: frozen, antenna, levels

DRC
---

The sign-off's DRC check is the DRC sign-off of release 1.4. Each run draws 50 of the die's 247 windows. The run of r19, this one and the release run read the same 50 (``tests/checks/eco_drc_windows.py --all-windows`` over both folders: 197 of 247 unread), with no marker outside the 16 rules that stock blocks break too. The other 197 windows were not read on this layout.

CI
--

A clean clone of the release commit passed ``make ci`` (``.ci/run``, empty home) after the release run: ``ci: 55 passed, 0 failed`` in 667 seconds, with the chain of release 1.4 beside the other three.

Not run
-------

No further DRC draws were made on release 1.4's layout. The four-state reset check of 1.4's RTL is release 1.3's (``make lp-xcheck`` on the same sources); the chain of 1.4 runs no copy of its own.
