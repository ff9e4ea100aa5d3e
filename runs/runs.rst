Runs
====

One row for each run of the flow that decided something. Slacks are at SS (0.63 V, 100 C) with 5% on-chip variation and the specification's uncertainty, in the functional mode unless stated. Before the clock tree the clocks are ideal. Cell counts include the scan flip-flops and exclude taps and fillers, and the area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um²)
   * - `r01 <r01_first_synthesis.rst>`_
     - a6573e3
     - synthesis
     - −34.5
     - −101.5
     - not timed
     -
     -
     - 43,823
     - 6,680
   * - `r02 <r02_first_placement.rst>`_
     - dc2b87b
     - placement, global route estimate
     - +86.9
     - 0
     - not timed
     - 0
     - not run
     - 47,229
     - 7,421 at the floorplan
   * - `r03 <r03_first_signoff.rst>`_
     - 920a035
     - routed, GDS, whole sign-off (FAIL: drc, electrical, record)
     - +83.3
     - 0
     - +0.5
     - 0
     - 327
     - 51,421
     - 8,119
   * - `r04 <r04_signoff_pass.rst>`_
     - 860b760
     - routed, GDS, whole sign-off (PASS)
     - +83.6
     - 0
     - +8.9
     - 0
     - 0
     - 53,087
     - 8,263
   * - `r05 <r05_router_off_m1.rst>`_
     - 6f309eb
     - routed, GDS, whole sign-off (PASS)
     - +84.3
     - 0
     - +3.7
     - 0
     - 0
     - 52,399
     - 8,118
   * - `r06 <r06_hold_at_cause.rst>`_
     - 9295068
     - routed with hold repair after routing, final timing; the first whole sign-off, of 4bcb7e0, failed rtl, gatesim, power and ir
     - +75.1 (final timing stage)
     - 0
     - +8.1 (final timing stage)
     - 0
     - 0 router violations
     - 49,591
     - 7,950
   * - `r07 <r07_closure_signoff.rst>`_
     - 9295068
     - routed, GDS, whole sign-off (PASS, record written)
     - +84.7
     - 0
     - +6.8
     - 0
     - 0
     - 49,591
     - 7,950
   * - `r08 <r08_release_1_0.rst>`_
     - aa83250
     - release 1.0: routed, GDS, whole sign-off and the release bars (PASS, record and lock compared)
     - +84.7
     - 0
     - +6.8
     - 0
     - 0
     - 49,591
     - 7,950
   * - `r09 <r09_release_1_1.rst>`_
     - dd9029d
     - release 1.1: the counter clear as an ECO on the 1.0 database, routed, GDS, whole sign-off of both releases and the release bars of 1.1 (PASS)
     - +72.8
     - 0
     - +6.8
     - 0
     - 0
     - 49,754
     - 7,965
   * - `r10 <r10_grade_first_placement.rst>`_
     - e3c3140
     - speed grade 1333: synthesis and placement at 750 ps, with the record of the placed layout
     - +43.0
     - 0
     - not timed
     -
     - not run
     - 46,980
     - 7,404 at the floorplan
   * - `r11 <r11_grade_first_layout.rst>`_
     - e3c3140
     - speed grade 1333: three routed layouts, the first two failing the floorplan check on the scan chains; slack, electrical and clock checks of the sign-off on the first
     - +16.7
     - 0
     - +8.2
     - 0
     - not run
     - 49,945
     - 8,032
   * - `r12 <r12_release_1_2.rst>`_
     - 83cd85c
     - release 1.2: make signoff of releases 1.0 and 1.1 and speed grade 1333 in a clean checkout (PASS, the grade's record written), and the grade's release bars on 085ebf8 (PASS)
     - +17.1
     - 0
     - +6.7
     - 0
     - 0
     - 49,945
     - 8,032
   * - `r13 <r13_drc_windows.rst>`_
     - fd23169
     - 35 DRC draws on the grade's layout (301 of 330 windows read, check FAIL on the 29 others), and the windows of the 1.0 layout that no draw has read
     -
     -
     -
     -
     - 0
     -
     -
   * - `r14 <r14_power_baseline.rst>`_
     - cdf8c98
     - release 1.3: power of release 1.1 by sign-off group, module and register group, from r12's sign-off run
     -
     -
     -
     -
     -
     - 49,754
     - 7,965
   * - `r15 <r15_release_1_3_layout.rst>`_
     - ee87073
     - release 1.3 with the macro gates alone: the SRAM clock step's first tree (one macro left at −14.9 ps of input hold) and the fixed one, routed, GDS, whole sign-off (FAIL on record alone; 42.72 mW)
     - +41.6
     - 0
     - +7.1
     - 0
     - 0
     - 48,528
     - 7,881
   * - `r16 <r16_release_1_3_register_gates.rst>`_
     - d2ad0c7
     - release 1.3 with the holding and read registers gated as well: routed, GDS, whole sign-off (FAIL on record alone; 37.76 mW)
     - +44.2
     - 0
     - +6.1
     - 0
     - 0
     - 48,633
     - 7,831
   * - `r17 <r17_release_1_3.rst>`_
     - d0a3cb8
     - release 1.3: make signoff of releases 1.0, 1.1, speed grade 1333 and release 1.3 in a clean checkout (PASS, 1.3's record written), and 1.3's release bars on 6727825 (PASS)
     - +44.2
     - 0
     - +6.1
     - 0
     - 0
     - 48,633
     - 7,831
   * - `r18 <r18_release_1_4_first_layout.rst>`_
     - 229d0d2
     - release 1.4 in 125.28 × 187.92 um: first placement (no overflow at 24.4% use), the tree stage's stop on port buffers behind K and X and its fix, first routed layout, sign-off stopped on the spare tie net's name
     - +27.1 routed
     - 0
     - +9.3 routed
     - 0
     - 0
     - 49,933
     - not read
   * - `r19 <r19_release_1_4_layout.rst>`_
     - a1ee4f1
     - release 1.4 with the spare grid through the strips between macros: routed, GDS, hand-off, whole sign-off (FAIL on record alone; 38.26 mW)
     - +45.7
     - 0
     - +6.3
     - 0
     - 0
     - 50,547
     - 7,976
   * - `r20 <r20_release_1_4.rst>`_
     - 6ec0ec9
     - release 1.4: make signoff of releases 1.0, 1.1, speed grade 1333 and releases 1.3 and 1.4 in a clean checkout (PASS, 1.4's record written), and 1.4's release bars
     - +45.7
     - 0
     - +6.3
     - 0
     - 0
     - 50,547
     - 7,976
   * - `r21 <r21_release_1_5_count.rst>`_
     - 6167249
     - release 1.5: the count on 1.4's database (every term an existing net, five gates and the flip-flop of cluster 01_14, 15 nets, every new arc over the hold margin with no padding)
     - not timed
     -
     - +21.9 on the new arcs
     -
     -
     - 50,547
     - 7,976
   * - `r22 <r22_release_1_5_layout.rst>`_
     - 594951a
     - release 1.5: the metal-only change on 1.4's database (15 nets routed again and no other), extraction, GDS, hand-off, partial sign-offs (frozen first failed on its own layer list)
     - +45.7
     - 0
     - +6.3
     - 0
     - 0
     - 50,547
     - 7,976
   * - `r23 <r23_release_1_5.rst>`_
     - fd68a1d
     - release 1.5: make signoff of releases 1.0, 1.1, speed grade 1333 and releases 1.3, 1.4 and 1.5 in a clean checkout (PASS, 1.5's record written)
     - +45.7
     - 0
     - +6.3
     - 0
     - 0
     - 50,547
     - 7,976
   * - `r24 <r24_release_1_6_first_layout.rst>`_
     - 4d77ac3
     - release 1.6: outline of 913 rows, first placement and layout to GDS, flow timing
     - +68.5
     - 0
     - +9.8
     - 0
     - 0 router violations
     - 50,635
     - 8,172
   * - `r25 <r25_release_1_6_signoff.rst>`_
     - 836dbb1
     - release 1.6: sign-off of the development build (PASS, 1.6's record written)
     - +75.6
     - 0
     - +9.2
     - 0
     - 0
     - 50,636
     - 8,172
   * - `r26 <r26_release_1_6.rst>`_
     - dd45f90
     - release 1.6: make signoff of all seven configurations in a clean checkout (PASS, 1.6's record compared), release run of 1.6, CI
     - +75.6
     - 0
     - +9.2
     - 0
     - 0
     - 50,636
     - 8,172
   * - `r27 <r27_release_1_7_baseline.rst>`_
     - 21d9217
     - release 1.7: power of release 1.6 by register group and clock tree level, load counts on the workload, hold slack lost from the global routes to the routed layout by endpoint group
     - +75.6
     - 0
     - +9.2
     - 0
     - 0
     - 50,636
     - 8,172
   * - `r28 <r28_release_1_7_layouts.rst>`_
     - ff70fc1
     - release 1.7: eleven layouts of the gates, the tree, the SRAM taps, the hold margins and the recovery, flow and sign-off timing, power
     - +71.7
     - 0
     - +11.5
     - 0
     - 0 router violations
     - 51,119
     - 8,167
   * - `r29 <r29_release_1_7_signoff.rst>`_
     - 3751778
     - release 1.7: sign-off of the development build in two partial runs (function; every other group but DRC), the own scripts, power by group, drop by pin channel
     - +71.7
     - 0
     - +11.5
     - 0
     - not run
     - 51,119
     - 8,167
   * - `r30 <r30_release_1_7.rst>`_
     - 3751778
     - release 1.7: make signoff of all eight configurations in a clean checkout (1.7's record written; the grade, 1.5 and 1.6 sign-off runs again after a full disk, all PASS), release run of 1.7, CI
     - +71.7
     - 0
     - +11.5
     - 0
     - 0
     - 51,119
     - 8,167
   * - `r31 <r31_shift_timing.rst>`_
     - a574d17
     - every release: shift mode read with the gates' file (every chain flip-flop clocked), layouts unchanged byte for byte, make signoff in a clean checkout (every check but the stale record item passed), record renewed, CI
     - +71.7
     - 0
     - +11.5
     - 0
     - 0
     - 51,119
     - 8,167
