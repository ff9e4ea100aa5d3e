r14, release 1.3: power baseline of release 1.1
===============================================

Every power figure of release 1.3 is compared with release 1.1 as it was signed off in r12: the clean-checkout build of release 1.1 (final DEF ``d6a60731...``), its sign-off run ``kalix_mfe-eco`` (TT, the workload test at 888.889 ps, 100% of 207,600 pins annotated) and that run's per-instance report. ``make power-groups`` (``analysis/power/power_groups.py``) sums the report by module and by register group and checks each sum against the sign-off's figures. The full output is ``analysis/power/baseline_1.1.rst``.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - mW
   * - power_mw
     - 57.58
   * - internal
     - 29.35
   * - switching
     - 7.51
   * - leakage
     - 0.71
   * - clock
     - 4.86
   * - sequential
     - 11.05
   * - combinational
     - 5.87
   * - macro
     - 35.81

The instances add up to 37.58 mW. The other 20.00 mW is the sign-off's fixed 4 mW for each SRAM, which it adds to the total and the macro figure whatever the activity. Each macro's own Liberty power is 3.16 mW (3.03 mW internal, almost all of it its clock pin, and 0.13 mW leakage), 15.81 mW for the five.

By module
---------

Unnamed logic goes to the unit whose registers it feeds. The SRAM rows hold the macros' Liberty power and their wrappers' flops.

.. list-table::
   :header-rows: 1

   * - module or group
     - cells
     - internal mW
     - switching mW
     - leakage mW
     - total mW
   * - u_decompose
     - 13,314
     - 4.21
     - 1.89
     - 0.02
     - 6.12
   * - clock tree buffers
     - 417
     - 1.85
     - 2.89
     - 0.00
     - 4.75
   * - u_endomorphism
     - 9,340
     - 2.76
     - 1.72
     - 0.01
     - 4.50
   * - u_sram_e
     - 1,956
     - 3.76
     - 0.21
     - 0.13
     - 4.11
   * - u_sram_y
     - 1,841
     - 3.75
     - 0.08
     - 0.13
     - 3.96
   * - u_sram_k
     - 1,816
     - 3.75
     - 0.08
     - 0.13
     - 3.96
   * - u_sram_x
     - 1,666
     - 3.75
     - 0.08
     - 0.13
     - 3.95
   * - u_sram_d
     - 1,990
     - 3.74
     - 0.02
     - 0.13
     - 3.89
   * - u_output
     - 11,620
     - 0.64
     - 0.15
     - 0.02
     - 0.80
   * - u_input
     - 1,072
     - 0.53
     - 0.05
     - 0.00
     - 0.58
   * - u_sequencer
     - 993
     - 0.28
     - 0.01
     - 0.00
     - 0.29
   * - other flow cells
     - 540
     - 0.05
     - 0.20
     - 0.00
     - 0.24
   * - u_status_sync
     - 695
     - 0.21
     - 0.01
     - 0.00
     - 0.22
   * - SRAM clock buffers
     - 5
     - 0.03
     - 0.07
     - 0.00
     - 0.10
   * - port, hold and scan-enable buffers, u_regs, clock gates, top
     - 2,494
     - 0.06
     - 0.05
     - 0.01
     - 0.11
   * - all instances
     - 471,661
     - 29.35
     - 7.51
     - 0.71
     - 37.58

By register group
-----------------

The largest groups after the five macros (3.16 mW each). Every flop on the free-running clock costs about 1.4 uW of clock-pin power whether or not it loads.

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - total mW
     - note
   * - u_decompose.acc_sum_q, acc_carry_q
     - 528
     - 1.01
     - behind the decomposition gate, busy 62 of 68 cycles
   * - u_decompose.lane0_digits_q, lane1_digits_q
     - 496
     - 1.00
     -
   * - u_endomorphism.acc_sum_q, acc_carry_q, partial_sum_q, partial_carry_q
     - 1,034
     - 1.82
     - behind the endomorphism gate, busy 67 of 68 cycles
   * - u_endomorphism.operand_q
     - 256
     - 0.41
     -
   * - u_input.stream_q
     - 256
     - 0.38
     -
   * - u_sram_*.hold_data_q (five)
     - 1,280
     - 1.81
     - free-running clock, loaded only when a write is held
   * - u_sram_*.read_data_q (five)
     - 1,280
     - 1.68
     - free-running clock, used two cycles after a read
   * - u_decompose.operand_q, result_q
     - 512
     - 0.60
     -
   * - other 139 flop groups and the 3 unit clock gates
     - 4,535
     - 2.34
     -

What it shows
-------------

The five macros' clock pins are the one large part that does nothing useful on most edges: 15.1 mW for about 11 enabled macro-cycles in 340. Gating them is the first change. The next candidates are the wrappers' holding and read registers, 3.5 mW together on the free-running clock. The hold buffers of release 1.1 draw 0.03 mW for 1,264 cells, so their power is no obstacle to gating a group; their cost is hold closure and area.
