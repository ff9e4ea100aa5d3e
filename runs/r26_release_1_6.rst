r26, release 1.6: make signoff in a clean checkout, release run and CI
=======================================================================

A clean clone of dd45f90 (the scripts and settings of r25, the record that r25 wrote, and the sign-off slots) ran ``make signoff`` with an empty build folder, a home folder of its own and the installed tools. The seven configurations were rebuilt from their sources, and the run ended after 173 minutes::

    signoff: 121 passed, 0 failed

The sign-off verdicts::


    SIGNOFF PASS kalix_mfe: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalix_mfe-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS kalix_mfe_1333: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalix_mfe_lp: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalix_mfe_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalix_mfe_compact-eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kalix_mfe_deep: 31 passed; not applicable: frozen, antenna, levels

Every configuration's record was compared, 1.6's against the one that r25 wrote (26 of 26 items).

The final DEFs came out as in the development build: e2134318 (1.0), d6a60731 (1.1), e116ff4a (grade), 48a71d5e (1.3), cd753903 (1.4), 8c677adb (1.5), as in r23, and 0d3aebf0 (1.6), as in r24 and r25.

An earlier clean clone of 9e8264f ran the seven chains with every whole sign-off run side by side, and the kernel's OOM killer ended the sign-off of 1.6 seven minutes in (``Killed``, the machine's 47 GB used up with four sign-off runs and their routing checks at once). That run was stopped. ``make signoff`` now lets two whole sign-off runs go at once (``tests/signoff_slot.sh``); in this run the used memory peaked at 35.3 GB (with two sign-off runs and the DRC draws of 1.5).

Release run and CI
------------------

Once 1.6's run had passed, ``signoff run signoff/kalix_mfe_deep.toml --release`` ran in the same clone and build at dd45f90, with its own out folder (``deep_release``), in a sign-off slot beside the tail of ``make signoff``. It compared the record and the lock and ended::

    SIGNOFF PASS kalix_mfe_deep: 31 passed; not applicable: frozen, antenna, levels

The release commit keeps the code and settings of dd45f90 and adds the records and documents of this run.

Release 1.6 in this run:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - bench, coverage, mutants, gatesim
     - 12 runs, ``slots_held`` 256, 68 and 80 cycles; coverage passes; 27 of 30 and 19 of 20 mutants, the survivors of r25; gate-level simulation 24 of 24
   * - slack, power, IR
     - as r25: +75.6 ps setup at SS, +9.2 ps hold at FF, 39.51 mW, 0.67% static drop
   * - DRC
     - the deck's 85 of 425 windows, no marker outside the stock rules
   * - faults
     - 8 of 8 caught
   * - own scripts
     - layout and final checks, check self-tests, congestion map, taps, picture, hand-off, equivalence of the synthesized, placed and final netlists, models, power groups, drop by pin channel and its self-test, path classes, scan shift, VT share, spare check and self-test, unit bench, four-state check, eight hand-made mutants caught (39 minutes)

The deep chain's sign-off step took 58 minutes, most of it waiting for a slot. Every step of the other releases passed as in r23.

A clean clone of cb73d87, whose code differs from dd45f90 only in the sign-off slots of ``make signoff``, ran ``.ci/run`` with an empty home folder beside the first clean-checkout run: ``ci: 73 passed, 0 failed`` in 18.4 minutes (1.6's function group 571 s, its early sign-off 219 s).
