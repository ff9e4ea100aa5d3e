r18, release 1.4: floorplan, first placement and first layout
==============================================================

Release 1.3's synthesized netlist (``make lp-synth``) was laid out in the outline of release 1.4, a core of 123.12 × 185.76 um (688 rows) in a die of 125.28 × 187.92 um, with ``flow/config_compact.mk`` in ``build/kalix_mfe_compact/`` (4 threads, the scripts of commit 229d0d2). The scan netlist has 7,275.2 um² of cells, so the starting utilization is 65.83%. K and X lie flush with the core's west edge and Y, D and E keep release 1.0's place. Spare clusters stood on a square grid of 15.12 um, 64 clusters and 704 cells.

Floorplan and placement
-----------------------

134 slices have no row at the west edge. Their input stream registers went east of the K and X column, 8 sites from its halo, and 135 ``in_data`` pins and ``in_valid`` went on M6. Global placement ended at −24.1 ps with ideal clocks, repair before the tree at +57.7 ps, with 46,397 cells (68% of the core with the macros). The eight worst paths ran from the decomposition's digit register (``lane0_digits_q``) into ``v1_q`` and from the sequencer's pair counter and the endomorphism's operand and accumulator registers, classes of release 1.0, with no input port among them.

The picture of the placed layout (``flow/picture.py``) showed the input stream registers behind the column in one line east of its pin channel, the decomposition and endomorphism strips in the gap, and the control and register block in the 45 um of rows north of K, beside the AHB-Lite pins. No area was empty beyond the halos and pin channels.

Global routing of the placed layout (``flow/route_estimate.tcl``, ideal clocks) had no overflow.

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1
     - 20.5%
   * - M2
     - 13.6%
   * - M3
     - 29.6%
   * - M4
     - 24.1%
   * - M5
     - 23.3%
   * - M6
     - 28.3%
   * - M7
     - 24.9%
   * - all
     - 24.4%, against 18.8% for release 1.3

The router gave its tightest area at (30.8, 50.2) to (33.1, 52.4) um, 118% of what detailed routing fills, at X's pin edge, with 0.6% of the die over 100%. Setup was +58.5 ps on the global routes, and the estimated static drop 0.53% on VDD and 1.01% on VSS.

The tree stage stopped
----------------------

The first tree stage placed each port buffer behind the column just west of its register and left it to the detailed placer, which put 104 of the 136 in a row outside their slice (``in_data[129]`` in row 345, its slice being rows 346 to 348), and the stage stopped on its own check. The step now finds a free site itself, in the register's row first and then in the other rows of the slice, and fixes the buffer there, with dont_touch. The second run placed all 136 in their slices.

First layout
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps, SS)
     - hold WNS (ps, FF)
     - cells
   * - placed
     - +57.7
     - not timed
     - 46,397
   * - clock tree
     - +27.8
     - +4.7
     - 48,635
   * - global route, repaired
     - +23.9
     - +15.0
     - 49,930
   * - routed, extracted
     - +27.1
     - +9.3
     - 49,930 and 3 hold buffers

Global routing had no overflow (25.1% used), and detailed routing ended with no violation. Hold repair put 2,407 hold buffers on the layout, 728 of them on macro inputs (333 on E, 395 on Y). The SRAM clock step left E at +3.2 ps and Y at −32.5 ps of input hold, where every net earlier in the tree would have taken their inputs under the setup reserve of 100 ps.

What failed
-----------

The first sign-off of this layout stopped in every check that reads the final netlist: ``Cannot add cell `\spare_00_00_tie' because a signal with the same name was already created``. The spare step had given each cluster's tie net the name of its tie cell. The net is now ``spare_CC_RR_low``.

The spare check's first run on this layout gave 45.5 to 46.8 um from a site to the nearest spare of each type. The worst site lies in the two rows between the halos of K and X at the west edge, which no point of the square grid reached, and the next worst, 23.8 um, in the two rows between Y and D. The grid became 17.28 × 11.88 um with one row through each strip (r19).
