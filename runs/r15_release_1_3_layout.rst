r15, release 1.3: gated SRAM clocks, layout and first sign-off
==============================================================

Release 1.1's patched RTL with ``lp/sram_clock_gate.patch`` was synthesized at 888.889 ps and taken through the 1.0 floorplan, slices, grid and nine scan chains, the clock tree, global and detailed routing, repair after routing, fill, extraction and GDS in ``build/kalix_mfe_lp/`` (``make lp-layout``, 4 threads, commits 53b732c to ee87073). The patch puts an ``ICGx1`` in front of each macro's clock, enabled by ``macro_enable & !scan_en`` with its test enable tied low, and adds the ``scan_en`` input to the wrapper. Nothing else in the RTL or the constraints changed.

Synthesis and placement
-----------------------

Synthesis gave 42,908 cells (release 1.1's netlist of the same RTL less the gates: 43,165 at 750 ps in r10, 43,823 for 1.0 in r01), 4.5% SLVT, and an estimate of −23.5 ps on the counters of ``u_sequencer``, which placement met. Placement with repair ended at 46,032 cells and no failing endpoint, with ideal clocks, so it says nothing about the gates (review row P2).

The SRAM clock step, first try
------------------------------

The first clock tree hung four gates where their inputs' hold reached 15 ps, but ``u_sram_y`` went to a third-level net with −14.9 ps of hold at its inputs. Hold repair then put 207 buffers on its 264 inputs, and the tree stage ended with 783 hold buffers against 577 for release 1.0. A debug copy of the step printed every candidate net for every macro. Through the gate and its buffer, a leaf of the register tree gives the macro inputs −40 to −66 ps of hold at FF, a third-level net −15 to −45 ps, a second-level net +2 to +22 ps and a first-level net +29 to +53 ps, with setup on the inputs falling from about 240 ps at a leaf to about 105 ps at the first level. The second-level nets were missing from ``u_sram_y``'s candidates. A trunk is a net whose loads are all buffers, and once ``u_sram_d`` and ``u_sram_e`` had hung their gates on the second-level nets, those nets no longer counted as trunks for the macros after them. A 1.0 macro's tap is a buffer, so the fault could not show there.

The step now counts a net as a trunk when its loads are buffers or other macros' SRAM clock gates. Release 1.0's step was run again from its placed DEF with the changed script, and the clock tree DEF came out byte for byte the same as before.

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - first try
     - trunks fixed
     - release 1.0
   * - ``u_sram_y`` tap, input hold at FF
     - third level, −14.9 ps
     - first level, +22.5 ps
     - second level, +18.6 ps
   * - hold buffers on macro inputs
     - 207
     - 0
     - 0
   * - hold buffers after the tree
     - 783
     - 577
     - 577
   * - setup WNS after repair
     - +36.1 ps
     - +31.9 ps
     - +57.6 ps

The taps
--------

``make lp-taps`` reads the routed layout with its extracted wires, one corner a session, and writes the table below. The gate's delay is from its clock pin to its output, and the buffer's column runs from the gate's output to the macro pin, wires included. Hold and setup are the worst slacks of the macro's 266 inputs (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``), of the paths from the macro's ``rd_out`` and of the gate's enable.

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
     - ``clknet_1_0_0_clk_core``
     - 25.9
     - 42.6
     - 29.8
     - 104.5
     - 528.5
     - 327.9
     - 166.6
     - 19.5
     - 27.6
   * - ``u_sram_e``
     - ``clknet_2_2_0_clk_core``
     - 25.0
     - 42.4
     - 16.7
     - 65.4
     - 413.2
     - 372.8
     - 167.8
     - 19.5
     - 27.5
   * - ``u_sram_k``
     - ``clknet_2_0_0_clk_core``
     - 26.2
     - 42.5
     - 20.5
     - 82.9
     - 462.8
     - 433.7
     - 133.6
     - 19.4
     - 27.5
   * - ``u_sram_x``
     - ``clknet_2_1_0_clk_core``
     - 23.9
     - 42.4
     - 20.9
     - 83.4
     - 467.4
     - 342.8
     - 168.6
     - 19.5
     - 27.6
   * - ``u_sram_y``
     - ``clknet_1_0_0_clk_core``
     - 26.4
     - 42.7
     - 37.3
     - 116.1
     - 486.0
     - 326.8
     - 191.2
     - 19.5
     - 27.6

The gate drives only the buffer's input, so its delay is 24 to 26 ps at SS rather than the 141 to 151 ps that it would take into the macro pin, and the slew at every macro clock pin is 19.5 ps at TT against the limit of 60 ps. The macro inputs needed 95 hold buffers after global routing, against 30 in release 1.0, and every macro input met hold without one at the tree stage.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 and 1.1
     - release 1.3
   * - input ports
     - 529
     - 515
   * - scan links
     - 325
     - 314
   * - output stage registers
     - 309
     - 386
   * - output ports
     - 0
     - 114
   * - SRAM inputs
     - 30
     - 95
   * - multiplier operand and digit shift
     - 42
     - 52
   * - SRAM wrapper registers
     - 20
     - 14
   * - other registers
     - 9
     - 21
   * - all
     - 1,264
     - 1,511

The tree stage added 577 in both builds. The difference comes on the global routes (425 for 1.0, 926 for 1.3): the output stage registers, which take the SRAM read registers' data across two branches of the tree, and the output ports. The read registers are on the same free-running leaves as before, so the extra padding there follows from the new tree's balance of the output stage's gated branch, which came out about 30 ps later than the read registers' leaves at FF (``hold_before_repair.txt``), rather than from the macro gates. Their power is 0.04 mW (the power report below).

Sign-off
--------

``signoff run signoff/kalix_mfe_lp.toml`` on this layout (working build, 4 threads) passed every check except ``record``, which fails until a run records the configuration's figures (``make signoff LP_SIGNOFF_RECORD=--record`` does so in the release run)::

    SIGNOFF FAIL kalix_mfe_lp (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r12)
     - release 1.3
   * - power on the sustained workload
     - 57.58 mW
     - 42.72 mW (goal at most 45.0)
   * - setup slack, func SS
     - +72.8 ps
     - +41.6 ps, on the counters of ``u_sequencer``
   * - hold slack, FF and SS
     - +6.8 ps at FF
     - +7.1 and +32.5 ps
   * - hold buffers
     - 1,264
     - 1,511
   * - static IR drop, VDD and VSS
     - 0.73% and 0.64%
     - 1.00% and 0.89%
   * - clock slew at TT, skew
     - not recorded
     - 25.6 ps, 26.2 ps
   * - cell area, placed cells
     - 7,965 um²
     - 7,881 um², 48,528 cells
   * - SLVT share
     - 2.7%
     - 1.35% (``make lp-check-vt``)

``make lp-power-groups`` on the run's per-instance report:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, mW
     - release 1.3, mW
   * - total
     - 57.58
     - 42.72
   * - internal
     - 29.35
     - 14.59
   * - switching
     - 7.51
     - 7.42
   * - leakage
     - 0.71
     - 0.71
   * - clock
     - 4.86
     - 4.74
   * - sequential
     - 11.05
     - 11.03
   * - combinational
     - 5.87
     - 5.82
   * - macro, with 20.00 fixed
     - 35.81
     - 21.13
   * - five macros' own Liberty power
     - 15.81
     - 1.13
   * - five SRAM clock gates
     -
     - 0.003
   * - hold buffers
     - 0.03
     - 0.04

The macros now see an edge in about two cycles of each 68 (``u_sram_x`` three), and their clock-pin energy fell from 15.14 to 0.46 mW. Everything else moved by less than 0.2 mW. The own scripts on this layout all passed: the equivalence of the final netlist with the RTL of 1.3, the slice and floorplan checks placed and routed, the scan shift through nine chains, the Vt share, the four-state reset check, and the timing models, whose 42 comparisons agree with the block within 3.1 ps.

Not done here
-------------

The DRC deck read the 66 windows of the sign-off's own draw only. Crosstalk, electromigration and dynamic IR drop were not analysed, and the SRAM's power is still its single Liberty view with the fixed 4 mW.
