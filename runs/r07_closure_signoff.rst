r07, whole sign-off at the frozen outline against the lock
==========================================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_CORES=8`` ran in a clean checkout of commit 9295068, the layout of r06, against the limits with the outline's die-area goal. It rebuilt the block from synthesis to GDS and the hand-off views, proved the final netlist equal to the RTL, checked the timing models against the block, and ran the sign-off command in full and the project's own scripts. Every step passed (``signoff: 14 passed, 0 failed``, 20 minutes), and the sign-off command ended::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  drc          3 of 3 items passed, 756 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 35 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kalix_mfe: 29 passed; not applicable: lock, frozen, antenna, levels, record

The goal ``die_area_um2`` passed at 29,431.9 um². The rebuilt check held all nine committed views to the ones just built, and the faults check planted the seven faults of the own scripts and saw each one fail. The figures moved beyond 2% of r05's record (hold slack, cell area), so this run wrote ``runs/signoff.csv`` and the record check printed N/A. The lock check also printed N/A, because the clean checkout stood where the locked files are not. The run that compares the record and the lock is the release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07
   * - setup slack, func at SS
     - +84.3 ps
     - +84.7 ps
   * - hold slack at FF, at SS
     - +3.7 ps, +17.7 ps
     - +6.8 ps, +21.2 ps
   * - clock skew, latency at SS, port skew
     - 42 ps, 274 ps, not read
     - 43 ps, 273 ps, 20 ps
   * - placed cells
     - 52,399
     - 49,591
   * - hold buffers
     - 4,270
     - 1,264
   * - standard-cell area
     - 8,118 um²
     - 7,950 um²
   * - power
     - 57.6 mW
     - 57.6 mW (35.8 mW in the macros)
   * - static IR drop, VDD and VSS
     - 0.79%
     - 0.73% (5.1 mV), 0.64%
   * - coverage, lines and branches
     - 99.4%, 99.1%
     - 99.4%, 99.1%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Hold at FF is 6.8 ps in the sign-off's timing against 8.1 ps in the final timing stage. Both extractions now use the same rules and via resistances, so the rest of the gap is in how the layout is read: the sign-off builds its database from the DEF and the LEFs itself. The margin of 6 ps holds in both.

The signed-off paths
--------------------

The five worst setup paths of the functional mode at SS, from the sign-off command's report:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
     - what limits it
   * - ``u_decompose.v2_q[0]``
     - ``u_decompose.result_q[236]``
     - +84.7 ps
     - the sign-magnitude step of phase 4, a 128-bit chain of AND and OR gates in one cycle
   * - ``u_decompose.lane1_digits_q[25]``
     - ``u_decompose.v2_q[127]``
     - +85.4 ps
     - the three-term sum of phase 4 up to bit 127
   * - ``out_ready``
     - ``u_input.ready_q``
     - +89.3 ps
     - the east stall: 355 ps outside, then five gate levels to the register behind ``in_ready``
   * - ``u_decompose.digit_q[6]``
     - ``u_decompose.acc_sum_q[103]``
     - +89.5 ps
     - the decomposition loop: digit broadcast over the strip, partial product and carry-save tree
   * - ``u_endomorphism.operand_q[2]``
     - ``u_endomorphism.operand_q[189]``
     - +90.1 ps
     - the endomorphism's final carry-propagate addition and subtraction of p, loaded back into the operand register

The worst hold paths at FF are the same in both modes, since the scan inputs are timed in both:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
     - what limits it
   * - ``u_sram_x.read_data_q[111]``
     - ``u_output.stage_x_q[111]``
     - +6.8 ps
     - X's read register in the west column and the output stage in the east, on two branches of the tree
   * - ``u_sram_x.read_data_q[147]``
     - ``u_output.stage_x_q[147]``
     - +7.0 ps
     - the same
   * - ``u_status_sync.snapshot_q[96]``
     - ``u_endomorphism.partial_carry_q[3]`` (SI)
     - +7.1 ps
     - a scan link between two clock leaves
   * - ``u_sram_x.read_data_q[131]``
     - ``u_output.stage_x_q[131]``
     - +7.2 ps
     - as the first
   * - ``u_sram_e.hold_data_q[179]``
     - ``u_sram_d.hold_data_q[123]`` (SI)
     - +7.4 ps
     - a scan link between the gated branches of two macro wrappers

Restricted to the scan inputs, the final timing stage reads the worst shift-mode hold at FF as +9.9 ps (``u_sram_e.hold_data_q[26]`` to ``u_output.stage_low_q[49]``).

Five paths lie within 6 ps of each other at about 85 to 90 ps of slack, so no single path sets the clock: the block would close at about 1.24 GHz at SS before these fail together. For a faster grade we would first split the sign-magnitude step of phase 4 over one more cycle, which the cycle plan can absorb (the decomposition ends at cycle 62 of 67), and then give each half of the decomposition strip its own copy of the digit register, which shortens the broadcast of the loop that the specification names as the limit. The east stall and the endomorphism's final addition come next.

Own scripts
-----------

On the same layout the project's own scripts passed: the equivalence of the final netlist with the RTL, the slice and floorplan checks on the placed and routed layouts (15 and 96 items), the scan shift through all nine chains, the SLVT share (2.7%), the four-state reset check, and the timing models against the block (42 comparisons within 7.5 ps, against 10 ps).

Not checked here: the DRC deck read 66 of the die's 330 windows. Further draws on this layout are in the record of the release run.
