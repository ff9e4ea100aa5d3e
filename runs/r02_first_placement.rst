r02, first placement on the designed floorplan
==============================================

The synthesized netlist of r01 was taken through the scan swap, the floorplan, the slice placement, the power grid, global placement, scan stitching, design and timing repair and detailed placement (``make place``, commit dc2b87b, 4 threads). The whole chain took about 15 s, and two builds gave identical placed DEFs.

Outline and floorplan
---------------------

The scan netlist has 7,421.5 um² of standard cells. With the five SRAMs (7,780.5 um²) at 53% the core is 137.916 × 207.900 um (770 rows) inside a die of 140.076 × 210.114 um, 1.5 times as tall as it is wide, at 53.02% starting utilization. All five macros are mirrored so that their pins face east: K and X at x = 16.2 um with 14.04 um of rows on their west side, Y, D and E at x = 87.372 um with 17.29 um of rows on their east side. Each macro has a 1.08 um halo and a 4.32 um soft blockage in front of its pin edge, kept for the hold buffers on the SRAM inputs.

Timing
------

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ps)
     - TNS (ps)
     - cells
   * - global placement
     - +17.2
     - 0
     - 43,836
   * - after stitching and design repair
     - −75.4
     - −715.6
     - 47,055
   * - after timing repair (placed)
     - +86.9
     - 0
     - 47,229
   * - global route estimate
     - +86.9
     - 0
     - 47,229

Design repair buffered the 328-sink scan-enable tree and the long nets, which cost 90 ps at first, and timing repair recovered it. The three worst paths at the end:

- +86.9 ps, the decomposition's 128-bit phase-4 sum (``lane0_digits_q`` to ``v2_q[127]``), compact beside K, so logic depth rather than wire.
- +92.4 ps, the endomorphism's final carry chain (``operand_q[2]`` to ``operand_q[189]``), which runs 150 um down the strip because bit i sits in slice i, and needs repeaters.
- +93.6 ps, the input range compare (``stream_q[69]`` to ``above_p_q[1]``), which gathers bits along the west edge.

Placement repair had at first swapped about 29,000 cells to RVT. RVT was then dropped from the flavours that repair may use, since LVT is the base flavour, and the placed design has 2.0% SLVT.

Global route had no overflow, at 19.6% usage, with the tightest spot at 119% over 0.6% of the die. The placement-time drop estimate with the default activity was 0.74% on VDD and 1.58% on VSS at 40 mW, which is not the sign-off figure.

Checks
------

The slice check (15 items) and the floorplan check (93 items, taps within 17.9 um at most) passed, and each was seen to fail on a moved register, a register in the next slice, swapped pins, a turned macro, an oversized netlist, signals allowed on M8 and a cut scan chain. The chains are eight of 1,252 or 1,253 flops on clk_core and one of 147 on clk_fab.

Not checked here: hold and the shift mode, which need the clock tree.
