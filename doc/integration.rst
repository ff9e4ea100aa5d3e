Kalix-MFE integration notes
===========================

These notes are for the MSM core that instantiates Kalix-MFE eight times. The port behaviour is in the interface document (Kalix-MFE interface), and the physical plan in the specification (Kalix-MFE specification, section Floorplan).

Placement in the MSM core
-------------------------

The macro is taller than it is wide (height = 1.5 × width) and is meant to stand in a west-to-east row of the core's blocks. The loader abuts its west edge, where ``in_data`` runs in bit order from bit 0 at the north to bit 255 at the south, with ``in_valid`` and ``in_ready`` between bits 127 and 128. The bucket engine abuts its east edge, where ``out_data`` and ``out_digits`` run in the same order, bit i of both in slice i, with ``out_valid`` and ``out_ready`` between bits 127 and 128. The AHB-Lite pins are on the north edge, and the clocks, resets and scan pins on the south edge. The hand-off includes the pin order as a table.

Signals use M1 to M7 inside the macro. The supply pins are on M9, fed by the core's M9 straps, and M8 and M9 carry the block's own grid. The LEF abstract blocks M1 to M8 over the whole block, so the core routes nothing across it below M9.

Clocks and resets
-----------------

- ``clk_core`` is 1.125 GHz and ``clk_fab`` 400 MHz, asynchronous. The port budgets (400 ps outside on the west stream and ``rst_core_n``, 355 ps on the east stream, 1.25 ns on AHB-Lite and ``rst_fab_n``) count from the mean clock arrival at the block's port registers, which the hand-off Liberty gives.
- ``rst_core_n`` must be shared with the loader, because the west stream has no first-beat marker and the block restarts its beat count at k after every core reset. A loader that is reset alone misframes every later pair.
- ``rst_fab_n`` is the HRESETn of the whole AHB-Lite segment. The master must be reset with it and hold ``ahb_htrans`` at IDLE while it is low.
- The least lengths are 16 ``clk_core`` cycles for ``rst_core_n`` and 4 ``clk_fab`` cycles for ``rst_fab_n``. Both are sampled at the rising edge of their own clock.

The bucket engine
-----------------

With the east side ready, beat 0 of every pair leaves exactly L = 80 cycles after the pair's y beat, so the bucket engine can schedule its conflicts on that arrival. A pair that a core reset cuts ends before beat 3. The beat index in ``out_digits[66:65]`` starts again at 0 after the reset, and the bucket engine must drop the incomplete pair. A pair with ``out_digits[67]`` set came from an input out of range (k ≥ r, x ≥ p or y ≥ p), and its results have no meaning for the curve.

Scan
----

Nine chains: 0 to 7 on ``clk_core``, 8 on ``clk_fab``. In shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at up to 100 MHz. Every scan flip-flop of ASAP7 has only an inverting output, so the data inverts at each stage of a chain. The chain lengths and the inversion count of each chain are in the hand-off.
