r09, release 1.1: the counter clear as an ECO
==============================================

Release 1.1 adds CTRL[1], the counter clear, to the released block as a functional ECO on the release 1.0 final database. The run was made in a clean checkout of commit dd9029d: ``make signoff ECO_SIGNOFF_RECORD=--record`` rebuilt release 1.0 from synthesis to GDS and signed it off with its record compared, then applied the patch, carried the change onto the 1.0 database, signed off the ECO configuration while writing its rows into ``runs/signoff.csv``, ran the project's own scripts on both layouts, and drew further DRC windows over the ECO. The release commit 5191540 adds those rows, and ``signoff run signoff/kalix_mfe_eco.toml --release`` then ran on the same build.

``make signoff`` (``signoff: 28 passed, 0 failed``, 78 minutes), release 1.0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1158 s
    PASS  faults       8 of 8 items passed, 47 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kalix_mfe: 31 passed; not applicable: frozen, antenna, levels

and release 1.1, with its record written::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  coverage     3 of 3 items passed, 427 s
    PASS  bench        16 of 16 items passed, 436 s
    PASS  slack        36 of 36 items passed, 519 s
    PASS  drc          3 of 3 items passed, 1489 s
    PASS  mutants      2 of 2 items passed, 1558 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kalix_mfe-eco: 30 passed; not applicable: antenna, levels, faults, record

The release run of 1.1 (17 minutes), with the record compared::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  frozen       7 of 7 items passed, 194 s
    PASS  bench        16 of 16 items passed, 394 s
    PASS  drc          3 of 3 items passed, 739 s
    PASS  mutants      2 of 2 items passed, 792 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kalix_mfe-eco: 31 passed; not applicable: antenna, levels, faults

The final DEF of release 1.0 in this checkout is byte for byte that of r07 and r08 (SHA-256 ``e2134318...``), and the ECO's is the same as in the working builds before it (``d6a60731...``).

The change
----------

A count on the 1.0 final database (``make eco-count``) came first. It found the 96 counter flip-flops at the north-west, next to the ``clk_fab`` flip-flops, with the core reset merged into the gate at every D pin, and cones of 400 cells around them. Copying those cones from the patched synthesis would have replaced 291 cells and about 490 nets to add one term, so the ECO keeps them and gates the clear into each D pin (an AND with the inverted clear on bits 1 to 31, and D xor (clear and q0) on bit 0). The register block's changed registers (``enable_q``, ``hrdata_q[0]``, ``hrdata_q[1]``) and the four new flip-flops take cones copied from the patched synthesis, and the 11 cells of the old cones that then drive nothing are removed. The port ``ahb_hwdata[1]``, unread in 1.0, gets an input buffer.

The ECO stage printed::

    eco: new register u_regs.ctrl_enable_q beside u_regs.hrdata_q\[14\]$_SDFFE_PP0P_, clock clknet_leaf_4_clk_fab
    eco: port ahb_hwdata[1] had no load, buffered by eco_input_ahb_hwdata_1
    eco: 66 cells copied from the patched synthesis
    eco: clear gated into 96 counter bits
    eco: 11 cells of the replaced cones removed
    eco: 4 flip-flops stitched after u_regs.hrdata_q\[14\]$_SDFFE_PP0P_, before u_regs.hrdata_q\[9\]$_SDFFE_PP0P_
    eco: chain 8, clk_fab, 151 flip-flops
    eco: cells added 174
    eco: cells removed 11
    eco: start cells moved 0
    router violations after the ECO: 0
    antenna violations: 0

The ``[frozen]`` check of the sign-off::

    ports 0 changes
    pins 0 changes
    pin_order 0 changes
    outline 0 changes
    placement 0 changes
    clock_tree 0 changes
    listed 0 frozen.except names that match no change

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (this run)
     - release 1.1 (r09)
   * - setup slack, func, SS and FF
     - +84.7 ps, +277.3 ps
     - +72.8 ps, +277.6 ps
   * - setup slack, shift, SS and FF
     - +6.43 ns, +6.65 ns
     - +6.44 ns, +6.64 ns
   * - hold slack at FF and SS, both modes
     - +6.8 ps, +21.2 ps
     - +6.8 ps, +21.2 ps
   * - cells added, removed, moved, resized (targets 200, 15, 0, 0)
     -
     - 174, 11, 0, 0
   * - nets routed again (target 360)
     -
     - 349
   * - placed cells, standard-cell area
     - 49,591, 7,950 um²
     - 49,754, 7,965 um²
   * - power, static IR drop on VDD and VSS
     - 57.6 mW, 0.73%, 0.64%
     - 57.6 mW, 0.73%, 0.64%

Setup moved from +84.7 ps to +72.8 ps at SS, because the counters' 32-bit increment, which had 101 ps of slack in 1.0, now has the clear gate before each D pin and became the worst path. The repair on the changed nets aims at 10 ps of setup margin, which this path exceeds, so it sized nothing. Hold did not move: the worst endpoint at FF is still an SRAM read register feeding the output stage.

DRC over the ECO
----------------

The deck cuts the die into 15 × 22 windows of 9.34 × 9.55 um and reads 66 of them in each draw. ``tests/checks/eco_drc_windows.py`` lists the windows that hold a new cell or a wire of a net routed again (37 windows: those around the counters, the register block and the AHB-Lite pins at the north-west, between x 18.7 and 74.7 um and y 181.5 and 210.1 um, and those that the long nets of the clock leaves, the core reset and the AHB-Lite inputs cross, down to y 95.5 um), and names each window that a draw read from the vias in the GDS that the deck read for it. The seeds were chosen from the draws of the 1.0 layout in r08 (seeds 2 to 12) and from draws of a working ECO layout with seeds 13 to 22 (13 to 17 ran to the end, 18 to 22 were stopped once their windows were written). A seed draws the same windows on both layouts (seven of the eight seeds here gave identical sets, and seed 8 differed in one window), and the whole run's draw with seeds 2, 3, 4, 5, 6, 8, 10 and 17 reads all 37. In this run::

    seed 2   PASS  drc          3 of 3 items passed, 1021 s
    seed 3   PASS  drc          3 of 3 items passed, 1010 s
    seed 4   PASS  drc          3 of 3 items passed, 1049 s
    seed 5   PASS  drc          3 of 3 items passed, 1093 s
    seed 6   PASS  drc          3 of 3 items passed, 1070 s
    seed 8   PASS  drc          3 of 3 items passed, 1065 s
    seed 10  PASS  drc          3 of 3 items passed, 1049 s
    seed 17  PASS  drc          3 of 3 items passed, 1025 s
    
    deck windows: 15 x 22 of 9.338 x 9.551 um
    windows holding a new cell or a net routed again: 37 (174 cells, 332 nets)
    kalix_mfe_eco: 66 windows read, 12 of them touched by the ECO, 12 not read before
    kalix_mfe_eco_drc_seed2: 66 windows read, 12 of them touched by the ECO, 8 not read before
    kalix_mfe_eco_drc_seed3: 66 windows read, 12 of them touched by the ECO, 5 not read before
    kalix_mfe_eco_drc_seed4: 66 windows read, 15 of them touched by the ECO, 4 not read before
    kalix_mfe_eco_drc_seed5: 66 windows read, 17 of them touched by the ECO, 4 not read before
    kalix_mfe_eco_drc_seed6: 66 windows read, 11 of them touched by the ECO, 1 not read before
    kalix_mfe_eco_drc_seed8: 66 windows read, 17 of them touched by the ECO, 1 not read before
    kalix_mfe_eco_drc_seed10: 66 windows read, 10 of them touched by the ECO, 1 not read before
    kalix_mfe_eco_drc_seed17: 66 windows read, 19 of them touched by the ECO, 1 not read before
    window (2, 20), x 18.7-28.0 um, y 191.0-200.6 um: read, 65 items
    window (2, 21), x 18.7-28.0 um, y 200.6-210.1 um: read, 61 items
    window (3, 16), x 28.0-37.4 um, y 152.8-162.4 um: read, 1 items
    window (3, 17), x 28.0-37.4 um, y 162.4-171.9 um: read, 1 items
    window (3, 18), x 28.0-37.4 um, y 171.9-181.5 um: read, 8 items
    window (3, 19), x 28.0-37.4 um, y 181.5-191.0 um: read, 27 items
    window (3, 20), x 28.0-37.4 um, y 191.0-200.6 um: read, 99 items
    window (3, 21), x 28.0-37.4 um, y 200.6-210.1 um: read, 3 items
    window (4, 18), x 37.4-46.7 um, y 171.9-181.5 um: read, 1 items
    window (4, 19), x 37.4-46.7 um, y 181.5-191.0 um: read, 5 items
    window (4, 20), x 37.4-46.7 um, y 191.0-200.6 um: read, 114 items
    window (4, 21), x 37.4-46.7 um, y 200.6-210.1 um: read, 36 items
    window (5, 18), x 46.7-56.0 um, y 171.9-181.5 um: read, 3 items
    window (5, 19), x 46.7-56.0 um, y 181.5-191.0 um: read, 5 items
    window (5, 20), x 46.7-56.0 um, y 191.0-200.6 um: read, 51 items
    window (5, 21), x 46.7-56.0 um, y 200.6-210.1 um: read, 85 items
    window (6, 10), x 56.0-65.4 um, y 95.5-105.1 um: read, 1 items
    window (6, 11), x 56.0-65.4 um, y 105.1-114.6 um: read, 1 items
    window (6, 12), x 56.0-65.4 um, y 114.6-124.2 um: read, 1 items
    window (6, 13), x 56.0-65.4 um, y 124.2-133.7 um: read, 1 items
    window (6, 14), x 56.0-65.4 um, y 133.7-143.3 um: read, 1 items
    window (6, 15), x 56.0-65.4 um, y 143.3-152.8 um: read, 1 items
    window (6, 16), x 56.0-65.4 um, y 152.8-162.4 um: read, 1 items
    window (6, 17), x 56.0-65.4 um, y 162.4-171.9 um: read, 3 items
    window (6, 18), x 56.0-65.4 um, y 171.9-181.5 um: read, 2 items
    window (6, 19), x 56.0-65.4 um, y 181.5-191.0 um: read, 4 items
    window (6, 20), x 56.0-65.4 um, y 191.0-200.6 um: read, 2 items
    window (6, 21), x 56.0-65.4 um, y 200.6-210.1 um: read, 56 items
    window (7, 13), x 65.4-74.7 um, y 124.2-133.7 um: read, 1 items
    window (7, 14), x 65.4-74.7 um, y 133.7-143.3 um: read, 1 items
    window (7, 15), x 65.4-74.7 um, y 143.3-152.8 um: read, 1 items
    window (7, 16), x 65.4-74.7 um, y 152.8-162.4 um: read, 1 items
    window (7, 17), x 65.4-74.7 um, y 162.4-171.9 um: read, 1 items
    window (7, 18), x 65.4-74.7 um, y 171.9-181.5 um: read, 2 items
    window (7, 19), x 65.4-74.7 um, y 181.5-191.0 um: read, 2 items
    window (7, 20), x 65.4-74.7 um, y 191.0-200.6 um: read, 1 items
    window (7, 21), x 65.4-74.7 um, y 200.6-210.1 um: read, 6 items
    eco drc windows: PASS, every one of 37 windows read

Every draw passed with no marker outside the rules that stock blocks break too. The same naming over the twelve draws of release 1.0 in r08 gives exactly 226 distinct windows of the 330, where r08 stated at least 224.

What failed on the way
----------------------

- The first RTL patch held every change of the enable while a clear was pending. The review of the specification (row E8) showed that a write of 0 could then take 42 ns to reach the core, so only a rise is held.
- With the released bench on the patched RTL, the released run ``test=ahb`` failed, because it writes CTRL = 0xffff_ffff, which in 1.1 also requests a clear. The patched bench's model knows the 1.1 rule.
- The first version of the new bench made Verilator write one function of 37 MB, which did not compile in 35 minutes. Each part of the new runs is now a process of its own.
- The first whole sign-off of the ECO failed ``frozen`` on a stray name in its exception list, and the 11 removed cells and the 4 new flip-flops are now its only exceptions.
- A changed final folder on make's command line made the ECO stage run on its own result. The checks of the ECO layout are now called with their own paths.

What was not checked
--------------------

- The unit bench of the register block tests the released module and is not run on the patched copy.
- One sampled mutant of the new logic survives (bit 27 of RANGE_ERRORS held at 0), because no run can count to 2^27.
- The setup slack of the ECO is 12 ps less than that of release 1.0. It meets the target, and no sizing was tried to win it back.
- Power and IR drop rest on the SRAM's single view, as in release 1.0.
