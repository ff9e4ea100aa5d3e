r30, release 1.7: make signoff in a clean checkout, release run and CI
=======================================================================

A clean clone of 3751778 (the scripts and settings of r29 with the counters' unit bench still to come) ran ``make signoff DL_SIGNOFF_RECORD=--record`` with an empty build folder and a home folder of its own, so that 1.7's sign-off wrote its record. Beside it, a second clean clone ran CI.

First run and the full disk
---------------------------

The run started at 13:18. The chains of releases 1.0 and 1.1, 1.3, 1.4 and 1.7 passed every step, among them these sign-off runs::

    SIGNOFF PASS kalix_mfe: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalix_mfe-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS kalix_mfe_lp: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalix_mfe_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalix_mfe_deep_lp: 30 passed; not applicable: frozen, antenna, levels, record

The last wrote release 1.7's record of 24 figures into ``runs/signoff.csv`` (commit 2145ddc).

At about 15:05 the disk filled: the development build's scratch layouts and sign-off folders of r28 and r29, the CI clone's build (finished by then) and this clone's build together used it up. The sign-off runs of the grade, release 1.5 and release 1.6, which were running or waiting then, stopped with ``No space left on device`` (1.6: ``error writing "file4": no space left on device`` in its power check, and a rule report that could not be read), and so did the release run of 1.7, which had just been started in a slot. The steps after them in their chains (scan shift, VT share, spare checks, power groups, drop by pin channel, path classes and the DRC draws of 1.1 and 1.5) then failed at once on the missing reports. The run's own log was cut off, so it has no final count.

We deleted the scratch folders and the CI clone's build, which left 35 GB free, and ran the failed steps again in the same clone and build, with the same commands as ``tests/signoff.sh`` (a scratch script that sources ``tests/steps.sh`` and runs the five chains of failed steps, not kept):

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off run again
     - steps after it
   * - grade 1333
     - ``SIGNOFF PASS kalix_mfe_1333: 31 passed; not applicable: frozen, antenna, levels``
     - scan shift, VT share, DRC window self-test: passed
   * - release 1.5
     - ``SIGNOFF PASS kalix_mfe_compact-eco: 32 passed; not applicable: antenna, levels``
     - final checks, scan shift, VT share, spare check and self-test: passed; DRC draws of seeds 2 to 5, window check and its self-test: passed
   * - release 1.6
     - ``SIGNOFF PASS kalix_mfe_deep: 31 passed; not applicable: frozen, antenna, levels``
     - power groups, drop by pin channel and its self-test, path classes, scan shift, VT share, spare check and self-test: passed
   * - release 1.1, DRC draws
     - 
     - the eight draws (seeds 2 to 17), window check and its self-test: passed in the second rerun

With two whole sign-off runs and the eight DRC draws of 1.1 side by side, the used memory reached 46.6 GB of 47 and the draws were stopped (by process id) before they had finished, so they were run again in two groups of four seeds once the memory allowed (``make eco-drc-draws ECO_DRC_SEEDS='2 3 4 5'``, then ``'6 8 10 17'``), and the window check and its self-test after them. The window check had also passed in the first rerun, on the windows that the stopped draws had chosen; only the second counts.

Every step of the eight chains has now passed once in this clone, either in the first run or in the rerun. The rerun is not a second clean-checkout run: it reads the build that the first run made, and only the failed steps ran again.

The final DEFs of the clean clone are e2134318 (1.0), d6a60731 (1.1), e116ff4a (grade), 48a71d5e (1.3), cd753903 (1.4), 8c677adb (1.5) and 0d3aebf0 (1.6), as in r26, and d97d859c for 1.7, the DEF of the development build (r29). 1.7's hold count and picture are byte for byte those of the development build.

Release run
-----------

Once 1.7's own run had passed, ``signoff run signoff/kalix_mfe_deep_lp.toml --release`` was started in the same clone and build (out folder ``deep_lp_release``, in a sign-off slot); the disk was full by then and it stopped at once. In the rerun it compared the record of the first run (26 of 26 items) and the lock and ended::

    SIGNOFF PASS kalix_mfe_deep_lp: 31 passed; not applicable: frozen, antenna, levels

Nothing is pending.

CI
--

A clean clone of 3751778 ran ``.ci/run`` with an empty home folder, beside the first run above::

    ci: 84 passed, 0 failed

in 34.4 minutes. With both clones at work the machine ran about 30 threads on its 15 cores, and the function groups took about 22 minutes each, against 7 minutes for 1.7's alone on the development build (r29). CI was not timed alone.

Release 1.7 in these runs
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - bench, coverage, mutants, gatesim
     - 12 runs, ``slots_held`` 256, 68 and 80 cycles; coverage passes; 28 of 30 and 19 of 20 mutants; gate-level simulation 24 of 24
   * - slack, power, IR
     - as r29: +71.7 ps setup at SS, +11.5 ps hold at FF, 37.82 mW, 0.49% static drop
   * - DRC
     - the deck's 85 of 425 windows, no marker outside the stock rules
   * - faults
     - 8 of 8 caught
   * - own scripts
     - 26 steps of 1.7's chain, among them the layout and its checks and self-tests, the unit bench, eight hand-made mutants, the four equivalence proofs, the hand-off views with the LEF and pin table equal to 1.6's, the models, the taps, the gate checks, the hold count (1,077, 428 register to register), power groups, drop by pin channel, scan shift, VT share and the spare checks

The counters' unit bench and the ninth hand-made mutant (commit d41eae2) came after 3751778, so neither the clean-checkout run nor CI ran them; they ran on the development build (9 of 9 caught). The release commit differs from 3751778 in those tests, the record and the documents.

Not done in this run
--------------------

- The first run did not finish whole, and there is no clean-checkout run of all eight configurations that ran from start to end without a rerun.
- CI was timed only beside the clean-checkout run.
