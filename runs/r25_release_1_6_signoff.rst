r25, release 1.6: sign-off of the development build and its record
===================================================================

The layout of r24 was rebuilt from commit 836dbb1 (the full patch, RTL and bench) in the development build. The bench hunks change no RTL, so synthesis and layout gave the same netlist and final DEF as r24, byte for byte (``0d3aebf0``). ``make deep-signoff-run DP_SIGNOFF_RECORD=--record`` then ran every check of ``signoff/kalix_mfe_deep.toml`` on it and wrote 1.6's 24 figures into ``runs/signoff.csv``::

    SIGNOFF PASS kalix_mfe_deep: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - bench, coverage
     - 12 runs pass; ``slots_held`` 256, ``fill_time_ns`` 15,418.5, 68 cycles per pair, latency 80 for every pair; 99.46% of lines and 99.16% of branches (549 of 552, 235 of 237)
   * - mutants
     - 27 of 30 and 19 of 20; survivors ``u_sram_y.hold_data_q[255]`` stuck at 0 and bit 2 of ``decompose_slot_q`` in reset (both of release 1.3) and the range-flag write enable in ``mfe_input`` stuck at 1 (new to the draw, see the verification notes)
   * - gatesim
     - 24 of 24: every run on the synthesized and the final netlist
   * - equiv, rtl
     - pass; rtl leaves 4 of 32,948 points of ``u_endomorphism.quotient_q`` to random cycles, as in 1.3 to 1.5
   * - slack
     - setup +75.6 ps at SS (func), hold +9.2 ps at FF and +25.5 ps at SS
   * - power, IR
     - 39.51 mW on the workload at TT (release 1.3: 37.76), static drop 0.67% (VSS)
   * - placement, size
     - 50,636 placed cells, 8,172.5 um², 55.2% of the core with the macros; 42,507 logic cells against a ceiling of 104,000
   * - DRC, LVS, routing
     - the deck ran on 85 of the die's 425 windows with no marker outside the 17 rules that stock blocks break; LVS clean; 0 router violations
   * - rebuilt
     - 9 of 9: the LEF, pin table, timing models, SDC and scan chain table of ``views/1.6/`` equal the ones built
   * - goals
     - 8 of 8, ``slots_held`` 256 among them
   * - faults
     - 8 of 8, ``inner_column_gap_12um`` (D moved 12 um west fails the floorplan check) among them

The run took 40 minutes, DRC about 11 of them.

Power by group (``make deep-power-groups``):

.. list-table::
   :header-rows: 1

   * - figure, mW
     - release 1.3 (r17)
     - release 1.6
   * - total
     - 37.76
     - 39.51
   * - clock
     - 3.05
     - 3.90
   * - sequential
     - 7.68
     - 8.10
   * - combinational
     - 5.91
     - 6.37
   * - macro, with 4 mW per SRAM
     - 21.13
     - 21.13
   * - leakage
     - 0.72
     - 0.73

The larger die costs 0.85 mW of clock tree and 0.9 mW in the registers and logic, with 237 more flip-flops. The goal of 45.0 mW keeps 5.5 mW.

The own scripts on the same layout passed: scan shift through the nine chains, VT share 6.56% SLVT, the timing models within 3.5 ps of the block (42 comparisons), the spare check and its self-test, the floorplan and slice checks placed and routed with the self-test, the four-state reset check, the unit bench, the eight hand-made mutants (36.7 minutes beside the sign-off) and the equivalence of the final netlist with the patched RTL. The static drop by pin channel is that of r24, since the layout and the workload are the same.

Not read: the 340 DRC windows that the deck did not draw.
