r03, first whole sign-off run
=============================

The first routed layout (clock tree, repair at SS and FF, global and detailed routing, fill and the GDS merge) was copied aside and given to the sign-off command in full (``signoff run signoff/kalix_mfe.toml -D layout=build/snapshots/r03/final -j 8``, on the RTL and scripts of commit 920a035 and the back-end stages then in progress). The run took 12 minutes.

It ended ``SIGNOFF FAIL``: 26 checks passed, three failed, and five had nothing to judge.

::

    FAIL  electrical   12 of 13 items passed, 378 s
            fail port_buffers: 18 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[1], ahb_haddr[2], ahb_haddr[3], ahb_haddr[4] and 13 more
    PASS  slack        36 of 36 items passed, 380 s
    PASS  routing      6 of 6 items passed, 396 s
    PASS  ir           2 of 2 items passed, 574 s
    FAIL  drc          3 of 5 items passed, 647 s
            fail rule/M7.W.2: 326 of 'Max. horizontal width of M7 : 640nm' at (47.88, 124.70) in kalix_mfe, (47.88, 125.47) in kalix_mfe, (47.88, 126.24) in kalix_mfe and 323 more; stock blocks have none
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (103.87, 184.81) in kalix_mfe; stock blocks have none
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kalix_mfe: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - +83.3 ps
   * - hold slack (FF)
     - +0.5 ps
   * - clock skew, latency
     - 42 ps, 273 ps at SS
   * - clock slew at the registers (TT)
     - 25.4 ps
   * - router violations
     - 0
   * - placed cells
     - 51,421
   * - power
     - 57.7 mW, 35.8 mW of it in the five SRAMs
   * - static IR drop
     - 0.75% (5.2 mV)
   * - coverage
     - 99.4% of lines, 99.1% of branches
   * - mutants caught
     - 96.7% of 30, 95% of 20 in control logic

Diagnosis
---------

- The 326 M7 markers all lie over the macros, in columns 1.514 um wide and 0.054 um tall, one every 0.768 um, which is the pitch of the macros' M4 supply stripes. They are the M7 landing pads of the via stacks from the 1.6 um M9 straps down to those stripes. M7 is a vertical layer, and the deck allows no horizontal M7 shape wider than 640 nm, so the stacks over the macros need straps or vias no wider than that.
- The 18 ports without a buffer are inputs that reach logic directly (the AHB-Lite address bits among them). The flow buffered some ports but not every one that switches.
- The single V0 marker is one via at (103.87, 184.81), in the output logic.
- The run has no row in ``runs/signoff.csv`` yet, so the record check cannot compare.

The port buffers were added at placement in the next run, and ``--only electrical,slack,clocks`` then passed with setup +82.9 ps and hold +9.5 ps.
