r17, release 1.3: make signoff of all four configurations and the release bars
==============================================================================

``make signoff LP_SIGNOFF_RECORD=--record`` ran in a clean checkout of d0a3cb8, a sibling of the locked limits, with an empty build folder and 4 threads a stage. It rebuilt releases 1.0 and 1.1, speed grade 1333 and release 1.3 from their sources, with the three chains of steps side by side, and ended after 73 minutes::

    signoff: 64 passed, 0 failed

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
     - ``SIGNOFF PASS kalix_mfe_lp: 30 passed; not applicable: frozen, antenna, levels, record``, record written
     - ``48a71d5e...``, as r16

The three released layouts rebuilt byte for byte, so the SRAM clock step's gated path and the runners' chains left them as they were. Release 1.3's layout is the one of r16, with the same figures: 37.76 mW, setup +44.2 ps, hold +6.1 ps at FF, IR drop 0.62% and 0.67%. Every own script passed in the run, among them the taps report, the power breakdown of the run (``make lp-power-groups``, every sum within 0.5% of the sign-off's figures) and its self-test on release 1.1's run, the unit testbench of the gated wrapper and its faulty copies, the equivalence of the synthesized, placed and final netlists, the timing models (within 1.0 ps), the scan shift and the Vt share.

The record of release 1.3 that this run wrote was added to ``runs/signoff.csv`` in the release commit 6727825. ``signoff run signoff/kalix_mfe_lp.toml --release`` on that commit, with the same build, took 24 minutes, compared the record and the lock, and found nothing pending::

    SIGNOFF PASS kalix_mfe_lp: 31 passed; not applicable: frozen, antenna, levels

DRC
---

The sign-off's DRC check is the DRC sign-off of release 1.3. Each run draws 66 of the die's 330 windows. The clean-checkout run and the release run read the same 66 (``tests/checks/eco_drc_windows.py --all-windows`` over both folders: 264 of 330 unread), with no marker outside the 17 rules that stock blocks break too. The other 264 windows were not read on this layout.

CI
--

A clean clone of the release commit passed ``make ci`` (``.ci/run``, empty home): ``ci: 46 passed, 0 failed`` in 640 seconds, run beside the release bars.

Not run
-------

No further DRC draws were made on release 1.3's layout. The unit testbench's fifth faulty copy (bit 255 of the holding register) was added in 7f25536, after the commit of this run, whose ``make lp-unit-faults`` caught the four faults that it held.
