r12, release 1.2: speed grade 1333 signed off beside releases 1.0 and 1.1
========================================================================

Release 1.2 adds speed grade 1333, the function of release 1.1 with ``clk_core`` at 750 ps. The run was made in a clean checkout of commit 83cd85c: ``make signoff GRADE_SIGNOFF_RECORD=--record`` rebuilt release 1.0 from synthesis to GDS and signed it off with its record compared, applied the 1.1 patch with the bench timed from its clocks, carried the ECO onto the 1.0 database and signed it off with its record compared, then built the grade from synthesis to GDS, signed it off while writing its rows into ``runs/signoff.csv``, and ran the project's own scripts on all three layouts. The release commit adds those rows, and ``signoff run signoff/kalix_mfe_1333.toml --release`` then ran on the same build.

``make signoff GRADE_SIGNOFF_RECORD=--record`` (``signoff: 44 passed, 0 failed``, 124 minutes), release 1.0::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  drc          3 of 3 items passed, 1500 s
    PASS  faults       8 of 8 items passed, 56 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kalix_mfe: 31 passed; not applicable: frozen, antenna, levels

release 1.1, with its bench timed from the clocks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 234 s
    PASS  bench        16 of 16 items passed, 688 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kalix_mfe-eco: 31 passed; not applicable: antenna, levels, faults

and speed grade 1333, with its record written::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  bench        16 of 16 items passed, 707 s
    PASS  power        4 of 4 items passed, 795 s
    PASS  slack        36 of 36 items passed, 818 s
    PASS  ir           2 of 2 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 1440 s
    PASS  mutants      2 of 2 items passed, 1532 s
    PASS  faults       6 of 6 items passed, 36 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kalix_mfe_1333: 30 passed; not applicable: frozen, antenna, levels, record

The release run of the grade (31 minutes, on commit 085ebf8 with the same build), with the record and the lock compared::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  slack        36 of 36 items passed, 748 s
    PASS  bench        16 of 16 items passed, 810 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  mutants      2 of 2 items passed, 1501 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 43 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kalix_mfe_1333: 31 passed; not applicable: frozen, antenna, levels

Nothing is pending: neither ``signoff/pending`` nor ``tb/pending`` exists. Commit 085ebf8 differs from 83cd85c in documents, the MTBF analysis and its make include, the list of the grade's DRC seeds, the messages of the DRC window check and the record rows. None of them changes a step of ``make signoff`` up to the grade's sign-off.

The final DEFs of releases 1.0 and 1.1 in this checkout are byte for byte those of r08 and r09 (SHA-256 ``e2134318...`` and ``d6a60731...``), and the grade's is that of the working builds of r11 (``e116ff4a...``).

The grade
---------

No RTL change was needed (r10, r11), so the grade is release 1.1's RTL synthesized for 750 ps and laid out again with the settings of release 1.0. The bench is release 1.1's, whose clear trials now take their timing from the clocks they are given; all twelve runs pass at 750 ps, and the interval and latency are 68 and 80 cycles for every pair.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (this run)
     - speed grade 1333 (this run)
   * - period of ``clk_core``
     - 888.889 ps
     - 750 ps
   * - setup slack, func, SS
     - +84.7 ps
     - +17.1 ps, ``rst_core_n`` into the ``clk_fab`` synchronizer of the core reset flag
   * - hold slack at FF and SS
     - +6.8 ps and +21.2 ps
     - +6.7 ps and +24.8 ps
   * - clock latency, skew and slew of ``clk_core`` at SS
     - not read in this run
     - 260 ps, 44 ps, 26 ps
   * - synthesized cells, placed and routed cells, cell area
     - 43,823, 49,591, 7,950 um²
     - 43,165, 49,945, 8,032 um²
   * - SLVT share
     - 2.7%
     - 11.9%
   * - power on the workload (TT), of it in the SRAMs
     - 57.6 mW, 35.8 mW
     - 68.5 mW, 42.3 mW
   * - static IR drop, VDD and VSS
     - 0.73% and 0.64%
     - 0.82% (at the clock buffer of ``u_sram_y``) and 1.51% (at a ``clk_core`` trunk buffer)
   * - coverage, lines and branches
     - 99.4% and 99.1%
     - 99.45% and 99.15%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - DRC markers outside the stock rules, router violations
     - 0, 0
     - 0 (47,956 stock markers in the whole run's 66 windows), 0

The SDC sets no clock-path transition limit, as in release 1.0, so no clock-slew script runs. Static IR drop is the sign-off's ``ir`` check with 4.74 mW for each SRAM and the cell power of the workload at 750 ps.

Own scripts on the grade's layout, all passed in this run: the slice and floorplan checks of the placed and routed layouts, the placed record and class tables, the equivalence of the synthesized, placed and final netlists with the grade's RTL, the timing models against the block, the scan shift through all nine chains, the SLVT share and the four-state reset check at 750 ps. The DRC window check's self-test failed with the whole run's draw alone and with a folder of no window, as it must. The grade's further DRC draws ran apart (r13).

Not run: crosstalk, electromigration and dynamic IR drop, as for releases 1.0 and 1.1.
