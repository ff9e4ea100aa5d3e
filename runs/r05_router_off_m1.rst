r05, detailed routing off M1 and the kit's hold cells
=====================================================

r04 passed, but the one V0.M1.AUX.3 marker of r03 had only moved out of the sampled windows. The router had drawn a short vertical M1 wire on net ``_007388_`` from (103.869, 184.725) to (103.869, 184.833) to join two M2 vias, right over a cell's M1 pin and its V0 contact. The merged metal was then wider than the contact, which must match the M1 width exactly. A rebuild showed another at (43.23, 188.05). The detailed router's bottom layer is now M2 (``DETAILED_ROUTE_ARGS``), so no signal wire lies on M1 and pins on M1 are reached by vias from M2. A check of that rule over the whole die then found no marker. ``MIN_ROUTING_LAYER`` stays M1, as the specification and the floorplan check state, so the global router still plans a few wires on M1, which the detailed router lifts to M2; detailed routing took 34 s instead of 17 s.

Hold repair may now use the kit's HB hold cells, which the bar on weak cells had kept out. That cut the hold buffers from 4,958 to 4,270 at the same slack, still above the plan's 3,000 to 4,000.

The macro via stacks of r04 were checked at several widths with the deck's M4 to M9 rules over the whole die: as wide as the strap (14 columns) they gave 2,918 M7.W.2 markers, 5 columns broke M5.W.3 (a 0.48 um M5 pad), and 6 and 3 columns were clean. Three columns were kept.

``make signoff SIGNOFF_RECORD=--record SIGNOFF_CORES=8`` in a clean checkout of commit 6f309eb passed every step (``signoff: 11 passed, 0 failed``), and the sign-off command ended::

    PASS  slack        36 of 36 items passed, 156 s
    PASS  drc          3 of 3 items passed, 646 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kalix_mfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second DRC draw (``--seed 2``) also passed, on a separate build of the same commit whose DEF and GDS are byte for byte the same.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - setup slack, func at SS
     - +83.6 ps
     - +84.3 ps
   * - hold slack at FF, at SS
     - +8.9 ps, +25.1 ps
     - +3.7 ps, +17.7 ps
   * - clock skew, latency at SS
     - 38 ps, 270 ps
     - 42 ps, 274 ps
   * - placed cells
     - 53,087
     - 52,399
   * - standard-cell area
     - 8,263 um²
     - 8,118 um²
   * - power
     - 57.7 mW
     - 57.6 mW
   * - static IR drop
     - 0.72%
     - 0.79% (5.5 mV)
   * - SLVT share
     - 1.36%
     - 1.38%

The hold margin at FF fell because a clock trunk (``clknet_2_2_0_clk_core``) moved from M5 to M7 once the router left M1, and gained 8 fF. It passes, but it is thin.
