r23, release 1.5: make signoff in a clean checkout
=================================================

A clean clone of fd68a1d (the scripts of r22, the checks with used spares and the sign-off configuration of 1.5) ran ``make signoff AE_SIGNOFF_RECORD=--record`` with an empty build folder, a home folder of its own and the installed tools. The six configurations were rebuilt from their sources, release 1.5 as the metal-only change on the freshly built final layout of 1.4, and the run ended after 96 minutes::

    signoff: 97 passed, 0 failed

The sign-off verdicts::

    SIGNOFF PASS kalix_mfe: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalix_mfe-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS kalix_mfe_1333: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalix_mfe_lp: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalix_mfe_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalix_mfe_compact-eco: 31 passed; not applicable: antenna, levels, record

Release 1.5's record was written by this run (21 figures into ``runs/signoff.csv``), so its record check was not compared here; 1.4's record was compared and passed. The final DEFs came out as in the development build: e2134318 (1.0), d6a60731 (1.1), e116ff4a (grade), 48a71d5e (1.3), cd753903 (1.4) and 8c677adb (1.5).

Release 1.5 in this run:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - frozen
     - 10 of 10: base layers, placement, clock tree, pins, pin order, outline, V7 to M9
   * - goals
     - 12 of 12: cells added, removed, resized, moved 0; nets routed again 15 (target 15)
   * - equiv, rtl
     - pass; rtl leaves 4 of 32,230 points of ``u_endomorphism.quotient_q`` to random cycles, as in 1.4
   * - bench, coverage, mutants, gatesim
     - 12 runs, 68 and 80 cycles; coverage passes; 28 of 30 and 19 of 20 mutants, the survivors of 1.3 (``u_sram_y.hold_data_q[255]``, ``decompose_slot_q`` bit 2, ``range_errors_q`` bit 27); gate-level simulation 24 of 24
   * - slack
     - +45.7 ps setup at SS, +6.3 ps hold at FF, +25.2 ps at SS
   * - power, IR
     - 38.26 mW, static drop 1.15% (VDD)
   * - DRC
     - the deck's 50 of 247 windows, no marker; with the draws of seeds 2 to 5, all 9 windows of the nets routed again read
   * - faults
     - 8 of 8 caught, ``used_spare_left_tied`` and ``spare_input_untied`` (cluster 02_14) among them
   * - own scripts
     - count, ECO stage, arcs, picture, hand-off, equivalence, models, slice, floorplan, scan shift (chain 8 at 152), VT share, spare check and self-test, DRC windows and self-test, unit bench, four-state check, seven hand-made mutants caught (31.7 minutes)

Every step of the other releases passed as in r20. Nothing is pending.

Release run and CI
------------------

``signoff run signoff/kalix_mfe_compact_eco.toml --release`` on the release commit 939f6dc, in the same clone and build, compared the record that this run wrote and the lock, and ended::

    SIGNOFF PASS kalix_mfe_compact-eco: 32 passed; not applicable: antenna, levels

A clean clone of 939f6dc ran ``.ci/run`` with an empty home folder: ``ci: 59 passed, 0 failed`` in 774 s (12.9 minutes), with release 1.5's function group, four-state check and unit bench in a fifth chain.
