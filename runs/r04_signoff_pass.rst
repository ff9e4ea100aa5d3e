r04, first passing sign-off
===========================

The three rules that r03 failed were traced to two causes in the layout and one missing file.

- The power grid's via stacks from the 1.6 um M9 straps down to the macros' M4 supply bars were as wide as the straps, so each left an M7 pad 1.514 um wide on a vertical layer whose horizontal shapes may be at most 640 nm wide. The macro grid's connection now keeps three columns of cuts at the 0.114 um pitch (``-max_columns 3``), which gives pads of about 0.3 um. The core grid's stacks to the rails already had three columns.
- The 18 inputs that reached logic directly got port buffers at the start of the clock-tree stage, with a hold margin of 15 ps so that the new buffers did not eat the shift-mode hold.
- ``runs/signoff.csv`` was written by this run with ``--record`` and committed.

``make signoff SIGNOFF_RECORD=--record SIGNOFF_CORES=8`` (commit 860b760, the layout rebuilt from the power grid on) then ran every step, 11 passed and none failed, and the sign-off command ended::

    PASS  slack        36 of 36 items passed, 202 s
    PASS  routing      6 of 6 items passed, 397 s
    PASS  drc          3 of 3 items passed, 633 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
            note: 47206 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 687 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kalix_mfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - setup slack, func at SS
     - +83.3 ps
     - +83.6 ps
   * - hold slack, FF
     - +0.5 ps
     - +8.9 ps
   * - clock skew, latency at SS
     - 42 ps, 273 ps
     - 38 ps, 270 ps
   * - clock slew at the registers (TT)
     - 25.4 ps
     - 24.2 ps
   * - DRC markers outside the stock rules
     - 327
     - 0
   * - ports without a buffer
     - 18
     - 0
   * - placed cells
     - 51,421
     - 53,087
   * - standard-cell area
     - 8,119 um²
     - 8,263 um²
   * - power
     - 57.7 mW
     - 57.7 mW (35.8 mW in the SRAMs, 0.71 mW leakage)
   * - static IR drop
     - 0.75%
     - 0.72% (5.0 mV)

The project's own scripts passed on the same layout: the placement gate, the slice and floorplan checks on the placed and the routed layouts, the scan shift through all nine chains of the routed netlist, and the Vt share (1.36% SLVT of 53,087 cells). The extra cells over r03 are the port buffers and the hold buffers that the larger margin added.

The DRC deck reads 66 of the die's 330 windows in each run, so another draw was checked on the same layout (``--only drc --seed 2``)::

    PASS  drc          3 of 3 items passed, 287 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
            note: 46421 markers lie in 20 rules that stock blocks break too, and are not judged

The two draws together cover at most 132 of the 330 windows; the rest have not been read by the deck.

From a clean checkout
---------------------

``make signoff SIGNOFF_CORES=8`` was then run in a fresh clone of commit 63a6fbd, with an empty build folder. Every step passed (``signoff: 11 passed, 0 failed``), the routed DEF came out byte for byte equal to the one above, and the sign-off command, now with ``runs/signoff.csv`` to compare against, ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kalix_mfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

