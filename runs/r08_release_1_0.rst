r08, release 1.0
================

Release 1.0 is commit aa83250. In a clean checkout of it, ``make signoff SIGNOFF_CORES=8`` rebuilt the block from synthesis to GDS and the views, and then ``signoff run signoff/kalix_mfe.toml --release -j 8 --out build/signoff/release`` ran the release bars on the same build. Both ended with ``SIGNOFF PASS`` and nothing pending, since ``signoff/pending`` does not exist.

``make signoff`` (``signoff: 14 passed, 0 failed``, 18 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  drc          3 of 3 items passed, 646 s
    PASS  faults       8 of 8 items passed, 38 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kalix_mfe: 31 passed; not applicable: frozen, antenna, levels

The release run (13 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  drc          3 of 3 items passed, 649 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 41 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kalix_mfe: 31 passed; not applicable: frozen, antenna, levels

The same two runs had passed on commit 0896dec an hour before, with seven planted faults. The eighth, a timing model off its block, was added before this release, and the release was run again.

The record check compared the run with ``runs/signoff.csv`` from r07 and found every figure within 2%, and the lock check compared the locked limits. The final DEF of this checkout is byte for byte the layout of r07 (SHA-256 ``e2134318...``), so the figures are those of r07.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r08
   * - setup slack, func at SS
     - +84.3 ps
     - +84.7 ps
   * - hold slack at FF, at SS
     - +3.7 ps, +17.7 ps
     - +6.8 ps, +21.2 ps
   * - placed cells, hold buffers
     - 52,399, 4,270
     - 49,591, 1,264
   * - standard-cell area
     - 8,118 um²
     - 7,950 um²
   * - power, static IR drop on VDD
     - 57.6 mW, 0.79%
     - 57.6 mW, 0.73%
   * - die area (locked goal 29,431.5 to 29,432.5 um²)
     - 29,431.9 um²
     - 29,431.9 um²

DRC over the die
----------------

The deck reads 66 of the die's 330 windows in each draw. Besides the draw of the whole runs (the default seed, the same windows in r07 and r08), eleven further draws ran on a copy of the same DEF and GDS, each as ``signoff run signoff/kalix_mfe.toml -D layout=COPY --only drc --seed N -j 2`` with its own ``--out``, for the seeds 2 to 12. Every draw passed with no marker outside the rules that stock blocks break too.

The reports do not name their windows, so each window was named from the GDS that the deck read for it, by the centre of the intersection of its layers' boxes rounded to 2 um. The same window gives the same name in every draw, but two windows can share one (in two draws a pair did), so the count is a lower bound. The twelve draws read at least 224 distinct windows of the 330, and the first seven at least 196. About a third of the die has not been read on this layout. The draws do not spread evenly over the die: twelve draws of 66 windows at random would leave only about 7% unread.

Timing models against the block
-------------------------------

``make check-models`` in this run (slack in ps, difference = model less the block without the reconvergence credit):

.. list-table::
   :header-rows: 1

   * - group
     - check
     - block
     - model
     - difference
   * - west inputs
     - setup at SS, hold at FF
     - 132.9, 20.0
     - 133.0, 19.9
     - +0.1, −0.1
   * - ``in_ready``
     - setup at SS, hold at FF
     - 240.2, 51.9
     - 239.5, 51.8
     - −0.7, −0.1
   * - east outputs
     - setup at SS, hold at FF
     - 278.0, 18.6
     - 277.3, 18.7
     - −0.7, +0.0
   * - ``out_ready``
     - setup at SS, hold at FF
     - 100.6, 13.7
     - 100.7, 13.6
     - +0.1, −0.1
   * - AHB-Lite inputs
     - setup at SS, hold at FF
     - 672.3, 17.9
     - 672.4, 17.7
     - +0.1, −0.2
   * - AHB-Lite outputs
     - setup at SS, hold at FF
     - 989.7, 43.0
     - 989.3, 43.1
     - −0.4, +0.1
   * - ``rst_core_n``
     - setup at SS, hold at FF
     - 228.5, 40.7
     - 228.6, 40.6
     - +0.1, −0.1
   * - ``rst_core_n`` to the clk_fab synchronizer
     - setup at SS, at FF
     - 140.6, 281.4
     - 140.3, 282.2
     - −0.3, +0.9
   * - ``rst_fab_n``
     - setup at SS, hold at FF
     - 749.8, 72.4
     - 742.3, 77.6
     - −7.5, +5.2
   * - ``scan_in`` (shift)
     - setup at SS, hold at FF
     - 6738.1, 14.7
     - 6738.2, 14.6
     - +0.1, −0.1
   * - ``scan_out`` (shift)
     - setup at SS, hold at FF
     - 6604.3, 23.9
     - 6603.6, 23.9
     - −0.7, −0.0

All 42 comparisons (the table above and the opposite checks at each corner) lie within the tolerance of 10 ps, the largest at 7.5 ps on ``rst_fab_n``. The cause of that one was not found, and the integration notes tell the core to keep 7 ps more hold there.

Open
----

- About a third of the die's DRC windows have not been read on this layout.
- Hold at FF reads 6.8 ps in the sign-off against 8.1 ps in the flow's final timing stage.
- The timing model of ``rst_fab_n`` differs from the block by up to 7.5 ps, for a reason not found.
- Two mutants survive, and tearing of a snapshot word cannot be simulated (``doc/verification.rst``).
