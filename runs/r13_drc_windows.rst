r13, DRC windows: the grade's whole die, and the unread windows of release 1.0
==============================================================================

The sign-off's DRC check runs the kit's deck on 66 of the die's 330 windows (15 × 22 windows of 9.338 × 9.551 um, counted from the die's origin) and draws another set for each ``--seed``. A draw is read as the windows whose GDS it wrote, found by ``tests/checks/eco_drc_windows.py`` from the vias in each window's GDS. Every draw below ran on the grade's final layout of r12 (SHA-256 ``e116ff4a...``), in the working build, each with its own ``--out``, and every one ended ``SIGNOFF PARTIAL kalix_mfe_1333 (not signed off): 1 passed``, with no marker outside the stock rules.

Choosing the seeds
------------------

A draw writes its window GDS within about two minutes and then runs the deck on them for 15 to 30 minutes. Starts with seeds 3 to 92 on the grade's layout were stopped once their 66 window files were written, and their windows were recorded. These short starts read nothing and count for nothing below. Together with the full draw of seed 2 they reached 301 distinct windows, and 29 windows never came up in 91 seeds. The draw is far from uniform: windows over the SRAMs and along the south and north edges of the die, where there are few cells and wires, come up rarely. Full draws were then run for the seeds that added the most windows not yet read, in rounds of two to six draws side by side at two threads each, 35 draws in all with the whole run's (``make grade-drc-draws GRADE_DRC_SEEDS=...``).

The grade's windows
-------------------

``make grade-drc-windows`` over the whole run's draw of r12's layout and 34 further draws (seeds 2, 3, 8, 14, 21, 49, 64, 22, 87, 37, 91, 30, 41, 17, 55, 65, 47, 51, 86, 23, 83, 63, 71, 13, 67, 10, 53, 34, 25, 74, 79, 61, 78 and 19, in that order)::

    build/signoff/kalix_mfe_1333: 66 windows read, 66 of them of the die, 66 not read before
    build/signoff/kalix_mfe_1333_drc_seed2: 66 windows read, 66 of them of the die, 40 not read before
    build/signoff/kalix_mfe_1333_drc_seed3: 66 windows read, 66 of them of the die, 36 not read before
    build/signoff/kalix_mfe_1333_drc_seed8: 66 windows read, 66 of them of the die, 28 not read before
    ...
    build/signoff/kalix_mfe_1333_drc_seed71: 66 windows read, 66 of them of the die, 2 not read before
    build/signoff/kalix_mfe_1333_drc_seed13: 66 windows read, 66 of them of the die, 2 not read before
    ...
    build/signoff/kalix_mfe_1333_drc_seed19: 66 windows read, 66 of them of the die, 1 not read before
    drc windows: FAIL, 29 of 330 windows unread

301 of the 330 windows have been read, as many as the short starts of 91 seeds reached. The check fails, and the grade's DRC coverage stays open with these 29 windows unread (row 0 is the south edge, y = 0 to 9.55 um, and row 21 the north edge):

.. list-table::
   :header-rows: 1

   * - column, x (um)
     - rows unread
   * - 1, 9.3 to 18.7
     - 0, 3, 5, 8, 10, 16, 18, 19, 21
   * - 2, 18.7 to 28.0
     - 2, 3, 6, 11, 15
   * - 3, 28.0 to 37.4
     - 2, 3, 5, 6, 8, 12, 13, 14
   * - 4, 37.4 to 46.7
     - 0, 1, 2
   * - 9, 84.0 to 93.4
     - 21
   * - 10, 93.4 to 102.7
     - 11, 21
   * - 13, 121.4 to 130.7
     - 0

Most lie over the two SRAM columns (x from 16.2 to 49.5 um and from 87.4 to 120.6 um) or on the south and north rows. The kit's deck was also run by hand over the grade's whole die in KLayout, as a stand-in for the unread windows. After 60 minutes it was still in its front-end rules, on one core at 5 to 9 GB, and it was stopped, so no such stand-in exists.

The 1.0 layout's windows
------------------------

Release 1.0 has the same die and windows. The whole run's draw and the draws with seeds 2 to 12 on its final layout (``e2134318...``; runs r07 and r08) read 226 windows, and these 104 have not been read by any draw:

.. list-table::
   :header-rows: 1

   * - column, x (um)
     - rows unread
   * - 0, 0.0 to 9.3
     - 1, 2, 4, 5, 6, 8, 14, 16, 19
   * - 1, 9.3 to 18.7
     - 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 16, 18, 19, 20, 21
   * - 2, 18.7 to 28.0
     - 0, 2, 3, 6, 8, 9, 10, 11, 14, 15, 18, 19
   * - 3, 28.0 to 37.4
     - 0, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15
   * - 4, 37.4 to 46.7
     - 0, 1, 2, 3, 4, 6, 7, 9, 10, 12, 15, 19
   * - 5, 46.7 to 56.0
     - 0, 1, 3
   * - 9, 84.0 to 93.4
     - 0, 1, 5, 8, 10, 21
   * - 10, 93.4 to 102.7
     - 0, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 21
   * - 11, 102.7 to 112.1
     - 0, 3, 7, 8, 9, 10, 13, 14, 16
   * - 12, 112.1 to 121.4
     - 0, 5, 9, 10
   * - 13, 121.4 to 130.7
     - 0

Not run: further draws on the 1.0 layout. Its whole run's draw is repeated by every ``make signoff``, with the same windows.
