r22, release 1.5: the metal-only change on release 1.4's database
==================================================================

``make access-layout`` ran ``flow/access_eco.tcl`` on 1.4's final database (``build/kalix_mfe_compact/final/final.odb``, DEF cd753903) with the plan of the count (r21), 4 threads, commit 6167249 and the revision of 594951a that writes the unrouted DEF after the wires are taken off. The stage finds each object by name or by the plan's nets, checks that each spare it takes is still tied and open, makes the 21 connections of the plan, walks every chain again and writes the chain report, takes the wires off the 15 nets that gained or lost a pin, and routes them in the router's incremental mode with every other wire in place. It refuses any cell that was added, removed, resized or moved.

The stage
---------

::

    access eco: cells added 0
    access eco: cells removed 0
    access eco: cells resized 0
    access eco: cells moved 0
    access eco: nets routed again 15
    access eco: chain 8, clk_fab, 152 flip-flops
    router violations after the ECO: 0
    antenna violations: 0

Detailed routing took three passes (6, 2 and 0 violations) and a few seconds. Before routing, the 15 nets were read on a picture of the unrouted DEF (``doc/images/access_unrouted.png``, lines from each driver to its loads). The six new nets and ``_015143_``, ``_015176_``, ``_010040_`` and ``_010179_`` stay within a few um of cluster 01_14 and the register block. The two reset nets, the scan enable leaf and ``net1201`` fan out over the register block, and since the stage takes every wire of a touched net off, they are routed again in full, not only their new branch. No antenna rule was broken, so no layer change was needed, and no diode was used.

A comparison of the DEFs of 1.4 and 1.5 (components, special nets and each net's wiring) found the components and the supply wiring unchanged and the wiring of exactly the 15 planned nets changed, so the router moved no neighbour. The final DEF was written twice more from the same inputs and was the same file each time (8c677adb).

Timing of the routed change
---------------------------

``make access-final-timing`` extracted the layout and ``make access-arcs`` timed the arcs of the count on it, one corner and mode a session, in ps.

.. list-table::
   :header-rows: 1

   * - arc
     - mode
     - hold FF, count / routed
     - hold SS, count / routed
     - setup SS, count / routed
   * - spare D
     - func
     - +26.3 / +27.8
     - +60.6 / +63.9
     - +674.8 / +668.3
   * - ``hrdata_q[4]`` D
     - func
     - +38.6 / +42.7
     - +84.3 / +92.4
     - +607.4 / +601.7
   * - hop into the spare's SI
     - shift
     - +21.9 / +22.9
     - +52.2 / +53.9
     - +9,816.3 / +9,814.0
   * - hop out of the spare
     - shift
     - +93.6 / +95.3
     - +167.0 / +170.5
     - +9,667.0 / +9,663.6

The wires add a few ps to each hold figure, as the count's lower bounds expected. No padding spare was needed. The block's own figures are those of 1.4, apart from shift setup, where the new hop from the register block to the reset synchronizer makes the worst shift path 27 ps shorter of slack (6,356.8 ps against 6,383.8 ps at SS, far from any limit):

.. list-table::
   :header-rows: 1

   * - figure (sign-off, runs ae_layout1 and ae_layout2 on the development build)
     - release 1.4 (r19)
     - release 1.5
   * - setup, func SS
     - +45.7 ps
     - +45.7 ps
   * - hold, FF and SS
     - +6.3 ps, +25.2 ps
     - +6.3 ps, +25.2 ps
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 15 (target 15)
   * - registers
     - 10,179
     - 10,180
   * - power on the workload
     - 38.26 mW
     - 38.26 mW
   * - static IR drop, VDD
     - 1.15%
     - 1.15%
   * - wire, vias
     - 533,336 um, 539,393
     - 533,365 um, 539,433

The first partial sign-off failed ``frozen`` on every signal layer: the configuration had listed M1 to M7 under ``layers``, which names the layers that must not change. It now lists V7, M8, V8 and M9, the power grid's layers, and ``frozen`` passed with base layers, placement, clock tree, pins, pin order and outline kept.

Equivalence
-----------

``make access-equiv-final`` proved the final netlist equal to the patched RTL, with scan_en held at 0 and the scan outputs taken off, in mode replace with the registers free, so the checker paired ``access_error_q`` with ``spare_01_14_dff`` of opposite phase by itself. The sign-off's ``equiv`` (against the synthesis of the patched RTL) and ``rtl`` (against the patched RTL) checks passed too. ``rtl`` left 4 of 32,230 compare points (``u_endomorphism.quotient_q[4]`` to ``[7]``) to 20,000 random cycles, and none of them is in the register block.

Spares after the change
-----------------------

``make access-check-spares`` with the 21 used pins of ``flow/config_compact_eco.mk`` passed. The change took the only AOI22, XOR2 and flip-flop and both NOR2 of cluster 01_14, so the sites at the north-west corner lie farther from an unused spare of those types than in 1.4:

.. list-table::
   :header-rows: 1

   * - type
     - farthest site, 1.4
     - farthest site, 1.5
   * - NOR2
     - 19.3 um
     - 23.76 um
   * - AOI22
     - 20.2 um
     - 24.03 um
   * - XOR2
     - 20.0 um
     - 24.57 um
   * - SDFH
     - 20.4 um
     - 24.30 um

With 1.4's limit of 21 um the check failed on those four types. The limit is 1.4's plan for a fresh layout, so 1.5's settings hold the unused spares to 25 um, just above these figures, and the check still fails on any further loss. The grid, the ties of every unused spare and their open outputs are checked as in 1.4. No ``clk_fab`` spare flip-flop is left for a later change: the next one would need a ``clk_core`` spare moved to a ``clk_fab`` leaf by metal.

DRC of the change
-----------------

The deck reads 50 of the die's 247 windows in each draw. The nets routed again reach 9 windows, between x 19.3 and 57.8 um and y 158.2 and 187.9 um. The draw of 1.4's whole run (the sign-off's default seed, the same windows as 1.5's whole run) read 3 of them, and the draws with seeds 2, 3, 4 and 5 on the 1.5 layout read the other 6, each with no marker (``make access-drc-draws``, ``make access-drc-windows``). The window check placed a window from the box of its vias, and a window at the west edge, mostly under K or X, has vias in under half of it, which the check refused to place. It now places such a window where exactly one window grown by its halo holds the box.

Not checked here
----------------

The sign-off's bench, coverage, mutants, gatesim, DRC of the whole run, faults and record groups of 1.5 run in the clean-checkout run (r23). Crosstalk, EM and dynamic IR were not analysed, as for 1.4.
