r19, release 1.4: the layout and its first sign-off
===================================================

The layout of r18 was built again with the spare grid of 17.28 × 11.88 um, the tie nets renamed and the ``clk_fab`` spare chosen by the middle of the ``clk_fab`` registers, from the spare stage to GDS (``make compact-layout``, 4 threads, commits 6da6e2a and 7fd5ae1), then handed off (``make compact-handoff``, ``make compact-views``) and signed off in full (``signoff run signoff/kalix_mfe_compact.toml``, commit a1ee4f1).

Spare cells
-----------

The grid has 7 columns from x = 10.8 um and 15 rows from y = 10.53 um, one through the two rows between K and X (93.69 um) and one through those between Y and D (117.45 um). 65 points lie on rows and 40 on macros, halos or pin channels, so there are 65 clusters, 715 cells and 80.55 um². The spare check gives every site within 19.3 to 20.4 um of each type (46.8 um in r18), and 1.02% of the final cell area. ``spare_01_14_dff`` went to ``clk_fab``, 12.2 um from the middle of the ``clk_fab`` registers, and the other 64 to ``clk_core``. The spares draw 0.091 mW in the sign-off's power report, nearly all of it in the flip-flops' clock pins.

Placement and clock tree
------------------------

Global placement ended at −19.7 ps with ideal clocks, and repair at +51.0 ps with 46,564 cells (68% of the core with the macros). The ``clk_core`` tree has insertion delays of 241.5 to 265.2 ps and 23.6 ps of skew (release 1.3: 276.0 to 294.8 ps, 18.8 ps), and ``clk_fab`` 164.3 to 166.4 ps. The tree stage placed the 136 port buffers behind the column in their slices.

The SRAM clock step chose the taps again on this tree. At the tree stage it gave the inputs of D, K and X 15.5 to 19.9 ps of hold at FF, E −6.2 ps and Y −42.6 ps, where every earlier net would have taken the inputs' setup under the reserve of 100 ps. Hold repair mended E and Y. On the routed layout (``make compact-taps``):

.. list-table::
   :header-rows: 1

   * - macro
     - tap net
     - gate ps (SS)
     - buffer and wires ps (SS)
     - input hold ps (FF)
     - input hold ps (SS)
     - read path setup ps (SS)
     - enable setup ps (SS)
     - enable hold ps (FF)
     - clock pin slew ps (TT)
     - clock pin slew ps (SS)
   * - ``u_sram_d``
     - ``clknet_leaf_2_clk_core``
     - 26.2
     - 42.5
     - 22.8
     - 91.5
     - 495.1
     - 204.7
     - 180.9
     - 19.5
     - 27.5
   * - ``u_sram_e``
     - ``clknet_2_4_0_clk_core``
     - 24.3
     - 42.5
     - 21.2
     - 72.0
     - 402.0
     - 195.7
     - 183.9
     - 19.5
     - 27.5
   * - ``u_sram_k``
     - ``clknet_leaf_2_clk_core``
     - 26.1
     - 42.6
     - 24.8
     - 83.9
     - 515.0
     - 418.4
     - 163.2
     - 19.5
     - 27.5
   * - ``u_sram_x``
     - ``clknet_leaf_4_clk_core``
     - 25.0
     - 42.6
     - 20.5
     - 92.2
     - 478.1
     - 178.8
     - 158.1
     - 19.3
     - 27.4
   * - ``u_sram_y``
     - ``clknet_3_3__f_clk_core``
     - 26.1
     - 42.4
     - 19.9
     - 88.5
     - 388.4
     - 211.6
     - 148.6
     - 19.4
     - 27.5

Global and detailed routing
---------------------------

Global routing had no overflow before or after repair, with 25.5% of the tracks used. The router's tightest area is again at X's pin edge (115% of what detailed routing fills), and 0.9% of the die is over 100%. ``make compact-congestion-map`` draws the demand of the global route's guides against the tracks of each 0.57 um gcell over M2 to M7 (``doc/images/congestion_compact.png``): a median of 22%, 70% at the 99th percentile, 105% at the worst, and 210 gcells over 80%, all within 6 um of the pin edges of the two columns. Detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps, SS)
     - hold WNS (ps, FF)
     - hold buffers added
     - cells
   * - placed
     - +51.0
     - not timed
     -
     - 46,564
   * - clock tree, repaired
     - +28.9
     - +5.1
     - 1,217
     - 48,891
   * - global route, repaired
     - +30.6
     - +15.0
     - 1,650
     - 50,541
   * - routed, extracted
     - +40.2
     - −0.4, then +8.5
     - 6
     - 50,547

Hold buffers
------------

The layout has 2,873 hold buffers, against 1,862 in release 1.3.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.3 (r16)
     - release 1.4
   * - SRAM inputs
     - 642
     - 758 (Y 456, E 282, K 20)
   * - input ports
     - 525
     - 515
   * - other registers
     - 319
     - 978
   * - scan links
     - 344
     - 411
   * - SRAM wrapper registers
     - 0
     - 165
   * - multiplier operand and digit shift
     - 32
     - 46

The growth is on the short paths around the wrappers' gated registers. At global route, 914 endpoints of the output stage (against 556 in 1.3), 748 of them fed by the read registers of E and D, and 328 in the wrappers' registers (none in 1.3), 312 of them D's holding register fed by ``u_decompose.result_q``, were under the margin of 15 ps. Which skew of the new tree puts them there was not traced further. The buffers draw 0.13 mW, against 0.09 mW in 1.3.

Input paths behind K and X
--------------------------

``make compact-input-paths`` times the final layout from the 135 ``in_data`` pins on M6 and from the 121 at the west edge.

.. list-table::
   :header-rows: 1

   * - pins
     - setup ps (SS)
     - hold ps (FF)
   * - behind K and X, 135
     - +249.9
     - +13.3
   * - at the west edge, 121
     - +257.3
     - +18.5

The worst runs from ``in_data[123]`` over the macro on M6 through a hold buffer, its fixed port buffer ``input44`` and two more hold buffers into ``u_input.stream_q[123]``, arriving 162.9 ps after the 400 ps budget. The slice check found every fixed port buffer in its slice and every buffer on the way within 2.06 um of its register.

Sign-off
--------

The run ended ``SIGNOFF FAIL kalix_mfe_compact (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels``. The record check fails until a run with ``--record`` writes the configuration's rows, and every other check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r17)
     - release 1.4
   * - die, um²
     - 29,431.9
     - 23,542.6
   * - setup slack, SS
     - +44.2 ps
     - +45.7 ps, ``lane0_digits_q[129]`` into ``v2_q[127]``
   * - hold slack, FF
     - +6.1 ps
     - +6.3 ps, ``u_output.stage_d_q[138]`` into the scan input of ``u_sram_d.read_data_q[9]``
   * - power
     - 37.76 mW
     - 38.26 mW
   * - static IR drop, VDD and VSS
     - 0.62%, 0.67%
     - 1.15%, 0.94%
   * - cells placed, area
     - 48,633, 7,831 um²
     - 50,547, 7,976 um² (69.2% of the core with the macros)
   * - SLVT
     - 3.21%
     - 1.61%
   * - clock slew at TT
     - 24.0 ps
     - 25.9 ps
   * - timing models against the block
     - within 1.0 ps
     - within 2.4 ps
   * - DRC
     - 66 of 330 windows read
     - 50 of 247 windows read, no marker outside the 16 stock rules

Power rose 0.50 mW. Of the groups of ``make compact-power-groups``, the clock tree buffers take 3.27 mW (3.03 in 1.3), the hold buffers 0.13 mW (0.09 mW) and the spares 0.09 mW. The drop on VDD grew by 85%, more than the quarter that the area alone gives, with its worst point at a ``clk_core`` trunk buffer (107.46, 132.03 um) in the pin channel of Y. The equivalence of the placed and final netlists with the RTL of 1.3 was proved with the spares in (``make compact-equiv-placed``, ``compact-equiv-final``).
