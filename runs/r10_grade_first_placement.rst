r10, speed grade 1333: first synthesis and placement at 750 ps
==============================================================

The unchanged RTL of release 1.1 (``rtl/`` with ``eco/counter_clear.patch``) was synthesized with ``clk_core`` at 750 ps and taken through the scan swap, the 1.0 floorplan, slices and grid, global placement, scan stitching and repair (``make grade-record``, the settings of commit e3c3140, 4 threads). The constraints are ``constraints/kalix_mfe_1333_func.sdc``: the 1.0 functional constraints with ``core_period`` set to 750, so the port budgets stay in ns and the bound on paths between the clocks becomes 750 ps. Scan flip-flops, the three clock gates, 5% OCV and the 27 ps of uncertainty are in from the start.

Synthesis
---------

Synthesis at 750 ps gave 43,165 cells (6,661.4 um²), 658 fewer than the 1.0 netlist at 888.889 ps, with 2,897 SLVT cells (6.7%) against 1,867. It estimates ideal clocks and fan-out wires, and its worst paths by unit were:

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ps)
     - worst endpoint
   * - u_output
     - −55.7
     - ``stream_q[3]``
   * - u_status_sync
     - −46.5
     - ``snapshot_q[1]``
   * - u_sequencer
     - −45.8
     - ``pairs_in_q[31]``
   * - u_endomorphism
     - −43.4
     - ``operand_q[237]``
   * - u_decompose
     - −29.7
     - ``v2_q[127]``
   * - u_input
     - +59.6
     - ``above_p_q[1]``
   * - in_ready
     - +199.0
     -

In r01 the 1.0 netlist was estimated at −34.5 ps at 888.889 ps and placed at +86.9 ps, so the estimate reads about 120 ps worse than placement.

Placement
---------

The scan netlist has 7,403.7 um² of cells, 52.96% of the 1.0 core with the macros, so the floorplan check holds the outline. The placed layout has 46,980 cells and meets 750 ps with ideal clocks::

    global placement: WNS -67.1 ps, TNS -3781.1 ps
    after design repair: WNS -129.4 ps, TNS -4368.4 ps
    placed: WNS 43.0 ps, TNS 0.0 ps

The record (``flow/timing_record.tcl``) lists every setup endpoint under 0 ps by class and unit, and the cells on the worst path of each endpoint within 50 ps of the clock::

    placed: 0 class and unit pairs with endpoints under 0 ps, 4 endpoints within 50 ps

    endpoint unit      near cells
    u_decompose                21
    u_input                    19
    u_output                   18
    all                        58 of 46980 cells, 0.1%; the SLVT cap of 25% is 11745 cells

No endpoint fails, so no class needs the RTL changes of the plan, and the 58 cells near the clock are far below the SLVT cap. The four near endpoints are ``u_output.pair_digits_q[63]`` (+43.0 ps), the phase-4 result ``u_decompose.result_q[254]`` (+46.7 ps) and the input range compares ``u_input.above_p_q[2]`` and ``above_r_q[2]`` (+49.9 ps). The counters, the endomorphism's loop and the decomposition loop follow at +52 to +60 ps.

The same placed layout by path class of the budget (``flow/class_slack.tcl``, part of ``make grade-record``)::

    class                                       endpoints   worst ps  worst endpoint
    phase-4 sign-magnitude step                         0       46.7  u_decompose.result_q[254]$_DFFE_PP_/D
    phase-4 three-term sum                              0       53.0  u_decompose.v1_q[95]$_DFFE_PP_/D
    decomposition loop                                  0       58.6  u_decompose.acc_sum_q[23]$_DFF_P_/D
    endomorphism operand and final addition             0       57.1  u_endomorphism.operand_q[168]$_DFFE_PP_/D
    endomorphism loop                                   0       56.9  u_endomorphism.acc_sum_q[127]$_DFF_P_/D
    counters                                            0       52.7  u_sequencer.pairs_in_q[31]$_DFFE_PP_/D
    output stage                                        0       43.0  u_output.pair_digits_q[63]$_DFFE_PP_/D
    east stall, out_ready                               0       79.5  u_input.ready_q$_DFF_P_/D
    west inputs                                         0       88.8  u_input.ready_q$_DFF_P_/D
    rst_core_n                                          0      153.0  core_reset$_DFF_P_/D
    in_ready                                            0      106.2  in_ready
    east outputs                                        0      115.4  out_valid
    scan outputs                                        0       79.7  scan_out[0]

Placement times the clocks as ideal, and the port budgets follow the clock tree, so this record does not show what the tree takes. The first routed layout (r11) is therefore the test of the decision: the RTL changes are left out unless the tree or the routes show a path that repair cannot close.

Not run here: routing, the sign-off command and the bench.
