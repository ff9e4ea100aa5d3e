r06, hold fixed at its causes at the frozen outline
====================================================

r05 passed sign-off with 4,270 hold buffers, 8% of the placed cells and above the plan's 3,000 to 4,000, and with only +3.7 ps of hold at FF. Repair had run with one margin of 15 ps at the clock tree and on the global routes, and nothing repaired what detailed routing took. r06 finds where the buffers went, fixes the largest causes, and adds a repair stage after routing. The outline stays as frozen, now given as coordinates in the settings.

Where the buffers went
----------------------

Each hold buffer of the r05 layout was followed to the endpoint that it feeds, and the endpoint put in a group. Two thirds sat on scan links.

.. list-table::
   :header-rows: 1

   * - endpoint group
     - r05
     - r06, clock tree
     - r06, global route
     - r06, after routing
     - r06, total
   * - scan links (QN to SI)
     - 2,771
     - 33
     - 283
     - 9
     - 325
   * - input ports (``in_data``)
     - 774
     - 515
     - 14
     - 0
     - 529
   * - output stage registers (from the SRAM read registers)
     - 238
     - 24
     - 63
     - 222
     - 309
   * - SRAM inputs
     - 130
     - 0
     - 16
     - 14
     - 30
   * - SRAM wrapper registers
     - 127
     - 0
     - 20
     - 0
     - 20
   * - multiplier operand and digit shift
     - 67
     - 4
     - 26
     - 12
     - 42
   * - other registers
     - 163
     - 1
     - 3
     - 5
     - 9
   * - all
     - 4,270
     - 577
     - 425
     - 262
     - 1,264

The stage columns count the buffers that each stage added, by the group of their load at that stage.

Every endpoint under a margin in the functional mode was under it in the shift mode too, at the same slack, because the repair times the shift mode with ``scan_en`` free and the SI pins are timed in both modes. All groups but the input ports are bound at FF. The input ports are bound at SS, where the west stream registers are clocked about 40 ps after the mean arrival from which their budget counts, against 25 ps at FF. Each stage's log gives the count and worst slack of the endpoints under its margin by scene, and ``hold_buffers.csv`` in each stage's folder names every buffer, its source, its load and its group.

Causes and fixes
----------------

*Scan links.* The chains were stitched by location before the tree existed. In r05, 2,996 of the 10,161 links joined flip-flops on different clock leaves, and those links took 2,735 buffers, against 174 on the 7,086 links inside one leaf. A QN to SI link takes about 30 ps at FF, which meets hold by itself under one leaf, since the reconvergence credit removes the common tree, but not across leaves that are 20 to 40 ps apart. The chains are now stitched again right after the tree: each keeps its ports, its clock and its band of the die, takes whole leaves in serpentine order and runs through each leaf in serpentine order. 9,788 of 10,161 links now share a leaf, and the scan links take 325 buffers.

*One margin everywhere.* The repair also padded endpoints that already met the margin: after routing it found 4 endpoints under 8 ps and still added 1,074 buffers. Every stage now pads only the endpoints under its margin, and the margins are set from what the next stage was seen to take from the worst endpoint: 5 ps at the tree (the worst slack fell 14 to 17 ps onto the global routes, which repair again), 15 ps on the global routes (the worst fell up to 17 ps onto the routed and extracted layout), and 8 ps after routing (the final 6 ps plus 2 ps for the nets that the repair routes again).

*Nothing after routing.* A new stage after detailed routing times the routed layout, repairs hold among the locked cells, destroys the wires of every net whose pins changed, routes them again incrementally, and then fills. In r06 it padded 510 endpoints with 262 buffers, routed 524 nets again in 12 s, and left no router violation. The final timing stage now fails when hold at FF is under 6 ps.

*Two extractions.* The first trial of that stage extracted the router's database in its own session and found every endpoint above 7.5 ps, while the final timing stage, which extracts the DEF as the sign-off does, found 5.2 ps on an SRAM input. The database's extraction gave the clock nets about a fifth less resistance (4.14 kOhm against 4.92 kOhm on ``clknet_2_2_0_clk_core``) at the same capacitance. The stage now reads the extraction of the routed DEF, made in a session of its own. The sign-off's extraction also gives the cut layers the platform's via resistances, which ours lacked: with them, hold at FF on the same layout read 7.4 ps instead of 8.1 ps, and the sign-off read 6.2 ps. Both of our extractions now set them first.

*Clock trunks.* After the restitching, the endpoints that routing moved most were the SRAM read registers feeding the output stage across two branches of the tree, and the repair after routing takes them. A non-default rule or a fixed layer for the trunks was not tried in this run.

*Input ports.* The west stream registers are clocked late against the mean, so each ``in_data`` bit needs about two delay cells. Clocking them earlier would move the same need onto their 256-bit paths into the SRAM wrappers. They stay as they are, and the specification states the cause.

The outline is now given as die and core coordinates (``DIE_AREA``, ``CORE_AREA``), and the floorplan check reports the netlist's utilization inside it: 53.02%, within the stated 0.5 point.

First sign-off run
------------------

The first clean-checkout ``make signoff`` of these changes (commit 4bcb7e0) failed. The sign-off command found 11 registers and one macro input of the final netlist whose next state differs from the RTL, and the bench failed on the final netlist in every run::

    FAIL  rtl          4 of 6 items passed, 442 s
            fail registers: 11 of 10170 registers' next states differ from the RTL: u_decompose.result_q[15],
            u_endomorphism.acc_carry_q[251], u_endomorphism.acc_carry_q[252], ... and 6 more
    FAIL  gatesim      9 of 18 items passed, 535 s

The restitching looked for the pin that carries each chain's last QN to its ``scan_out`` by walking back from the port through buffers. Placement repair had put slew buffers between some last flip-flops and their ports, and one of them also drove the flip-flop's functional loads. The walk went through it, so its input moved to the new last flip-flop of the chain, and the logic behind it read the wrong register. The walk now stops at a buffer whose output drives anything besides the way to the port. The run was stopped there, and ``make equiv-final`` was added to ``make signoff``: the equivalence checker proves the final netlist against the RTL with ``scan_en`` held low. It reported the broken netlist as not equivalent and proves the repaired one.

Results
-------

The figures are those of the flow at the commit that set the via resistances. The sign-off figures are in the record of the next run.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - hold buffers
     - 4,270
     - 1,264
   * - placed cells (without taps and fillers)
     - 52,399
     - 49,591
   * - setup slack, func at SS, final timing stage
     - +76.3 ps
     - +75.1 ps
   * - hold slack at FF, final timing stage
     - +2.6 ps
     - +8.1 ps
   * - hold slack at SS, final timing stage
     - +15.7 ps
     - +19.1 ps

Unchecked here: the first sign-off run was stopped after the failures above, so its DRC, timing and power figures were not read. A second whole run, of the repaired restitching before the via resistances were set (commit 64d0d91), passed with 29 checks; it read +84.7 ps of setup and +6.2 ps of hold at FF, and its layout was then replaced by the one above.
