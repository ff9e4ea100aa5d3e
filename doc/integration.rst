Kalix-MFE integration notes
===========================

These notes are for the MSM core that instantiates Kalix-MFE eight times. The port behaviour is in the interface document (Kalix-MFE interface), and the physical plan in the specification (Kalix-MFE specification, section Floorplan). Figures below come from run r07, the whole sign-off of the layout, unless another run is named.

Placement in the MSM core
-------------------------

The macro is 140.076 um wide and 210.114 um tall, and is meant to stand in a west-to-east row of the core's blocks. The loader abuts its west edge, where ``in_data`` runs in bit order from bit 0 at the north to bit 255 at the south, with ``in_valid`` and ``in_ready`` between bits 127 and 128. The bucket engine abuts its east edge, where ``out_data`` and ``out_digits`` run in the same order, bit i of both in slice i, with ``out_valid`` and ``out_ready`` between bits 127 and 128. The AHB-Lite pins are on the north edge, and the clocks, resets and scan pins on the south edge. Pins are on M4 and M6 on the west and east edges and on M5 and M7 on the north and south edges.

Abstract and blockages
----------------------

The LEF abstract (``views/kalix_mfe.lef``) has the outline, 690 signal pins, and the supply pins ``VDD`` and ``VSS`` as vertical M9 straps 1.6 um wide at a 7.2 um pitch over the full height of the core. It blocks M1 to M8 over the whole block, so the core routes nothing across the macro below M9, and its own M9 straps can cross it between the block's straps.

Power
-----

The block's grid has M1 and M2 rails, M8 straps running east to west and M9 straps running north to south. The core connects its M9 grid to the block's M9 straps, or lands its own straps on them. The block takes 57.6 mW at 1.125 GHz on the sustained workload, of which 35.8 mW are the five macros at 4 mW each plus their Liberty power, so the figure is an estimate.

The specification allows 3% of static drop on each rail for the whole chip. The block's own drop, fed evenly at every M9 strap, is 0.73% on VDD (5.1 mV) and 0.64% on VSS. The drops of the levels add, so the core's grid must keep its drop up to the block's M9 straps within 3% less the block's share, 2.2% on each rail.

Timing models
-------------

The views hold a timing model of each mode at each corner: ``kalix_mfe_ss.lib`` and ``kalix_mfe_ff.lib`` for functional use, and ``kalix_mfe_shift_ss.lib`` and ``kalix_mfe_shift_ff.lib`` for scan shift. SS is 0.63 V and 100 C, and FF is the kit's fast corner. Each was written on the final layout with its extracted wires, in a session with only its own corner loaded, from the mode's constraints without ``set_driving_cell``. Their arcs carry the block's clock insertion. The clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the insertion itself: about 224 to 287 ps on ``clk_core`` and 146 to 153 ps on ``clk_fab`` at SS, and 137 to 178 ps and 94 to 100 ps at FF, for the sharpest clock edge.

The port budgets of the specification count from the mean clock arrival at the block's own registers, not from the clock pin. The hand-off constraints (``kalix_mfe_func.sdc``, ``kalix_mfe_shift.sdc``) name the register nearest that mean as the reference of every port delay. Its arrival is:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, early and late
     - FF, early and late
   * - ``clk_core``
     - 250.8 and 287.0 ps
     - 150.3 and 172.7 ps
   * - ``clk_fab``
     - 146.3 and 167.9 ps
     - 93.7 and 107.3 ps

To time the block from its model, the core adds this arrival to the time at which its tree reaches the block's clock pin, and applies the budgets of the specification from there: the loader's data must reach ``in_data`` within 400 ps of that point, and ``out_data`` is valid 355 ps before the next one. The path from ``rst_core_n`` to the ``clk_fab`` synchronizer is asynchronous and is bounded by one ``clk_core`` period without clock latency. The model's setup arc on that path includes the ``clk_fab`` insertion, so the core must take the model's ``clk_fab`` insertion off that path's slack where it bounds it.

``make check-models`` times the block on its final layout and each model in a harness with the same budgets, drivers (``BUFx4_ASAP7_75t_L``) and loads (10 fF), one mode and one corner a session, and compares the worst slack of each interface group. In r07 the 42 comparisons agreed within 7.5 ps, against a tolerance of 10 ps, and the table is in ``build/kalix_mfe/checks/models/comparison.txt``. Every group but one agrees within 1 ps. The models read the hold of ``rst_fab_n`` 5.2 to 6.6 ps better than the block and its setup 5.9 to 7.5 ps worse, and the cause was not found, so the core should keep 7 ps more hold on ``rst_fab_n`` when it times with the models. The models leave out:

- the credit for the clock tree that a port register shares with the reference register, up to 15 ps on ``in_ready`` and the AHB-Lite outputs, so the models are pessimistic there,
- the macros' timing, which rests on the SRAM's single Liberty view with a 10% derate each way; no boundary path goes through a macro,
- crosstalk, which no run of this project analysed.

Hold inside a block has been seen to read 4 to 6 ps worse when timed flat at the top than alone, so the block keeps 6 ps of hold at FF after routing (specification, section Hold). The core should still time the block flat with its netlist and SPEF before tape-out.

Clocks and resets
-----------------

- ``clk_core`` is 1.125 GHz and ``clk_fab`` 400 MHz, asynchronous. Setup is signed off at SS with 27 ps of uncertainty on ``clk_core`` and 75 ps on ``clk_fab``, and hold at SS and FF with 8 ps.
- ``rst_core_n`` must be shared with the loader, because the west stream has no first-beat marker and the block restarts its beat count at k after every core reset. A loader that is reset alone misframes every later pair.
- ``rst_fab_n`` is the HRESETn of the whole AHB-Lite segment. The master must be reset with it and hold ``ahb_htrans`` at IDLE while it is low.
- The least lengths are 16 ``clk_core`` cycles (14.2 ns) for ``rst_core_n`` and 4 ``clk_fab`` cycles (10 ns) for ``rst_fab_n``. Both are synchronous to their own clock and meet the same budgets as the interface beside them.

The bucket engine
-----------------

With the east side ready, beat 0 of every pair leaves exactly L = 80 cycles after the pair's y beat, so the bucket engine can schedule its conflicts on that arrival. A pair that a core reset cuts ends before beat 3. The beat index in ``out_digits[66:65]`` starts again at 0 after the reset, and the bucket engine must drop the incomplete pair. A pair with ``out_digits[67]`` set came from an input out of range (k ≥ r, x ≥ p or y ≥ p), and its results have no meaning for the curve.

Scan
----

Nine chains: 0 to 7 on ``clk_core``, 8 on ``clk_fab``. In shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at up to 100 MHz, with 3 ns budgets on every port. The hand-off SDC of the shift mode holds ``scan_en`` at 1 on the loads of its buffer tree inside the block, not on the port, and leaves the SE pins of the clock gates free, because a timer that reads an integrated clock gate's SE pin held at 1 passes no edge through the gate and leaves the flip-flops behind it, most of the block's, untimed. ``scan_en`` takes a 3 ns budget like the other ports, which times the gates' test enables. Time the block flat in shift from that SDC, not from one that holds the port. Every scan flip-flop of ASAP7 has only an inverting output, so the data inverts at each stage of a chain. The core chains hold 1,252 or 1,253 flip-flops and chain 8 holds 147. ``views/kalix_mfe_scan_chains.csv`` gives each chain's clock, length, inversion count, ports and end flip-flops, and ``make check-scan`` shifts a pattern through all nine chains of the final netlist.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make rule
   * - GDS
     - ``build/kalix_mfe/handoff/kalix_mfe.gds`` (not committed)
     - ``make handoff``
   * - netlist and SPEF at SS and FF
     - ``build/kalix_mfe/handoff/kalix_mfe.v``, ``kalix_mfe_ss.spef``, ``kalix_mfe_ff.spef`` (not committed)
     - ``make handoff``
   * - LEF abstract
     - ``views/kalix_mfe.lef``
     - ``make handoff``, copied by ``make views``
   * - timing models
     - ``views/kalix_mfe_ss.lib``, ``kalix_mfe_ff.lib``, ``kalix_mfe_shift_ss.lib``, ``kalix_mfe_shift_ff.lib``
     - ``make handoff``, copied by ``make views``
   * - constraints of each mode
     - ``views/kalix_mfe_func.sdc``, ``kalix_mfe_shift.sdc``
     - ``make handoff``, copied by ``make views``
   * - pin order
     - ``views/kalix_mfe_pins.csv``
     - ``make handoff``, copied by ``make views``
   * - scan chains
     - ``views/kalix_mfe_scan_chains.csv``
     - ``make handoff``, copied by ``make views``

``make signoff`` writes the views again and the sign-off command compares them with the committed copies, so a committed view that falls behind the layout fails sign-off.

Release 1.1
-----------

Release 1.1 adds the counter clear, CTRL[1] (Kalix-MFE interface, section Counter clear). It was carried onto the release 1.0 layout as an ECO, so the outline, the pins and their order, the place of every cell of release 1.0 and the clock tree are those of 1.0, apart from the four new ``clk_fab`` flip-flops on existing clock leaves. At the boundary, ``ahb_hwdata[1]`` is now read, and the timing models have arcs for it.

For an exact count per batch, firmware does the following.

1. Write CTRL = 0 to end the batch.
2. Wait 110 ns after the write, then poll STATUS until bit 3 (idle) reads 1, and wait 100 ns more, so that the snapshot holds the last pair. The first wait covers the enable's 4 ``clk_core`` cycles, the edge by which LEVEL counts a transfer and the snapshot's 100 ns, so that no STATUS read shows a state from before a last k beat that the old enable let in.
3. Read PAIRS_IN, PAIRS_OUT and RANGE_ERRORS, which are the batch's counts.
4. Write CTRL = 0x3 to clear the counters and start the next batch. Its first pair is counted, because the enable reaches the core only after the clear edge.
5. Poll CTRL until bit 1 reads 0 before reading any count of the new batch.

A clear written while pairs stream loses no event from the counters, but the events between the last read and the clear edge then show in no read.

The views of release 1.1 that differ from those of 1.0 are in ``views/1.1/``: the four timing models, the SDC of each mode (the reference registers of the port budgets moved with the mean clock arrival), and the scan chain table, in which chain 8 now holds 151 flip-flops. The LEF abstract and the pin table are unchanged, and ``make signoff`` holds the views of 1.1 to ``views/kalix_mfe.lef`` and ``views/kalix_mfe_pins.csv``. ``make eco-handoff`` writes them, and ``make eco-views`` copies them. ``make eco-check-models`` times the models of 1.1 against the ECO layout in the same harness as for 1.0, and in run r09 all 42 comparisons agreed within 7.5 ps, the largest again on ``rst_fab_n``. Inside the block, setup slack at SS is +72.8 ps in release 1.1 (84.7 ps in 1.0), and hold is unchanged.

Speed grade 1333
----------------

Speed grade 1333 is the function of release 1.1 implemented again for ``clk_core`` at 1.333 GHz (750 ps), for the MSM core's next revision (Kalix-MFE specification, section Speed grade 1333). It drops into the site of releases 1.0 and 1.1. The outline, the LEF abstract, the pins and their order are those of release 1.0, and every port behaves in cycles as in release 1.1.

The only change for the MSM core is the clock. ``clk_core`` runs at 750 ps, and ``clk_fab`` stays at 400 MHz. The port budgets stay in ns and count from the mean clock arrival as above: 400 ps on the west stream and ``rst_core_n``, 355 ps on the east stream, and 1.25 ns on AHB-Lite and ``rst_fab_n``. The path from ``rst_core_n`` to the ``clk_fab`` synchronizer is bounded by one ``clk_core`` period, now 750 ps.

Both resets keep their least lengths in cycles, which at 750 ps are these:

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - at 750 ps and 400 MHz
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - 12.0 ns
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles
     - 10 ns

The bounds of the counter clear keep their cycles and become shorter in ns (Kalix-MFE interface, section Speed grade 1333):

.. list-table::
   :header-rows: 1

   * - after the write
     - release 1.1
     - speed grade 1333
   * - clear edge
     - 30.7 ns
     - 29.0 ns
   * - enable of the same write reaches the core
     - 44.2 ns
     - 42.0 ns
   * - CTRL[1] reads 0
     - 67.8 ns
     - 65.0 ns

The firmware of release 1.1 and the bucket engine's schedule are unchanged in cycles. Beat 0 of every pair leaves L = 80 ``clk_core`` cycles after its y beat, now 60 ns, and the block takes a y beat at most every 68 cycles, now 51 ns. The firmware sequence for exact counts per batch stands as written, with its waits of 110 ns and 100 ns, and a time-out taken from the bounds of release 1.1 still covers the grade, since every bound is shorter.

The views of the grade are in a folder of their own, ``views/1333/``, beside the views of release 1.0 in ``views/`` and those of release 1.1 in ``views/1.1/``. It holds the four timing models, the SDC of each mode and the scan chain table, all of which follow the grade's own layout. The LEF abstract and the pin table are those of release 1.0, ``views/kalix_mfe.lef`` and ``views/kalix_mfe_pins.csv``, and the grade's sign-off holds its build to them. The GDS, the netlist and the SPEF stay in the grade's build folder and are not committed.

The figures that the core needs from the grade's layout, beside those of the releases:

.. list-table::
   :header-rows: 1

   * - figure
     - released
     - speed grade 1333 (r12)
   * - power on the sustained workload
     - 57.6 mW at 1.125 GHz (r09)
     - 68.5 mW at 1.333 GHz, with 4.74 mW for each SRAM
   * - the block's static drop on VDD and VSS
     - 0.73% and 0.64% (r09)
     - 0.82% and 1.51%
   * - clock insertion of the timing models at SS, sharpest edge
     - 224 to 287 ps on ``clk_core``, 146 to 153 ps on ``clk_fab`` (r07)
     - 167 to 253 ps on ``clk_core``, 140 to 149 ps on ``clk_fab`` (104 to 158 ps and 91 to 98 ps at FF)
   * - timing models against the block
     - 42 comparisons within 7.5 ps (r09)
     - 42 comparisons within 3.1 ps
   * - setup slack inside the block at SS
     - +72.8 ps (r09)
     - +17.1 ps

The core's grid must keep its own drop within 3% less the block's share on each rail, which for the grade is 1.51% on VSS. The grade's clock insertion is lower than that of the releases, so a core that balanced its tree to release 1.0's models must balance it again to the grade's.

Release 1.3
-----------

Release 1.3 is the function of release 1.1 at 1.125 GHz with the SRAM clocks and the SRAM wrappers' holding and read registers gated, for less power (Kalix-MFE specification, section Release 1.3, power). It drops into the site of release 1.0. The outline, the LEF abstract, the pins and their order are those of 1.0, and every port behaves in cycles as in release 1.1. Clocks, resets, port budgets and the firmware sequence for counts per batch are those of release 1.1.

The views of 1.3 are in ``views/1.3/``: the four timing models, the SDC of each mode and the scan chain table, all of which follow its own layout. The LEF abstract and the pin table are ``views/kalix_mfe.lef`` and ``views/kalix_mfe_pins.csv``, and the sign-off of 1.3 holds its build to them. ``make lp-handoff`` writes the views and ``make lp-views`` copies them. The GDS, the netlist and the SPEF stay in ``build/kalix_mfe_lp/`` and are not committed. The layout is new, so the core times and balances its tree to the models of 1.3, not to those of an earlier release.

The core should budget power with the goal of release 1.3, which the signed-off figure is within.

.. list-table::
   :header-rows: 1

   * - power on the sustained workload
     - release 1.1
     - release 1.3, goal
     - release 1.3, signed off
   * - one block
     - 57.6 mW (r12)
     - at most 45.0 mW
     - 37.8 mW (r16)
   * - eight blocks
     - 461 mW
     - at most 360 mW
     - 302 mW

The block's static drop is 0.62% on VDD and 0.67% on VSS (r16).

The core's grid must keep its own static drop within 3% less the block's share on each rail, as for the earlier releases.

Scan needs nothing new from the core. The nine chains keep their ports and clocks, and the scan chain table of 1.3 gives their lengths and end flip-flops. Note that the SRAMs are not clocked while ``scan_en`` is 1, so their contents are kept through a shift, and a capture cycle clocks them as in functional use.

What is an estimate, and what was not checked
---------------------------------------------

- The SRAM is ``fakeram7_64x256`` with one Liberty view for all corners. Its timing carries a 10% derate each way, and its power is the view's figure plus the 4 mW at full rate that the specification counts. Power and IR drop are therefore estimates.
- Static IR drop is computed with the block fed evenly at every M9 strap, not from the core's bumps.
- The kit's DRC deck reads 66 of the die's 330 windows in each draw. Twelve draws on the release 1.0 layout read 226 distinct windows (records of runs r08 and r09). On the release 1.1 layout, nine draws read every window that holds a new cell or a net routed again (record of run r09). On the layout of speed grade 1333, 35 draws read 301 windows, and 29, most over the SRAMs and on the die's south and north rows, have not been read (record of run r13).
- The kit has no LVS deck. The sign-off traces the GDS's metal and vias to the cells' pins and compares every pin with the layout database, but extracts no device. The SRAM's layout is an empty stub, taken as its LEF pins, so nothing inside the macros is checked.
- Crosstalk, electromigration and dynamic IR drop were not analysed.

Release 1.4
-----------

Release 1.4 is release 1.3 laid out again in a die of 125.28 × 187.92 um (23,542.6 um²), 80% of release 1.0's, for an MSM core that gives the block a smaller site (Kalix-MFE specification, section Release 1.4, compact derivative). It does not drop into the site of releases 1.0 to 1.3. The core places it from its own LEF abstract, and the loader and the bucket engine must meet its new pin positions.

What changes for the core:

- The outline is 125.28 um wide and 187.92 um tall, against 140.076 × 210.114 um.
- The core has 688 rows, so the 256 slices are two or three rows tall. The west and east pins sit at the centres of the new slices, in bit order from north to south, with neighbouring centres at least 0.675 um apart.
- K and X lie against the west edge and block M1 to M4 there, so the ``in_data`` pins in front of them and ``in_valid`` are on M6.
- The AHB-Lite pins on the north edge and the clocks, resets and scan pins on the south edge stay in their order, centred on the new width.

.. list-table::
   :header-rows: 1

   * - pins
     - releases 1.0 to 1.3
     - release 1.4
   * - ``in_data[60:0]``, ``in_data[128]``, ``in_data[255:197]``, ``in_ready``
     - west, M4
     - west, M4
   * - ``in_data[127:61]``, ``in_data[196:129]``, ``in_valid``
     - west, M4
     - west, M6
   * - ``out_data``, ``out_valid``, ``out_ready``
     - east, M4
     - east, M4
   * - ``out_digits``
     - east, M6
     - east, M6
   * - AHB-Lite
     - north
     - north, M5, centred on x = 62.64 um
   * - clocks, resets, scan
     - south
     - south, M5, centred on x = 62.64 um

``in_data[196]`` is on M6 because the centre of its slice lies in the halo of X. The pin table of 1.4 gives the layer and position of every pin.

The views of 1.4 are in ``views/1.4/``: the LEF abstract, the pin table, the four timing models, the SDC of each mode and the scan chain table, all of which follow its own layout. ``make compact-handoff`` writes them, ``make compact-views`` copies them, and the sign-off of 1.4 holds its build to them. The GDS, the netlist and the SPEF stay in ``build/kalix_mfe_compact/`` and are not committed. The layout is new, so the core times and balances its tree to the models of 1.4.

What stays is everything at the ports and in the registers (Kalix-MFE interface, section Release 1.4). The port names and directions, the behaviour in cycles with P = 68 and L = 80 for every pair, the port budgets counted from the mean clock arrival at the block's registers, the clocks of 1.125 GHz and 400 MHz, both resets with their least lengths, the register map with CTRL[1] and the firmware sequence for counts per batch are those of release 1.3. So is the power goal, at most 45.0 mW for one block and 360 mW for eight on the sustained workload. The block's grid has the layers and pitches of release 1.0, with its supply pins as vertical M9 straps, and the core connects its M9 grid to them as before. With the power of release 1.3 in 80% of the area, the block's static drop is expected to be about a quarter higher than release 1.3's, and the core must keep its own drop within 3% less the block's share on each rail, as for the earlier releases.

Scan needs nothing new from the core. The nine chains keep their ports and clocks, and the spare flip-flops of the layout are in no chain.

Release 1.5
-----------

Release 1.5 is release 1.4 with STATUS[4], access error, made on the layout of 1.4 in metal alone (Kalix-MFE specification, section Release 1.5, access error). It is a drop-in for the site of 1.4. The LEF abstract, the pins and their order, the outline and the supply pins are those of 1.4, and the timing models have the same form.

The views of 1.5 are in ``views/1.5/``: the LEF abstract and the pin table, which equal those of 1.4, the four timing models, the SDC of each mode and the scan chain table. ``make access-handoff`` writes them. The GDS, the netlist and the SPEF stay in ``build/kalix_mfe_compact_eco/`` and are not committed. The core times the block with the models of 1.5.

Firmware sees one new bit. STATUS[4] is set by every access that gets an ERROR response and cleared by the STATUS read that returns it, and a fabric reset clears it while a core reset does not (Kalix-MFE interface, section Release 1.5). A debugger's read of STATUS clears it too, so a debugger that polls STATUS hides errors from firmware. Everything else at the ports and in the registers is as in release 1.4.

Scan needs nothing new from the core. The flag's flip-flop joins chain 8, which the scan chain table of 1.5 gives with 152 flip-flops and its ports and ends unchanged, and the other chains are those of 1.4. The power and static IR drop figures of 1.5 are in the README.

Release 1.6
-----------

Release 1.6 is release 1.5's function with 256 slots, on five ``fakeram7_256x256`` macros, laid out afresh in a die of 165.78 × 248.67 um (41,224.5 um², 1.40 times release 1.0's) for a prover configuration that stalls the east stream for longer than 64 slots absorb (Kalix-MFE specification, section Release 1.6, deep-buffer derivative). It is a derivative for a new site. It does not drop into the site of any earlier release, and the core places it from its own LEF abstract.

What changes for the core:

- The outline is 165.78 um wide and 248.67 um tall, against 140.076 × 210.114 um for releases 1.0 to 1.3 and 125.28 × 187.92 um for 1.4 and 1.5.
- The core has 913 rows, so the 256 slices are three or four rows tall. The west and east pins sit at the centres of the new slices, in bit order from north to south. Neighbouring west pins are at least 0.89 um apart in the pin table.
- K and X lie against the west edge and block M1 to M4 there, so the ``in_data`` pins in front of them, ``in_valid`` and ``in_ready`` are on M6.
- The AHB-Lite pins on the north edge and the clocks, resets and scan pins on the south edge stay in their order, centred on the new width.
- The buffer holds 256 pairs. ``in_ready`` stays low for a k beat only when 256 pairs are held, so the loader can run for (256 − LEVEL) × 68 cycles of an east stall, 15.5 us from empty, before it is held.
- LEVEL is [8:0] and reads 0 to 256. Firmware that masks LEVEL to 7 bits must take 9.

.. list-table::
   :header-rows: 1

   * - pins
     - release 1.4 and 1.5
     - release 1.6
   * - ``in_data[38:0]``, ``in_data[255:218]``
     - west, M4 or M6
     - west, M4
   * - ``in_data[217:39]``, ``in_valid``, ``in_ready``
     - west, M4 or M6
     - west, M6
   * - ``out_data``, ``out_valid``, ``out_ready``
     - east, M4
     - east, M4
   * - ``out_digits``
     - east, M6
     - east, M6
   * - AHB-Lite
     - north, M5, centred on x = 62.64 um
     - north, M5, centred on x = 82.89 um
   * - clocks, resets, scan
     - south, M5, centred on x = 62.64 um
     - south, M5, centred on x = 82.89 um

The pin table of 1.6 gives the layer and position of every pin. The views of 1.6 are in ``views/1.6/``: the LEF abstract, the pin table, the four timing models, the SDC of each mode and the scan chain table, all of which follow its own layout. ``make deep-handoff`` writes them, ``make deep-views`` copies them, and the sign-off of 1.6 holds its build to them. The GDS, the netlist and the SPEF stay in ``build/kalix_mfe_deep/`` and are not committed. The layout is new, so the core times and balances its tree to the models of 1.6.

What stays is everything else at the ports and in the registers. The port names and directions, the behaviour in cycles with P = 68 and L = 80 for every pair, the port budgets counted from the mean clock arrival at the block's registers, the clocks of 1.125 GHz and 400 MHz, both resets with their least lengths, the register map with CTRL[1] and STATUS[4] and the firmware sequence for counts per batch are those of release 1.5. So is the power goal, at most 45.0 mW for one block on the sustained workload. The block's grid has the layers and pitches of release 1.0 over the larger die, with its supply pins as vertical M9 straps. The power and static IR drop figures of 1.6 are in the README.

Scan needs nothing new from the core. The nine chains keep their ports and clocks, and the spare flip-flops of the layout are in no chain.

Release 1.7
-----------

Release 1.7 is release 1.6 at lower power, a drop-in for 1.6's site (Kalix-MFE specification, section Release 1.7, power recovery). Its LEF abstract and pin table in ``views/1.7/`` are byte for byte those of ``views/1.6/``, so the core places it where it placed 1.6, with the same outline of 165.78 × 248.67 um, the same pins on the same layers and the same supply straps.

What stays for the core is everything at the ports and in the registers: the port names and directions, the behaviour in cycles of release 1.6 (256 slots, ``in_ready`` low for a k beat at 256 held pairs, LEVEL [8:0], P = 68 and L = 80 for every pair), the port budgets counted from the mean clock arrival at the block's registers, the clocks of 1.125 GHz and 400 MHz, both resets with their least lengths, the register map with CTRL[1] and STATUS[4], and the nine scan chains with their ports and clocks.

What changes:

- The timing models. The layout is new inside the same outline: its clock tree, hold buffers and cell sizes differ from 1.6's, and so do the latency and the arcs of the models. The core times and balances its tree to the models of ``views/1.7/``, not to those of 1.6.
- The power. One block draws less on the sustained workload than 1.6, which the README gives with its run. The goal of one block is at most 38.5 mW, against 45.0 mW for 1.6.
- The scan chain table. The four new clock gates add no flip-flop, but the chains are stitched again by clock leaf, so the order of flip-flops in each chain differs from 1.6's. ``views/1.7/kalix_mfe_scan_chains.csv`` gives it.
- The SDC of each mode. The budgets are 1.6's, but each port's delay refers to the register of 1.7's layout whose clock arrives nearest the mean, so the reference pins differ.

The views of 1.7 are written by ``make deep-lp-handoff`` and copied by ``make deep-lp-views``, which fails unless the LEF and the pin table equal those of ``views/1.6/``. The GDS, the netlist and the SPEF stay in ``build/kalix_mfe_deep_lp/`` and are not committed.
