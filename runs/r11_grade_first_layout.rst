r11, speed grade 1333: first routed layouts
===========================================

The placed layout of r10 was taken through the clock tree, the global routes, detailed routing, the repair after routing, fill, extraction and GDS with the settings of release 1.0 (``make grade-layout``, 4 threads). The first layout closed timing but failed the floorplan check. Two changes to the scan stitching followed, and the third layout passed every layout check. All three were built from the same netlist.

First layout: a synchronizer's stages in two chains
---------------------------------------------------

Setup at SS was +22.0 ps in the flow's final timing, and hold at FF +8.2 ps. The sign-off's own timing on that layout (``signoff run signoff/kalix_mfe_1333.toml --only slack,electrical,clocks``) agreed::

    PASS  electrical   13 of 13 items passed, 256 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  clocks       16 of 16 items passed, 586 s
    figures: period_ns=0.75 setup_slack_ns=0.016956 hold_slack_ns=0.007925

The floorplan check of the routed layout failed::

    FAIL: u_status_sync.u_sync_enable.meta_q$_SDFF_PP0_ feeds one flop (u_decompose.lane0_digits_q[156]$_DFF_P_, u_status_sync.u_sync_enable.sync_q$_SDFF_PP0_)

The stitching cuts the clock leaves into eight bands of equal size from north to south, and keeps each synchronizer's second stage right behind its first only within one chain. In this layout the band boundary between chains 0 and 1 fell between the two stages of the enable synchronizer, so the first stage's output also fed the next flop of its chain. In 1.0 no boundary fell there, so the rule was never exercised.

Second layout: the chains out of balance
----------------------------------------

The stitching now moves such a first stage into its second stage's chain, just ahead of it. The floorplan check then failed on chain length::

    FAIL: core chains balanced: 1251, 1254, 1253, 1253, 1253, 1253, 1253, 1253 flops

Third layout
------------

The flop at the near end of the receiving chain now moves the other way, so that every chain keeps its length. The layout passed the placed and routed slice and floorplan checks, with chains of 1,252 and 1,253 flops and the ``clk_fab`` chain of 151. A second build from the same netlist, run later by the equivalence rule, gave the same final DEF byte for byte (SHA-256 ``e116ff4a...``). The release 1.0 layout, rebuilt with the changed stitching, is byte for byte that of r08 (``e2134318...``), since no band boundary parts a synchronizer there.

.. list-table::
   :header-rows: 1

   * - point, third layout
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
   * - placed, ideal clocks
     - +43.0
     - not timed
     - 46,980
   * - clock tree, before repair
     - −132.8
     - −34.4
     - 48,048
   * - clock tree, after setup and hold repair
     - +7.5
     - +5.2
     - 48,751
   * - global routes, after repair
     - −20.1
     - +15.0
     - 49,945
   * - routed, repaired and filled
     - +16.7
     - +8.2
     - 49,945

The worst path after the tree was the core reset into the ``clk_fab`` synchronizer of the core reset flag, which the bound of one ``clk_core`` period between the clocks now limits to 750 ps, and then the scan outputs and the endomorphism's operand loop. Repair after the tree closed them by resizing (7,220 cells) and 368 buffers. Hold repair added 1,642 buffers over the three stages (1.0: 1,264), most on the input ports (446), the output stage registers (548) and the scan links (379).

By path class on the third layout, with its extracted wires and the clock tree (``make grade-classes``)::

    class                                       endpoints   worst ps  worst endpoint
    phase-4 sign-magnitude step                         0       90.6  u_decompose.result_q[102]$_DFFE_PP_/D
    phase-4 three-term sum                              0       66.4  u_decompose.v2_q[122]$_DFFE_PP_/D
    decomposition loop                                  0       46.0  u_decompose.acc_sum_q[170]$_DFF_P_/D
    endomorphism operand and final addition             0       64.3  u_endomorphism.operand_q[231]$_DFFE_PP_/D
    endomorphism loop                                   0       56.6  u_endomorphism.partial_sum_q[29]$_DFF_P_/D
    counters                                            0       77.9  u_sequencer.pairs_in_q[31]$_DFFE_PP_/D
    output stage                                        0       16.7  u_output.stage_y_zero_q$_DFFE_PP_/D
    east stall, out_ready                               0       67.8  u_input.ready_q$_DFF_P_/D
    west inputs                                         0       71.9  u_input.ready_q$_DFF_P_/D
    rst_core_n                                          0        8.6  u_status_sync.u_sync_core_reset.meta_q$_SDFF_PP0_/D
    in_ready                                            0      121.5  in_ready
    east outputs                                        0      118.1  out_valid
    scan outputs                                        0       72.3  scan_out[2]

This table times the layout at SS alone and reads the crossing from ``rst_core_n`` to the ``clk_fab`` synchronizer at +8.6 ps. The sign-off reads the same path at +17.1 ps (r12), its worst, and the flow's final timing, which loads both corners, puts its worst at the output stage (+16.7 ps). The table is a guide to the classes, and the sign-off's figure stands.

Own scripts on the third layout, all passed:

- equivalence of the synthesized, placed and final netlists with the grade's RTL (``make grade-equiv-synth``, ``grade-equiv-placed``, ``grade-equiv-final``),
- scan shift through all nine chains (``make grade-check-scan``), with chain 8 shifting 151 flops,
- SLVT at 11.93% of the standard cells (``make grade-check-vt``),
- the timing models against the block, 42 comparisons within 10 ps, the largest 3.1 ps on ``rst_core_n`` to the ``clk_fab`` synchronizer (``make grade-check-models``),
- the four-state reset check at 750 ps on the grade's RTL (``make grade-xcheck``).

The placed timing and this routed result called for no RTL change, so the grade's RTL is release 1.1's. Not run here: the bench, the whole sign-off and the DRC deck.
