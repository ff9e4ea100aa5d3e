r28, release 1.7: gates, tree, recovery and hold margins
========================================================

Release 1.7's sources (``make deep-lp-src``, release 1.6's patched copy with ``deep_lp/register_gates.patch``) were synthesized once with ``make deep-lp-synth`` and laid out eleven times on 4 threads, each time from the same placement, to measure the register gates and then each of the other means of the specification's section "Release 1.7, power recovery". Layouts 1 to 5 and 11 ran in ``build/kalix_mfe_deep_lp/``, the others in scratch folders of the development build with the settings given on make's command line. Power, setup and hold at the sign-off come from ``signoff run --only slack,power`` on the routed layout, each run with its own out folder.

Synthesis and placement
-----------------------

Synthesis gave 44,211 cells and 6,728.6 um² (release 1.6: 42,649 and 6,612.1), with 10,438 sequential cells, four of them the new gates, and an SLVT share of 5.1%. The worst path with ideal clocks was +9.4 ps (``u_sequencer.pairs_in_q``), where 1.6 had −34.1 ps in ``u_decompose.result_q``. The 1,562 further cells were not broken down by unit. The scan netlist has 7,488.5 um² of cells, so the fixed outline of 1.6 starts at 53.19% (floorplan check: 53% within 0.5 point). Placement is the same in every layout below.

The synthesized netlist is equal to 1.7's RTL (``make deep-lp-equiv-synth``) and to release 1.6's RTL at the ports, registers free (``make deep-lp-equiv-release``), both exit 0. Asked to pair registers one to one with library clock gates read as enables, the checker ended with exit 2 both on the whole block, where the macros' clock pins behind the wrappers' gates differed, and on ``mfe_input`` alone (``registers without partner (clock gates): candidate u_flags_gate.u_icg``). That job is not kept in the flow.

The layouts
-----------

.. list-table::
   :header-rows: 1

   * - layout
     - settings against release 1.6's
     - hold buffers: all, macro inputs, port paths, scan hops, register to register
     - sign-off at SS and FF: setup, hold (ps); power (mW)
   * - 1
     - the gates alone
     - 1,984: 332, 488, 337, 827
     - +69.3, +7.5; 37.79
   * - 2
     - global-route margins of 6 ps plus each group's loss; recovery at 30 ps (no change made)
     - 1,958: 398, 558, 338, 664
     - not run
   * - 3
     - leaves of 48 sinks within 24 um; margins of each group's loss alone; recovery at 15 ps
     - 1,644: 330, 432, 130, 752
     - not run
   * - 4
     - as 3, within 40 um
     - 1,688: 239, 738, 86, 625
     - +52.7, +3.5; 37.50
   * - 5
     - as 4, the SRAM tap counting the read registers' hold
     - as 4, the same layout
     -
   * - 6
     - as 5 with release 1.6's leaves of 30 sinks within 40 um
     - 1,216: 288, 395, 85, 448
     - not run
   * - 7
     - as 5 with an SRAM setup floor of 40 ps
     - 995: 0, 477, 78, 440
     - +85.1, +2.4; 37.54
   * - 8
     - as 6 with the setup floor
     - 894: 0, 467, 82, 345
     - +57.0, +4.8
   * - 9
     - as 7, routed repair at 14 ps
     - 1,163: 0, 477, 131, 555
     - +85.1, +7.9
   * - 10
     - as 8, routed repair at 14 ps
     - 1,114: 0, 474, 160, 480
     - stopped
   * - 11
     - as 10, recovery at 12 ps
     - 1,077: 0, 492, 157, 428
     - see r29

The hold buffers are counted on each routed layout by ``make deep-lp-hold-count`` (or ``analysis/hold/hold_count.py`` on a scratch folder).

Gates
-----

With release 1.6's settings the four gates took the power from 39.51 to 37.79 mW (layout 1), more than the 1.04 mW that r27's ranking gave for their flip-flops, because the leaves below the gates switch in their load cycles only. The clock tree's buffers fell from 3.89 to 3.26 mW, the decomposition from 6.13 to 5.56, the input stage from 0.86 to 0.52 and the status synchronizer from 0.23 to 0.09 mW. Each gate stands at the middle of its registers (``make deep-lp-gate-checks``), and their enables had 210 to 378 ps of setup at SS and 102 to 181 ps of hold at FF. Their hold cost stayed small in every layout: 82 buffers in layout 1 behind any of the four gates, 42 in layout 11, most of them scan hops. The exception was layout 3, where the sign gate's ``result_q`` fed D's holding register across a tree of smaller leaves and took 190 register-to-register buffers.

Hold margins and the SRAM taps
------------------------------

Layout 1 still took 1,984 hold buffers. Padding each endpoint group by 6 ps plus the loss of r27 (layout 2) moved buffers from the register-to-register group to the macro inputs and ports, whose losses are the largest. The margins of the specification, each group's loss alone, leave the rest to the routed repair and gave 1,216 buffers with release 1.6's tree (layout 6).

Two groups came from the SRAM clock step, not from the margins.

- E's write data come from an endomorphism operand bit at the end of a fanout chain of ten inverters and buffers (454 ps at SS at the tree stage of layout 2, against 360 ps over eight in release 1.6). With 100 ps of setup demanded of the tap, E was left only taps with −30 to −39 ps of input hold, and took 230 to 400 hold buffers at its inputs (layouts 1 to 6). With a floor of 40 ps at the tap and the reserve made by the setup repair, E's tap gave +16 to +28 ps of input hold, the repair left E's inputs at 183 to 224 ps of setup at the tree stage, and no macro input took a hold buffer (layouts 7 and 8).
- With leaves of 48 sinks, K went onto the tree's root, 177 um away, with 65 ps of input hold, and its read registers took 177 buffers on the global routes (layout 4). Counting the read registers' hold at the tap did not move K there, since the root still read +33.3 ps at the tree stage (layout 5); with 30-sink leaves K takes a second-level net 132 um away, as in layout 1.

Tree
----

Leaves of 48 sinks within 40 um built the tree with 391 buffers instead of 563, 16,815 um of wire instead of 18,820, and saved about 0.3 mW (layouts 4 and 7 against 1). Within 24 um the diameter bound the clusters, whose median fell to 23 sinks, and the buffer count stayed at 567 (layout 3). The larger leaves cost about 100 register-to-register buffers (layout 7 against 8, 440 against 345), and with the routed margin below they reached 555, over the target of 550 (layout 9). Layout 11 keeps release 1.6's leaves of 30 sinks within 40 um.

Routed margin
-------------

Layouts 4, 7 and 8 left the routed repair at 8 ps, and the sign-off read hold at FF of +3.5, +2.4 and +4.8 ps, under the 6 ps that it keeps, where the flow's own timing read 8.2 ps or more. On layout 7 we listed both readings for every endpoint at FF (``flow/hold_slack.tcl`` on the final layout, and the sign-off's endpoint table): the sign-off read the median endpoint 0.4 ps worse and single endpoints up to 7.9 ps worse, captures in the endomorphism's and decomposition's operand registers and in K's holding register, whose clock branch leaves the tree at ``clkbuf_leaf_0_clk_core`` near its root. On the worst path the clock port's delay differs between the two readings by 7.6 ps and that branch's first buffer by 3.3 ps. Release 1.6 read 9.8 ps in the flow and 9.2 ps at the sign-off. A routed repair to 14 ps, the 6 ps kept plus the 7.9 ps seen, gave +7.9 ps at the sign-off on layout 9. On layouts 10 and 11 the routed repair added 239 and 243 cells and routed 478 and 485 nets again, and the router ended with no violation.

Recovery
--------

``repair_timing -recover_power 100`` took back every change on the 30-sink trees at a margin of 15 ps (layouts 6 and 8), where it had resized 1,597 and 2,762 cells on the 48-sink trees (layouts 7 and 3). At 12 ps it resized 2,020 cells (594 smaller, 1,044 SLVT to LVT, 382 larger) and left +31.0 ps at SS after the step, against +54.2 ps before it (layout 11).

Not done in this run
--------------------

- The sign-off of layouts 2, 3, 5, 6 and 10 was not run, and that of layout 10 was stopped once layout 11 had replaced it.
- The power of layouts 8 to 10 was not measured; layout 11's is in r29.
- The difference between the flow's and the sign-off's extraction on the gated branches was measured, not explained.
