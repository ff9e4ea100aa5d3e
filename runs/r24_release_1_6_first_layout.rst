r24, release 1.6: outline, first placement and first layout
===========================================================

The patched sources of release 1.6 (``make deep-src``, the RTL hunks of ``deep/deep_buffer.patch``) were synthesized with ``make deep-synth`` and laid out with ``flow/config_deep.mk`` in ``build/kalix_mfe_deep/`` (4 threads, the scripts of commit 4d77ac3). The bench hunks of the patch came later and change no RTL, so the netlist and layout of this run are those that the sign-off reads.

Synthesis and outline
---------------------

Synthesis gave 42,649 cells and 6,612.1 um² (release 1.3: 42,668 and 6,532.5), with 10,434 flip-flops against 10,197. The 256 range flags and the wider slot fields and counts cost 237 flip-flops and 80 um². The worst path with ideal clocks was −34.1 ps in ``u_decompose`` (release 1.3: −69.8 ps).

The scan netlist has 7,372.0 um² of cells, 97 um² more than the plan's estimate. Of the row counts at which the die's aspect is exactly 1.5 (one more than a multiple of 3), 913 rows bring the starting utilization nearest to 53%:

.. list-table::
   :header-rows: 1

   * - rows
     - core, um
     - die, um
     - starting utilization
   * - 910
     - 163.08 × 245.70
     - 165.24 × 247.86
     - 53.25%
   * - 913
     - 163.62 × 246.51
     - 165.78 × 248.67
     - 52.90%
   * - 916
     - 164.16 × 247.32
     - 166.32 × 249.48
     - 52.55%

The settings fix the die at 165.78 × 248.67 um (41,224.5 um², 1.40 times release 1.0's) and the core at 163.62 × 246.51 um.

Floorplan
---------

K and X stand flush with the core's west edge (MY), D in orientation N centred on the core's height with its pins facing west, and Y and E (MY) on the south edge facing the east band. D's back abuts the backs of Y and E. The first floorplan snapped D to the site grid, which left a gap of 14 nm, and the floorplan check failed on it (``D column has 0.00 um of rows on its east side``): the macro's width (33.25 um) is no whole number of sites. The floorplan now abuts an inner column exactly, and D stands at x = 79.826 um, off the site grid. The middle band keeps 43.32 um of rows between the halos of K and X and of D, so the alternative of review row S2 (D mirrored behind a channel) was not needed.

A regular spare grid put no column into the middle band or the east band at any of the nine pitches tried (15.12 to 17.28 um in x, 16.2 to 18.36 in y): the farthest site from a spare was 24.4 to 92 um, or the share of the cell area rose above 1.5%. The grid now takes ten named columns, at least one in each band, with rows every 18.95 um from y = 124.2 um. The columns and the row pitch were set by a random search on this floorplan, in a scratch script that was not kept, for the least farthest site at no more than 84 clusters. The spare check measures both on the layout: 84 clusters and 924 cells, 1.41% of the cell area, every site within 20.14 um of each type (buffer, the farthest).

Placement
---------

Global placement ended at −31.3 ps with ideal clocks, and repair before the tree at +56.7 ps, with 47,308 cells and 54% of the core. The two spare flip-flops nearest the middle of the ``clk_fab`` registers, ``spare_04_12_dff`` and ``spare_05_12_dff``, took ``clk_fab``, 14.1 and 16.5 um from it.

.. image:: ../doc/images/layout_deep_placed.png
   :width: 40%

The placed layout shows the input stream registers behind K and X in one line east of their pin channel, the two strips in the middle band, the register block north of D beside the AHB-Lite pins, and the output stage and east stream register in the east band. The rows south of D and north of K and X are nearly empty, as the 53% start leaves them.

The paths that the new floorplan stretches, with ideal clocks after repair (``make deep-classes``, placed):

.. list-table::
   :header-rows: 1

   * - class
     - worst setup slack, ps
     - worst endpoint
   * - decomposition loop broadcast
     - +106.0
     - ``u_decompose.acc_sum_q[13]``
   * - K read to the decomposition
     - +392.6
     - ``u_sram_k.read_data_q[245]``
   * - X read to the output stage
     - +521.1
     - ``u_output.stage_x_q[13]``
   * - D writes
     - +393.7
     - ``u_sram_d.u_macro/wd_in[48]``
   * - E writes
     - +213.2
     - ``u_sram_e.u_macro/wd_in[7]``
   * - range-error selection
     - +393.0
     - ``u_output.stage_range_q``
   * - output stage
     - +97.2
     - ``u_output.stage_borrow_q``

None binds. The 256-to-1 range-flag selection keeps 393 ps and needs no register. The output stage, as in earlier releases, has the least margin.

Clock tree and global route
---------------------------

The SRAM clock step hung D's gate and buffer west of its halo, on D's pin side. Each macro's tap:

.. list-table::
   :header-rows: 1

   * - macro
     - tap net
     - driver distance, um
     - input hold FF, ps
     - input hold SS, ps
     - read path setup SS, ps
     - enable setup SS, ps
     - clock pin slew SS, ps
   * - D
     - ``clknet_2_0__f_clk_core``
     - 47.0
     - +20.8
     - +85.5
     - +500.5
     - +309.3
     - 27.6
   * - E
     - ``clknet_2_1_0_clk_core``
     - 129.3
     - +22.0
     - +96.5
     - +462.4
     - +185.4
     - 27.4
   * - K
     - ``clknet_2_0__f_clk_core``
     - 37.7
     - +34.9
     - +109.7
     - +390.5
     - +363.4
     - 27.5
   * - X
     - ``clknet_leaf_5_clk_core``
     - 26.6
     - +32.3
     - +107.5
     - +504.7
     - +289.0
     - 27.6
   * - Y
     - ``clknet_leaf_2_clk_core``
     - 1.9
     - +39.8
     - +113.5
     - +509.1
     - +177.0
     - 27.5

The hold and setup figures are those of the routed layout (``make deep-taps``); the distances are the clock step's. After the tree, setup was +37.5 ps at SS and hold +5.2 ps at FF. Global routing had no overflow, and after repair setup was +60.8 ps and hold +15.0 ps at the global-route margin.

.. image:: ../doc/images/congestion_deep.png
   :width: 40%

The congestion map of the global routes (``make deep-congestion-map``, gcells of 0.57 um, M2 to M7) reads a median use of 7%, 70% at the 99th percentile and 111% at the highest gcell, with 342 gcells over 80%. The hot spots are the pin channel of K and X, where the input stream registers and their port buffers sit, and the north-west corner of D's pin channel, where the recoder's reads and the strips' writes meet.

Routed layout
-------------

Detailed routing ended with no violation. After hold repair on the routed layout (one buffer) and fill, the flow's own timing read:

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS, ps
     - hold WNS, ps
   * - func, SS
     - +68.5
     - +26.5
   * - func, FF
     - +265.8
     - +9.8
   * - shift, SS
     - +6,377.0
     - +11.1
   * - shift, FF
     - +6,622.1
     - +9.8

A sign-off run of the layout groups (``--only`` size to ir, out folder ``deep_layout1``) passed all 19 and read setup +75.6 ps at SS, hold +9.2 ps at FF (margin 6 ps), 39.51 mW on the workload, a static drop of 0.67% (VSS), 50,636 placed cells and 55.2% utilization. The layout took 233 s of stage time.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - endpoint group
     - release 1.3 (r17)
     - release 1.6
   * - macro inputs
     - 642
     - 23
   * - port paths (``in_data`` into the input stream registers, scan ports)
     - 525
     - 602
   * - scan hops
     - 344
     - 372
   * - register to register
     - 351
     - 953
   * - all
     - 1,862
     - 1,950

The count grew by 88, and its make-up changed. The macro inputs fell from 642 to 23: in release 1.3 Y's inputs took 566, where 1.6's tap for Y, 1.9 um from its driver, leaves +39.8 ps of input hold. Register to register rose by 602. At the tree stage, 177 register-to-register endpoints were under 6 ps at FF before repair, against 25 in release 1.3, and at the global route 745 were under the 15 ps margin against 316. They are captures in the output stage from the wrappers' read registers (``stage_d`` 178 buffers, ``stage_y`` 81, ``stage_e`` 264, release 1.3: 44, 0 and 260), the decomposition's operand and ``k_low`` registers from K's read register (185, against 32), and D's holding register (96).

The tree does not cause it. At FF the clock arrivals of these launch and capture groups differ by 0.9 to 6.0 ps in 1.6 and by 1.0 to 7.4 ps in 1.3, in the same direction but for Y, where capture now comes 0.9 ps after launch instead of 1.0 ps before. The registers sit closer together: K's read register lies a median 6.2 um from the decomposition operand it loads (release 1.3: 11.2 um), and Y's 11.6 um from ``stage_y`` (15.3 um). Shorter wires between registers on one leaf leave less data delay to cover the flop's hold, and the 15 ps margin at the global route buffers each of them. We accepted the growth, since the total stays within 5% of release 1.3's and the final hold slack is +9.2 ps at FF. D's read register lies further from ``stage_d`` than in 1.3 (9.5 um against 4.5 um) and still took more buffers, which this reading does not explain.

Static drop by macro pin channel
--------------------------------

``make deep-ir-channels`` on the voltages of the sign-off run ``deep_layout1``:

.. list-table::
   :header-rows: 1

   * - macro
     - VDD drop, mV
     - VSS drop, mV
   * - K
     - 3.37 (0.48%)
     - 1.55
   * - X
     - 3.11
     - 1.50
   * - D
     - 1.54
     - 3.51
   * - Y
     - 1.96
     - 1.84
   * - E
     - 2.13
     - 4.71 (0.67%)
   * - whole block
     - 3.37
     - 4.71

The worst drop of each rail lies in a pin channel, VDD's in K's and VSS's in E's, against the 3% limit per rail. Release 1.4's VDD drop was 1.15%.

Not done in this run
--------------------

The bench of 1.6, coverage, mutants, gate-level simulation, DRC, LVS, the hand-off views' comparison and the faults were not run here; they run in the sign-off of the release.
