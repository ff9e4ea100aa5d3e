r29, release 1.7: sign-off of the development build
===================================================

Layout 11 of r28 had one pin over its slew limit at the sign-off (``u_sram_k.read_data_q[254]/D``, 0.345 ns at SS against 0.32 ns): the register stands 119 um south of the buffer that drives it, and no repair after the global routes mended slew. The routed repair now repairs slew and load on the extracted wires first (``ROUTE_REPAIR_DESIGN``), which added one buffer, and the final timing fails on any pin over its slew or load limit (``FINAL_ELECTRICAL_CHECK``). Run on layout 11, the final timing stage failed as it should::

    max_slew, func_ss: 1 pins over the limit
    Error: final_timing.tcl, 68 4 pins over their slew or load limit

The layout signed off here is layout 11 with that repair, built by ``make deep-lp-layout`` at commit 3751778's scripts and settings. Its final DEF is the one in ``build/kalix_mfe_deep_lp/final/``.

Sign-off runs
-------------

Two partial runs of ``signoff/kalix_mfe_deep_lp.toml`` together cover every check but DRC and the record:

- ``make deep-lp-signoff-function`` (out folder ``deep_lp_function``): lock, design, bench, coverage and mutants, 5 passed.
- ``--only`` every other group but drc (out folder ``dlp_partial``): 23 passed, frozen, antenna and levels not applicable. The goals check ended with an error on the five goals that take the bench's figures, which that run did not measure; the power and die-area goals passed. The bench's figures of the first run (68 cycles a pair, latency 80 for every pair, digit width 8, ``slots_held`` 256) meet those five goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (this run)
     - release 1.6 (r25)
   * - power on the workload, mW
     - 37.82
     - 39.51
   * - setup at SS in func, ps
     - +71.7
     - +75.6
   * - hold at FF, ps
     - +11.5
     - +9.2
   * - hold at SS, ps
     - +29.7
     - +25.5
   * - static drop, VDD and VSS
     - 0.47% and 0.49%
     - 0.48% and 0.67%
   * - placed cells, cell area
     - 51,119, 8,166.6 um²
     - 50,636, 8,172.5 um²
   * - utilization with the macros
     - 55.2%
     - 55.2%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - faults in the own scripts
     - 8 of 8
     - 8 of 8

The rtl check proved all but 4 of 32,948 compare points and ran the rest (four bits of ``u_endomorphism.quotient_q``) over 20,000 random cycles, as it notes.

The mutants' survivors are ``u_sram_y.hold_data_q[255]`` stuck at 0 and bit 2 of ``decompose_slot_q`` inverted in reset, both of release 1.3, and in the control draw bit 27 of ``range_errors_q`` stuck at 0 in the counter-clear branch. The last one shows only after 2^27 range errors since a clear, which no run of the bench reaches. A unit bench of the counters, written after this run, writes each counter to just below bits 7, 15, 27 and 31 and steps it once; a hand-made copy of the survivor fails it at the step from 2^27 − 1. Release 1.6's survivor, the range-flag write enable stuck at 1, is not in this draw.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - slice, floorplan, spare and scan checks, placed and routed, and their self-tests
     - pass; starting utilization 53.19%, the five macros where 1.6 has them
   * - LEF and pin table against ``views/1.6/`` (``make deep-lp-views``)
     - equal byte for byte
   * - timing models against the block (``make deep-lp-check-models``)
     - 42 comparisons within 10 ps, largest difference 3.1 ps
   * - equivalence, synthesized, placed and final netlists with 1.7's RTL; synthesized with 1.6's RTL
     - all four exit 0
   * - SLVT share
     - 4.18% (1.6: 6.56%)
   * - four-state reset check
     - pass
   * - unit benches of the gates and of the counters, hand-made mutants
     - 20 of 20 and 19 of 19; 9 of 9 caught
   * - hold buffers (``make deep-lp-hold-count``)
     - 1,077: 0 macro inputs, 492 port paths, 157 scan hops, 428 register to register; 42 behind the new gates
   * - clock-gate checks (``make deep-lp-gate-checks``)
     - enables at +184 to +349 ps of setup at SS and +101 to +180 ps of hold at FF, each gate within 1.5 um of the middle of its registers
   * - congestion on the global routes
     - no overflow; median use 5%, 99th percentile 70%, highest 104%, 304 gcells over 80%

The congestion map of the global routes (``make deep-lp-congestion-map``, copied to ``doc/images/congestion_deep_lp.png``) has its hot spots where release 1.6 has them, in the pin channel of K and X and at the north-west corner of D's pin channel:

.. image:: ../doc/images/congestion_deep_lp.png
   :width: 40%

SRAM clock taps (routed, ``make deep-lp-taps``):

.. list-table::
   :header-rows: 1

   * - macro
     - tap net
     - input hold FF, ps
     - input hold SS, ps
     - read path setup SS, ps
     - clock pin slew TT, ps
   * - K
     - ``clknet_2_0__f_clk_core``
     - +35.4
     - +108.6
     - +392.9
     - 19.4
   * - X
     - ``clknet_leaf_5_clk_core``
     - +26.1
     - +100.4
     - +502.2
     - 19.3
   * - D
     - ``clknet_leaf_2_clk_core``
     - +29.8
     - +101.6
     - +531.5
     - 19.4
   * - Y
     - ``clknet_leaf_7_clk_core``
     - +23.2
     - +86.5
     - +513.1
     - 19.4
   * - E
     - ``clknet_leaf_8_clk_core``
     - +15.7
     - +83.8
     - +492.1
     - 19.4

Static drop by macro pin channel (``make deep-lp-ir-channels`` on this run's voltages), in mV:

.. list-table::
   :header-rows: 1

   * - macro
     - VDD
     - VSS
   * - K
     - 3.31
     - 1.20
   * - X
     - 2.87
     - 1.67
   * - D
     - 1.84
     - 2.74
   * - Y
     - 0.86
     - 2.10
   * - E
     - 1.85
     - 3.42

Recovery alone
--------------

Layout 13 is this layout's settings without the recovery step (``POWER_RECOVERY_MARGIN`` empty on make's command line, in a scratch folder), signed off for power alone (``--only power``). It draws 37.77 mW against this layout's 37.82 mW, with 6.25 against 6.30 mW in the combinational cells, 7.10 and 3.29 mW in the sequential cells and the clock in both, and 0.725 mW of leakage in both. Its SLVT share is 4.17% against 4.18%, and it has 1,078 hold buffers, 469 register to register. The 2,020 cells that the recovery resized are sized again by the setup repair on the global routes, and the step leaves no saving that the layout-to-layout spread does not cover. It stays in the flow for the order that review row L5 asks, with its 25 ps floor kept.

Power by group against r25 is in the README's section on release 1.7 (``make deep-lp-power-groups`` on this run's per-instance table).

Not done in this run
--------------------

- DRC was not run on this layout here; it runs in the whole sign-off run of r30.
- The record was not written; the clean-checkout run of r30 writes it.
