r01, first synthesis of the full top
====================================

The complete RTL of ``kalix_mfe`` at w = 8 was synthesized at SS with LVT and SLVT cells, the functional constraints and every register kept (``make synth``, commit a6573e3). It gave 43,823 standard cells of 6,680 um², 10,173 of them flip-flops, and 4.3% SLVT. The first complete synthesis, a few RTL edits earlier, had given 44,267 cells of 6,724 um².

The worst slack with ideal clocks and wire loads by fan-out was −34.5 ps (TNS −101.5 ps), at ``u_decompose.digit_q[7]``, the digit register at the head of the decomposition loop. Every other unit had positive slack. The estimate of the layout was −16 ps, but only because the estimate gives each pin one required time, and at the first stage of the acknowledge synchronizer the crossing bound meets the ``rst_fab_n`` reset path, which has over a nanosecond to spare.

Choice of the digit width
-------------------------

The target is about 50,000 placed cells. At w = 8 the placed design has 47,229 cells before the clock tree and the hold buffers on the SRAM inputs, which the specification budgets at 3,000 to 4,000 cells, so w = 8 lands nearest the target. The other widths, synthesized from the same commit with only ``DIGIT_WIDTH`` changed:

.. list-table::
   :header-rows: 1

   * - w
     - cells
     - flip-flops
     - area (um²)
   * - 6
     - 41,202
     - 10,186
     - 6,354
   * - 8
     - 43,823
     - 10,173
     - 6,680
   * - 12
     - 47,498
     - 10,192
     - 7,181

Placement adds about 3,400 cells to the synthesized count (scan-enable buffers and repair), and the clock tree and hold repair are expected to add 3,000 to 4,000 more. That puts w = 8 at about 51,000 placed cells, w = 12 at about 55,000 and w = 6 at about 48,000. w = 12 also needs a sixth compressor level in the decomposition loop, about 696 ps by the synthesis estimate against 612 ps at w = 8. w = 8 is kept.
