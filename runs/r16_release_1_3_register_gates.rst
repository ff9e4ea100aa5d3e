r16, release 1.3: gated holding and read registers
==================================================

With the macro gates alone, release 1.3 took 42.72 mW (r15). The power report of that build, summed by ``make lp-power-groups``, put the next largest groups on the free-running clock in the SRAM wrappers: the five holding registers (``hold_data_q``, 1,280 flip-flops, 1.81 mW) and the five read registers (``read_data_q``, 1,280 flip-flops, 1.68 mW). Both load in a few cycles of each pair, and almost all of their power was clock-pin power. The hold buffers of the same build drew 0.04 mW for 1,511 cells, so the test of the specification (section Further groups), that a group is gated only if it saves more than the hold buffers that it costs, came down to whether hold could still be closed.

The change
----------

Each wrapper gained two ``mfe_clock_gate`` instances, both with ``scan_en`` as test enable: ``u_hold_gate`` on ``hold_load`` for ``hold_data_q``, in place of the load multiplexer, and ``u_read_gate`` on ``read_issued_q`` for ``read_data_q``, which now loads only at the end of the cycle after a read. The patch of 1.3 (``lp/sram_clock_gate.patch``, commit d2ad0c7) holds both changes with the macro gates. The build ran first in a folder of its own with the patch given on make's command line, and then again as ``make lp-layout`` in ``build/kalix_mfe_lp/``, which gave the same final timing.

Before the layout was signed off, the RTL was checked with the sign-off's function group (design, bench, coverage, mutants) and the unit testbench, which passed, and the unit testbench's faults were extended by a read register gate that opens a cycle early and a holding register gate that is always open. ``make lp-unit-faults`` catches all four faults.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - macro gates alone (r15)
     - with the register gates
   * - synthesized cells
     - 42,908
     - 42,668 (the load multiplexers went)
   * - hold buffers after the tree
     - 577
     - 1,146, of them 560 on macro inputs
   * - hold buffers after global routing
     - 1,503
     - 1,862
   * - hold buffers in the end
     - 1,511, of them 95 on macro inputs
     - 1,862, of them 642 on macro inputs
   * - final timing of the flow, setup and hold at FF
     - +37.5 and +8.5 ps
     - +33.2 and +8.6 ps

The holding register drives the macro's data inputs, so those inputs now launch from a gated branch of the tree. At the tree stage no candidate net gave ``u_sram_y``'s inputs their hold with the setup reserve, and its gate took ``clknet_2_4__f_clk_core`` with −59.3 ps, which hold repair mended with buffers on its inputs. A candidate list that also holds the net of the wrapper's own holding-register gate was not tried. The other four gates took leaf nets near their macros (``clknet_leaf_1``, ``_4`` and ``_5``).

The taps on the routed layout (``make lp-taps``):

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
     - ``clknet_leaf_5_clk_core``
     - 22.4
     - 42.3
     - 25.2
     - 97.7
     - 508.1
     - 250.2
     - 206.8
     - 19.5
     - 27.6
   * - ``u_sram_e``
     - ``clknet_leaf_1_clk_core``
     - 26.4
     - 42.0
     - 29.2
     - 108.0
     - 396.6
     - 227.9
     - 221.2
     - 19.5
     - 27.5
   * - ``u_sram_k``
     - ``clknet_leaf_1_clk_core``
     - 27.1
     - 43.0
     - 31.7
     - 119.3
     - 521.7
     - 340.2
     - 170.7
     - 20.0
     - 28.0
   * - ``u_sram_x``
     - ``clknet_leaf_4_clk_core``
     - 22.4
     - 42.2
     - 23.9
     - 82.9
     - 461.3
     - 195.1
     - 140.1
     - 19.4
     - 27.5
   * - ``u_sram_y``
     - ``clknet_2_4__f_clk_core``
     - 25.4
     - 42.6
     - 32.0
     - 105.8
     - 344.2
     - 253.6
     - 143.7
     - 19.5
     - 27.6

Sign-off
--------

``signoff run signoff/kalix_mfe_lp.toml`` on this layout in the working build passed every check but ``record``, as in r15, since no run had yet recorded the configuration's figures::

    SIGNOFF FAIL kalix_mfe_lp (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r12, r14)
     - macro gates alone (r15)
     - release 1.3
   * - power on the sustained workload
     - 57.58 mW
     - 42.72 mW
     - 37.76 mW (goal at most 45.0)
   * - internal, switching, leakage
     - 29.35, 7.51, 0.71 mW
     - 14.59, 7.42, 0.71 mW
     - 10.65, 6.40, 0.72 mW
   * - clock, sequential, combinational, macro
     - 4.86, 11.05, 5.87, 35.81 mW
     - 4.74, 11.03, 5.82, 21.13 mW
     - 3.05, 7.68, 5.91, 21.13 mW
   * - setup slack, func SS
     - +72.8 ps
     - +41.6 ps
     - +44.2 ps, ``u_sram_y.read_data_q[4]`` to ``u_output.stage_low_q[127]``
   * - hold slack at FF and SS
     - +6.8 ps at FF
     - +7.1 and +32.5 ps
     - +6.1 and +24.5 ps, ``u_sram_d.read_data_q`` into the output stage
   * - hold buffers
     - 1,264
     - 1,511
     - 1,862
   * - static IR drop, VDD and VSS
     - 0.73% and 0.64%
     - 1.00% and 0.89%
     - 0.62% and 0.67%
   * - clock slew at TT, skew
     - not recorded
     - 25.6 ps, 26.2 ps
     - 24.0 ps, 33.8 ps
   * - cell area, placed cells
     - 7,965 um²
     - 7,881 um², 48,528
     - 7,831 um², 48,633
   * - SLVT share
     - 2.7%
     - 1.35%
     - 3.21%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 28 of 30, 19 of 20

What each group saved, from the per-instance reports of r15 and of this run:

.. list-table::
   :header-rows: 1

   * - group
     - r15, mW
     - r16, mW
     - saved, mW
   * - ``hold_data_q`` and the five holding gates
     - 1.81
     - 0.06
     - 1.75
   * - ``read_data_q`` and the five read gates
     - 1.68
     - 0.07
     - 1.62
   * - clock tree buffers (412, then 469)
     - 4.73
     - 3.03
     - 1.70
   * - hold buffers (1,511, then 1,862)
     - 0.04
     - 0.09
     - −0.04
   * - whole block
     - 42.72
     - 37.76
     - 4.96

The clock tree saved as much as either group, because the branches below the new gates switch only when they open. The own scripts on this layout passed: the equivalence of the synthesized, placed and final netlists with the RTL of 1.3, the scan shift through nine chains, the Vt share (3.21%), the four-state reset check, and the timing models (42 comparisons within 1.0 ps).

What is thin or open
--------------------

- Hold at FF is +6.1 ps in the sign-off, just over the specification's margin of 6 ps, on the read registers into the output stage. The flow's own final timing read +8.6 ps.
- A new mutant survives in the sampled set: ``u_sram_y.hold_data_q[255]`` stuck at 0. A field element y is below p < 2^254, so bit 255 of a Y word is 0 for every valid point and the bench cannot show the fault. The unit testbench writes random 256-bit words, and the same fault, kept as ``tests/unit/lp/faults/hold_top_bit_stuck.patch``, fails it at cycle 101, so ``make lp-unit-faults`` now checks five faults.
- ``u_sram_y``'s tap was left at −59.3 ps of input hold at the tree stage, and 560 buffers mended it.
