r27, release 1.7: power and hold baseline of release 1.6
========================================================

Release 1.7 starts from release 1.6 as it was signed off in r25. We measured where its clock power goes, register group by register group and tree level by tree level, and how much hold slack each endpoint group loses between the global routes and the routed layout. No layout was built in this run.

Inputs and commands
-------------------

The power figures of release 1.6 come from sign-off run ``kalix_mfe_deep`` of r25 (final DEF ``0d3aebf0``, 39.51 mW on the workload at TT) and its per-instance table. Release 1.3 is compared on its final DEF of r17 (``48a71d5e``, 37.76 mW). Its per-instance table is that of the ``kalix_mfe_lp`` run folder of the development build, which judged the same DEF and gave the same 37.76 mW. That folder's verdict is FAIL on the record check alone, because the record of figures held no row for ``kalix_mfe_lp`` when it ran.

``make deep-load-count`` runs the bench's workload test in the simulator (4 threads, seed 1, 888.889 ps) with ``analysis/power/load_count.sv`` bound into the RTL of 1.6. For each of the 30 register groups largest by internal power, the monitor counts the edges of the group's own clock, the edges at which its load term is true and those at which its value changes, and for each clock gate its open cycles. The bench delivered 40 pairs in 2,954 ``clk_core`` cycles (1,050 of ``clk_fab``), 68 cycles a pair at a latency of 80, and the monitor counted the same 40 pairs. The ranking and the tree were then read with::

    python3 analysis/power/rank_groups.py --power build/signoff/kalix_mfe_deep/power/instances.tsv \
      --netlist build/kalix_mfe_deep/final/final.v --loads build/kalix_mfe_deep/power/load_count/loads.csv \
      --out rank_groups.rst
    python3 analysis/power/tree_levels.py \
      --layout "release 1.6" build/kalix_mfe_deep/final/final.def \
        build/signoff/kalix_mfe_deep/power/instances.tsv build/kalix_mfe_deep/final/final.spef \
      --layout "release 1.3" build/kalix_mfe_lp/final/final.def \
        build/signoff/kalix_mfe_lp/power/instances.tsv build/kalix_mfe_lp/final/final.spef \
      --lef LEF... --liberty build/kalix_mfe_deep/liberty/INVBUF_LVT_SS.lib --out tree_levels.rst

where ``LEF...`` stands for the kit's LVT and SLVT cell LEFs and the two macro LEFs.

For hold, ``flow/hold_slack.tcl`` timed 1.6's global routes after their repair (``HOLD_ESTIMATE=global_routing``) and its routed layout before its repair (``routed.odb`` with ``routed.spef``) as the repairing stages time them, on 4 threads with the settings of ``flow/config_deep.mk``, and listed every hold endpoint under 80 ps in the four scenes. ``analysis/hold/hold_loss.py --window 40 --percentile 99`` joined the two lists by scene and endpoint (71,601 pairs). ``make deep-hold-loss`` runs these three steps. The loss is the global-route slack less the routed slack, so a positive loss is slack that routing took, and percentiles are by nearest rank. The worst hold at FF read 7.9 ps in func and 1.7 ps in shift on the routed layout, as the routed repair's log has them, and 14.7 ps on the global routes against the stage's 15.0 ps, since the routes are rebuilt from the database. Release 1.3's layout of r17 was read the same way in ``build/kalix_mfe_lp`` (69,607 pairs).

Each script was seen to fail on bad input. ``make deep-load-count`` failed on an unknown test (no BENCH PASS), on a monitor without the ``k_low_q`` binding (29 groups, 30 expected) and on a missing monitor. ``rank_groups.py`` exited 1 on a damaged line of counts (``2540;40,39``), on a power table without ``u_decompose.k_low_q`` and on a missing file. ``tree_levels.py`` exited 1 on copies of 1.6's DEF with a routing point of the port net given four values or a coordinate that is no number, on a power table without ``clkbuf_0_clk_core`` and on a missing DEF. ``hold_loss.py`` exited 1 without writing a table on a missing file, a line cut after its second field, a slack of ``n/a`` and a routed table with no endpoint in common.

Register groups
---------------

The load rate is the load cycles over the edges of the group's own clock, which behind a unit gate are the gate's open cycles. The clock-pin power is the group's internal power in r25's table. The saving is that power times one less the rate, less 0.0021 mW for the new gate (``u_gate_endomorphism.u_icg`` in r25). The top 12 of the 30:

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
     - clock
     - loads per pair
     - load rate
     - clock-pin mW
     - saving mW
   * - ``u_input.flags_q``
     - 256
     - free-running
     - 3.50
     - 0.047
     - 0.360
     - 0.341
   * - ``u_decompose.operand_q``
     - 256
     - ``u_gate_decompose``
     - 2.00
     - 0.031
     - 0.300
     - 0.288
   * - ``u_decompose.result_q``
     - 256
     - ``u_gate_decompose``
     - 1.00
     - 0.016
     - 0.287
     - 0.281
   * - ``u_endomorphism.operand_q``
     - 256
     - ``u_gate_endomorphism``
     - 35.00
     - 0.511
     - 0.365
     - 0.176
   * - ``u_decompose.v2_q``
     - 128
     - ``u_gate_decompose``
     - 1.00
     - 0.016
     - 0.144
     - 0.139
   * - ``u_decompose.k_low_q``
     - 128
     - ``u_gate_decompose``
     - 1.00
     - 0.016
     - 0.143
     - 0.139
   * - ``u_decompose.v1_q``
     - 128
     - ``u_gate_decompose``
     - 1.00
     - 0.016
     - 0.143
     - 0.139
   * - ``u_status_sync.snapshot_q``
     - 107
     - free-running
     - 4.08
     - 0.055
     - 0.149
     - 0.139
   * - ``u_decompose.c2_sum_q``
     - 128
     - ``u_gate_decompose``
     - 17.00
     - 0.268
     - 0.159
     - 0.114
   * - ``u_decompose.c2_carry_q``
     - 128
     - ``u_gate_decompose``
     - 17.00
     - 0.268
     - 0.158
     - 0.114
   * - ``u_decompose.c1_sum_q``
     - 58
     - ``u_gate_decompose``
     - 16.00
     - 0.252
     - 0.072
     - 0.052
   * - ``u_decompose.c1_carry_q``
     - 58
     - ``u_gate_decompose``
     - 16.00
     - 0.252
     - 0.071
     - 0.051

Open cycles of the unit gates in the same run:

.. list-table::
   :header-rows: 1

   * - gate
     - open cycles
     - per pair
   * - ``u_gate_decompose``
     - 2,540
     - 63.5
   * - ``u_gate_endomorphism``
     - 2,740
     - 68.5
   * - ``u_gate_output``
     - 380
     - 9.5

In the wrappers each macro gate opened 2 cycles a pair (X 3) and each read gate 1 (X 2). No holding-register gate opened, since the workload makes no held write.

The groups worth a gate load on few of their clock's edges and are not fed straight from a gated read register. They are ``u_input.flags_q``, which 1.6 widened to 256 flip-flops on the free-running clock and which loads only at the three range checks of a pair, the decomposition's ``result_q``, ``v1_q`` and ``v2_q``, ``u_status_sync.snapshot_q`` and the c2 and c1 registers. With ``u_status_sync.shadow_q`` and the output stage's ``pair_y1_q``, ``pair_y2_q`` and ``pair_digits_q`` below the table, they come to about 1.5 mW by this estimate. The decomposition's ``operand_q`` and ``k_low_q`` and the endomorphism's ``operand_q`` are poor candidates although they rank high, because they are fed straight from the gated read registers of K and X, and a gate there makes a path from one gated branch into another, the case that cost release 1.3 its hold buffers at the macro inputs (Kalix-MFE specification, section Further groups). The endomorphism's operand also loads in 35 of the 68.5 edges a pair of its clock. The output stage's ``stage_x_q``, ``stage_y_q`` and ``stage_d_q`` are fed from the read registers of X, Y and D in the same way, and the registers that load on most or all edges of their clock (both accumulators, the lane stores, ``u_input.stream_q`` and ``u_output.skid_data_q``) gain nothing. The gates of release 1.7 were chosen from this table, as the Kalix-MFE specification sets out in section Release 1.7, power recovery, and r28 lays them out.

Clock tree
----------

``tree_levels.py`` walks the ``clk_core`` network of a final DEF from the port. Level 0 is the port's net, and a buffer or gate driven from level n is at level n + 1. The power is the internal power of the level's buffers and gates plus the switching power of their nets.

.. list-table::
   :header-rows: 1

   * - level
     - buffers and gates, 1.6
     - buffers and gates, 1.3
     - sinks, 1.6
     - sinks, 1.3
     - wire um, 1.6
     - wire um, 1.3
     - mW, 1.6
     - mW, 1.3
   * - 0
     - 0
     - 0
     - 0
     - 0
     - 102.6
     - 4.2
     - 0
     - 0
   * - 1
     - 1
     - 1
     - 0
     - 0
     - 162.1
     - 102.9
     - 0.018
     - 0.014
   * - 2
     - 3
     - 1
     - 0
     - 0
     - 404.5
     - 117.2
     - 0.058
     - 0.018
   * - 3
     - 9
     - 4
     - 0
     - 0
     - 768.0
     - 278.1
     - 0.122
     - 0.057
   * - 4
     - 28
     - 15
     - 0
     - 0
     - 656.5
     - 363.4
     - 0.161
     - 0.063
   * - 5
     - 38
     - 23
     - 5
     - 2
     - 1,626.9
     - 1,909.3
     - 0.180
     - 0.132
   * - 6
     - 66
     - 81
     - 0
     - 985
     - 3,694.1
     - 4,352.6
     - 0.419
     - 0.651
   * - 7
     - 402
     - 359
     - 9,935
     - 9,046
     - 11,924.9
     - 9,488.0
     - 2.778
     - 2.058
   * - 8
     - 30
     - 0
     - 409
     - 0
     - 645.9
     - 0
     - 0.114
     - 0
   * - all
     - 577
     - 484
     - 10,349
     - 10,033
     - 19,985.4
     - 16,615.7
     - 3.849
     - 2.993

Both trees hold the 18 clock gates. Release 1.6 has 559 buffers against 466, one more level, 3,370 um more wire and 0.86 mW more power, about half of the 1.75 mW between the two releases. Its root buffer stands about 97 um north of the ``clk_core`` pin, so the port's net alone is 102.6 um long against 4.2 um.

Leaves and sink density, with each release's final SPEF for the wire capacitance:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.3
   * - leaf nets, of them on the free-running tree
     - 431, 62
     - 402, 28
   * - sinks per leaf, median and maximum
     - 27, 30
     - 29, 30
   * - leaf half-perimeter um, median and 90th percentile
     - 14.0, 26.6
     - 12.9, 22.8
   * - leaf wire per sink, um
     - 1.18
     - 1.07
   * - extracted leaf wire capacitance, fF per um
     - 0.1589
     - 0.1633
   * - flip-flops on the ``clk_core`` tree
     - 10,344
     - 10,028
   * - standard-cell rows, um²
     - 25,480.6
     - 20,026.4
   * - sink density, flip-flops per um² of rows
     - 0.406
     - 0.501

No leaf also drives a buffer or a gate. The rows of both DEFs stop at the macro halos, and the soft blockages of the pin channels are counted as rows.

In release 1.6's SS Liberty (LVT, 0.63 V, 100 C), with 50 ps at its input, ``BUFx12_ASAP7_75t_L`` reaches the 50 ps slew limit on the rise table at 23.04 + 23.04 × (50 − 33.38) / (56.45 − 33.38) = 39.64 fF, and on the fall table only at 51.51 fF. With the 0.462 fF clock pin of ``SDFHx1_ASAP7_75t_L`` that load is 85.8 flip-flops without wire, 249 um of wire at 0.1589 fF per um without flip-flops, or 60.9 flip-flops with 1.6's 1.18 um of leaf wire each (39.64 / 0.650), while a leaf of today's 30 sinks loads 19.5 fF. The wire's resistance is not counted.

Hold loss by endpoint group
---------------------------

Release 1.6 took 1,950 hold buffers. 773 were in place after the tree stage (margin 5 ps), 1,949 after the repair on the global routes (margin 15 ps, 1,128 of them new there) and 1,950 after the routed repair (8 ps). The 15 ps margin was set in r06 from the worst endpoint's loss. Release 1.7 aims at 1,600 buffers at most, 550 of them register to register.

Loss in ps in func at FF over the endpoints under 80 ps (21,215 in all), with the 99th percentile at FF over func and shift together for the endpoints under 40 ps on the global routes, and the margin that it gives:

.. list-table::
   :header-rows: 1

   * - group
     - median
     - 90th pct.
     - 99th pct.
     - largest
     - 99th pct. under 40 ps
     - margin, ps
   * - SRAM inputs
     - +1.2
     - +8.3
     - +12.5
     - +15.9
     - +5.0
     - 5
   * - SRAM wrapper registers
     - +0.5
     - +10.9
     - +21.0
     - +26.1
     - +10.2
     - 11
   * - input ports
     - −2.0
     - +6.7
     - +8.7
     - +10.7
     - +10.7
     - 11
   * - multiplier accumulators
     - −0.1
     - +1.2
     - +7.3
     - +8.5
     - +3.0
     - 3
   * - multiplier operand and digit shift
     - −1.2
     - +1.0
     - +3.8
     - +10.6
     - +2.2
     - 3
   * - other registers, output
     - 0.0
     - +1.5
     - +3.2
     - +7.3
     - +3.2
     - 4
   * - other registers, decompose
     - −0.2
     - +0.9
     - +2.0
     - +2.5
     - +1.7
     - 2
   * - other registers, input
     - 0.0
     - +0.4
     - +2.9
     - +11.4
     - +0.6
     - 1
   * - other registers, sequencer, regs, status_sync, endomorphism
     - 0.0 to +0.2
     - +0.6 to +0.9
     - +1.1 to +2.8
     - +3.6
     - +2.6, +1.1, +0.8, +0.9
     - 3, 2, 1, 1
   * - output ports
     - −7.9
     - −4.1
     - +0.5
     - +1.4
     - −4.3
     - 0
   * - scan links
     - −0.1
     - +0.9
     - +3.5
     - +20.2
     - +3.2
     - 4
   * - all
     - −0.1
     - +1.9
     - +11.8
     - +26.1
     -
     -

The four other registers in the wrappers, one each in D, E, K and X, gain 1.2 to 5.8 ps and take no margin. Shift at FF reads the same but for the input ports, where the paths from the nine ``scan_in`` ports lose up to 26.2 ps (290 endpoints, 99th percentile +19.4 ps).

Each margin is the 99th percentile rounded up to whole ps with nothing added, and a negative figure gives 0 ps. We take the 99th percentile because a group's largest loss is set by one or two endpoints. The scan links lose 20.2 ps at most against 3.5 ps at the 99th percentile, and a margin of 21 ps would put about 6,200 of the 10,406 links under the global-route repair against 11 at 4 ps. The window of 40 ps keeps out the long-wire endpoints, whose larger slack covers their larger loss, and no endpoint with 40 ps or more on the global routes came out of routing under 19.5 ps. Taken over all endpoints, the margins of the SRAM wrapper registers and the input ports would be 21 and 16 ps, above today's 15 ps.

On 1.6's tables these margins would pad 239 endpoints on the global routes instead of 1,154, and the layout would take about 1,130 to 1,300 hold buffers, 370 to 505 of them register to register, with the tree stage as it is. Every margin but those of the SRAM wrapper registers and the input ports lies under the routed repair's 8 ps, so that repair must pad again the endpoints that routing takes under it. We expect 70 to 240 of them, against four in 1.6.

D's read register
-----------------

In 1.6 ``u_output.stage_d_q`` took 178 hold buffers on its D inputs against 44 in release 1.3, although D's read register lies further from it (9.5 against 4.5 um, r24). We reported the hold path of each of the 256 bits at FF with both clock paths expanded, on the tree stage's ``cts.def``, on the global routes and on the final layout. The path is built alike in both releases, ``SDFHx1_ASAP7_75t_L`` into ``SDFHx1_ASAP7_75t_L`` through one ``OAI22x1`` for 253 bits in 1.6 and 240 in 1.3, and the longer wire shows only on QN, which adds 2.0 ps of clock to QN and helps hold. The buffers come from the tree, not from the placement. On the global routes D's read gate takes its clock at 145.4 ps (1.3: 103.0) and its subtree reaches the read register 39.4 ps later (54.9), while the output gate takes its clock at 77.7 ps (58.4) and reaches ``stage_d`` 124.7 ps later (111.2). The two clock paths also part at ``clkbuf_0_clk_core`` in 1.6, where 1.3 shares ``clkbuf_leaf_0_clk_core`` as well.

Medians over the 256 paths in func at FF, in ps, as timed for hold with the early and late derates:

.. list-table::
   :header-rows: 1

   * - figure
     - tree, 1.6
     - tree, 1.3
     - global routes, 1.6
     - global routes, 1.3
     - final, 1.6
     - final, 1.3
   * - clock at the read register
     - 181.8
     - 155.7
     - 194.1
     - 173.7
     - 164.6
     - 153.4
   * - clock at ``stage_d``
     - 206.8
     - 177.8
     - 217.1
     - 190.4
     - 187.5
     - 175.3
   * - capture less launch
     - 25.1
     - 21.5
     - 23.0
     - 16.2
     - 23.1
     - 20.5
   * - reconvergence credit
     - 4.8
     - 6.2
     - 5.2
     - 6.6
     - 4.0
     - 5.5
   * - clock to QN
     - 37.0
     - 35.0
     - 37.5
     - 35.1
     - 37.2
     - 35.0
   * - slack without hold buffers
     - 9.4
     - 11.7
     - 11.4
     - 18.3
     - 9.9
     - 12.9

The data delay after QN (5.7 to 6.2 ps) and the library hold time (5.8 to 6.1 ps, with 8.0 ps of uncertainty) are the same in both releases. Before the global-route repair 167 of the 256 endpoints were under its 15 ps margin in 1.6, the worst at 7.6 ps, against 44 in 1.3, the worst at 12.7 ps. Between the global routes and the routed layout the pair loses +1.4 ps at the median and +3.6 ps at the 99th percentile, inside the output stage's margin of 4 ps.

Not done in this run
--------------------

- No gate was added, and no layout or power run was made with one. The savings count the flip-flops' internal power alone. That power also holds the D pins' share, which a gate does not save, and the leaf buffers below a new gate and the hold buffers that it may cost are left out. The new gate's own branch of the tree is not costed.
- The load counts come from the RTL in the simulator, not from the sign-off's activity run, which runs the same bench and seed in Verilator. The two agree in the bench's own figures only.
- The tree table covers ``clk_core`` alone, and level 0 carries no power because the port's net has no driver in the power table. OpenROAD's wire length of 1.3's tree is 0.16% above the script's sum, and the difference was not traced.
- The leaf figures assume 50 ps at the buffer's input and no wire resistance, at SS with LVT cells. The sign-off's slew limit of 60 ps at TT was not read against them.
- No layout was run with the margins above, so the buffer counts are estimates. The flow has one margin for the global-route repair (``HOLD_MARGIN_GLOBAL_ROUTE``), and a margin per group was not tried.
- The margins are taken at FF. At SS 52 endpoint lines are under 40 ps on the global routes, among them the ``scan_in`` paths in shift, which lose up to 24.0 ps, and 12 scan links at up to 9.4 ps.
- The tree stage's margin (5 ps) was left as it is, and moving D's read gate on the tree was not tried.
- The sign-off was not run, and no layout of 1.6 or 1.3 was changed.
