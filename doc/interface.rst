Kalix-MFE interface
===================

Kalix-MFE takes one BN254 scalar and one G1 point per pair from the west stream and returns the two GLV halves of the scalar, the point and its image under the endomorphism on the east stream. Everything below is what can be seen at the ports and in the registers. It is complete enough to build a checking testbench from, and the sizes depend only on the digit width ``DIGIT_WIDTH`` (w) of ``mfe_pkg``, which is 8 in this release.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - use
   * - ``clk_core``
     - in
     -
     - core clock, 888.889 ps (1.125 GHz)
   * - ``clk_fab``
     - in
     -
     - fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - clk_core
     - core reset, active low, synchronous, shared with the loader
   * - ``rst_fab_n``
     - in
     - clk_fab
     - fabric reset, active low, synchronous, HRESETn of the AHB-Lite segment
   * - ``in_data[255:0]``
     - in
     - clk_core
     - west beats k, x, y of one pair, in that order
   * - ``in_valid``, ``in_ready``
     - in, out
     - clk_core
     - west handshake
   * - ``out_data[255:0]``
     - out
     - clk_core
     - east beats P.x, P.y, φ(P).x, φ(P).y
   * - ``out_digits[67:0]``
     - out
     - clk_core
     - four recoded digits and flags of the beat
   * - ``out_valid``, ``out_ready``
     - out, in
     - clk_core
     - east handshake
   * - ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - clk_fab
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - clk_fab
     - AHB-Lite slave outputs
   * - ``scan_mode``, ``scan_en``, ``scan_in[8:0]``
     - in
     -
     - test; held at 0 in functional use
   * - ``scan_out[8:0]``
     - out
     -
     - test; no functional meaning

Every output except ``scan_out`` is driven from a flip-flop. A transfer on either stream takes place at a rising edge of ``clk_core`` at which valid and ready are both high. ``in_ready``, ``out_valid``, ``out_data`` and ``out_digits`` are undefined only before the first reset; after it every one of them is 0 or 1.

Arithmetic
----------

p is the BN254 base-field prime and r the group order.

.. list-table::
   :header-rows: 1

   * - name
     - value
   * - p
     - 0x30644e72e131a029b85045b68181585d97816a916871ca8d3c208c16d87cfd47
   * - r
     - 0x30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001
   * - β
     - 0x59e26bcea0d48bacd4f263f1acdb5c4f5763473177fffffe
   * - a1
     - 0x89d3256894d213e3
   * - a2
     - 0x6f4d8248eeb859fd0be4e1541221250b
   * - b1 (magnitude, a2 − a1)
     - 0x6f4d8248eeb859fc8211bbeb7d4f1128
   * - g1
     - 0x2d91d232ec7e0b3d7
   * - g2
     - 0x24ccef014a773d2cf7a7bd9d4391eb18e

For a pair with scalar k and point coordinates x and y (256-bit words as received, x and y in Montgomery form), the block computes the following, in exact integer arithmetic unless a modulus is given.

1. c1 = ⌊(k·g1 + 2^255) / 2^256⌋ and c2 = ⌊(k·g2 + 2^255) / 2^256⌋.
2. v1 = (k − c1·a1 − c2·a2) mod 2^128 and v2 = (c1·b1 − c2·a1) mod 2^128.
3. For each half i, the sign s_i is bit 127 of v_i, and the magnitude m_i is the low 127 bits of (2^128 − v_i) mod 2^128 when s_i = 1, else of v_i. For k < r, k = (−1)^s1·m1 + (−1)^s2·m2·λ mod r and both magnitudes are below 2^127.
4. e = x·β mod p, which is φ applied to the x coordinate in Montgomery form.
5. n = 0 when y = 0, else (p − y) mod 2^256. For y < p this is (p − y) mod p.
6. Each magnitude m is recoded into eight signed 16-bit digits. Window j is bits 16j+15 to 16j of m, the carry into window 0 is 0, and d = window + carry. Where d > 0x8000, the digit is d − 0x10000 and the carry into the next window is 1; otherwise the digit is d and the carry is 0. Digits lie in −32767 to +32768, and m = Σ digit_j·2^(16j). The carry out of window 7 is always 0.
7. The range flag is 1 when k ≥ r, x ≥ p or y ≥ p. Such a pair is processed with the same timing and the same arithmetic, steps 1 to 6 applied to the words as received.

The east stream
---------------

Each pair leaves as four beats, b = 0 to 3.

.. list-table::
   :header-rows: 1

   * - b
     - ``out_data``
     - digits in ``out_digits[63:0]``
     - ``out_digits[64]``
   * - 0
     - x
     - digits 0 to 3 of m1
     - s1
   * - 1
     - n when s1 = 1, else y
     - digits 4 to 7 of m1
     - s1
   * - 2
     - e
     - digits 0 to 3 of m2
     - s2
   * - 3
     - n when s2 = 1, else y
     - digits 4 to 7 of m2
     - s2

Digit 4(b mod 2)+j lies in ``out_digits[16j+15:16j]`` as a 16-bit two's-complement number, except that 0x8000 stands for +32768 (the recoding never gives −32768). ``out_digits[66:65]`` is b and ``out_digits[67]`` is the pair's range flag on all four beats. ``out_digits[64]`` set means that the y of that half's point was replaced by n.

Pairs leave in the order in which they were accepted, and the beats of a pair leave in order 0 to 3. Once beat 0 of a pair is presented, ``out_valid`` stays high until beat 3 has been transferred, and while ``out_ready`` is low the presented beat does not change. Between pairs ``out_valid`` may fall.

The west stream
---------------

The beats of a pair are k, x and y, in that order, with no marker. The block counts beats from k after every core reset, so the loader must be reset with ``rst_core_n``. While ``in_valid`` is low, ``in_data`` is ignored. The loader may lower ``in_valid``, and change ``in_data``, in a cycle without a transfer.

``in_ready`` is high in a cycle exactly when the core is out of reset and the next beat can be taken:

- a k beat, when the enable (CTRL.enable as seen by the core) is 1 and fewer than 64 pairs are held, 256 from release 1.6 (see the buffer level below);
- an x beat, always;
- a y beat, when at least P cycles have passed since the previous y transfer, that is, a y beat transferred at edge T_n needs T_n − T_(n−1) ≥ P. The first pair after a reset has no previous y.

The enable is sampled only at the k beat, so a pair whose k beat was taken always completes, whatever the enable does later.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - formula
     - w = 8
   * - n, digits of a Montgomery operand
     - ⌈256 / w⌉
     - 32
   * - P, least spacing of y transfers
     - 2n + 4
     - 68
   * - L, latency
     - P + 12
     - 80
   * - slots
     -
     - 64 (256 from release 1.6)

The latency of a pair is counted in ``clk_core`` cycles from the edge that transfers its y beat to the edge that transfers its beat 0. With ``out_ready`` high and the previous pair's beat 3 already transferred by then, beat 0 is presented in the cycle that ends at edge T + L, so the latency is exactly L for every pair, however the west side times its beats. When the east side stalls, a pair's beat 0 is presented no earlier than that cycle, and as soon as the beats of the earlier pairs are out. With the west side always valid and the east side always ready, one pair is accepted every P cycles.

The buffer level is the number of pairs whose k beat has been transferred and whose beat 3 has not. It is at most 64, and at most 256 from release 1.6, since a k beat needs a free slot.

Registers
---------

The AHB-Lite slave on ``clk_fab`` answers every address in its select. Accesses are 32-bit words (``ahb_hsize`` = 0b010) at addresses with ``ahb_haddr[1:0]`` = 0. The address phase is taken at an edge where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. A write takes ``ahb_hwdata`` at the end of its data phase. Read data is presented in the data phase, and a read of CTRL whose address phase overlaps the data phase of a CTRL write returns the written enable in bit 0. Every OKAY response has no wait state.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - CTRL
     - read, write
     - [0] enable, reset value 0; [1] clear, reads 1 while a clear is pending, reset value 0 (from release 1.1; release 1.0 reads 0 and ignores the write); [31:2] read as 0, writes ignored
   * - 0x04
     - STATUS
     - read
     - [0] core in reset, [1] snapshot valid, [2] enable as seen by the core, [3] core idle, [4] access error (from release 1.5; releases 1.0 to 1.4 read 0); [31:5] 0
   * - 0x08
     - LEVEL
     - read
     - [6:0] buffer level; [31:7] 0. From release 1.6, [8:0] buffer level; [31:9] 0
   * - 0x0C
     - PAIRS_IN
     - read
     - y beats transferred since the core reset or the last clear, modulo 2^32
   * - 0x10
     - PAIRS_OUT
     - read
     - beat-3 transfers since the core reset or the last clear, modulo 2^32
   * - 0x14
     - RANGE_ERRORS
     - read
     - accepted pairs with the range flag set since the core reset or the last clear, modulo 2^32

An ERROR response (two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) is given to an access at any other address, a write to a register other than CTRL, a size other than a word, and an address with ``ahb_haddr[1:0]`` not 0. Such an access changes nothing. ``ahb_htrans`` IDLE and BUSY get OKAY and change nothing.

From release 1.5, every access that gets an ERROR response sets STATUS[4], and it changes nothing else (section Release 1.5). In releases 1.0 to 1.4 it leaves no trace in the registers.

STATUS[2] and [3], LEVEL, PAIRS_IN, PAIRS_OUT and RANGE_ERRORS come from a snapshot of the core's counters, which the block refreshes continuously. Each read returns a value that the core held at one instant within the last 100 ns, never a mix of two, outside the two times named below (before the first snapshot after a fabric reset, and around a core reset). STATUS[3] (idle) is 1 when the buffer level is 0. LEVEL, and with it STATUS[3], counts a k beat and a beat 3 at the first ``clk_core`` edge after the edge that transfers it, as the counters do. STATUS[1] is 0 after a fabric reset until the first snapshot arrives, within 100 ns of the later of the end of the fabric reset and the core's release, and the snapshot registers, STATUS[3:2] included, read 0 until then. STATUS[0] follows ``rst_core_n`` through a synchronizer. A read whose address phase is taken at the first or second ``clk_fab`` edge after ``rst_core_n`` changes returns the old value, one taken at the third returns the new value (the old one where the synchronizer resolves late), and one taken at the fourth or later returns the new value. A fabric reset sets it to 1, and it reads 1 for up to 3 ``clk_fab`` cycles after the fabric reset ends while the synchronizer refills. The snapshot registers keep their value through a core reset and until the first snapshot after it, which arrives within 100 ns of the release, so a read in that time can return STATUS[0] = 0 together with STATUS[3:2], LEVEL and the counters from before the reset. The first snapshot after a fabric reset is one that the core takes after that reset has ended, so no read after a fabric reset returns a value captured before or during it. If ``rst_core_n`` is low when a fabric reset ends, STATUS[1] and the snapshot registers stay 0 until the core has left reset, so until then no read returns STATUS[1] = 1 together with STATUS[0] = 1.

A write of CTRL.enable reaches the core within 4 ``clk_core`` cycles after the end of its data phase. The fourth ``clk_core`` edge after the end of the data phase is the first that samples ``in_ready`` with the new value, or the fifth where the synchronizer resolves late, for a rise and a fall alike. STATUS[2] takes the new value one ``clk_core`` cycle before ``in_ready`` follows it.

Counter clear
~~~~~~~~~~~~~

From release 1.1, CTRL[1] zeroes PAIRS_IN, PAIRS_OUT and RANGE_ERRORS without a core reset, so that firmware can count one batch at a time without losing the pairs in flight. LEVEL, STATUS and the streams are not affected. The clear rides on the snapshot transfer, so it takes effect a short time after the write, and CTRL[1] tells when the counts since the clear can be read. In what follows, W is the ``clk_fab`` edge that ends the data phase of the write.

- A legal CTRL write with ``ahb_hwdata[1]`` = 1 requests a clear, and the same write sets CTRL.enable from ``ahb_hwdata[0]``. A write with ``ahb_hwdata[1]`` = 0 does not touch a pending clear. An access that gets an ERROR response changes nothing, whatever ``ahb_hwdata[1]`` holds, and so does a write whose data phase ends at an edge that samples ``rst_fab_n`` low.
- The core performs the clear at one ``clk_core`` edge, the clear edge. At that edge each counter loads the count of its own event in that edge (0 or 1), so an event in the clear edge is counted after the clear and an event before it is counted before. No event is lost or counted twice. PAIRS_IN counts a y beat at the first ``clk_core`` edge after the edge that transfers it, RANGE_ERRORS counts a flagged pair at the third edge after its y beat, and PAIRS_OUT counts a beat 3 at the first edge after the edge that transfers it.
- The snapshot taken at the clear edge still holds the counts before the clear. CTRL[1] reads 1 from W until the shadow registers take the first snapshot captured after the clear edge, and 0 from then on. Once a read has returned CTRL[1] = 0, every later read of PAIRS_IN, PAIRS_OUT and RANGE_ERRORS returns counts since that clear edge (or since a later clear or core reset).
- A read of CTRL returns in bit 1 the pending flag as it is after the edge that ends the read's address phase. A read right behind the write (its address phase overlapping the write's data phase) therefore returns CTRL[1] = 1, just as it returns the written enable in bit 0.
- Enable and clear in one write take effect in that order. While a clear is pending and its clear edge has not yet been seen on the fabric side, a rise of the enable waits: the enable seen by the core stays 0 until the edge that copies the snapshot taken at the clear edge, and rises there. A batch started with CTRL = 0x3 from disabled is thus counted from its first pair. A fall of the enable is never held, so a write of 0 to CTRL.enable reaches the core within 4 ``clk_core`` cycles, as above, with or without a clear. CTRL[0] returns the written enable at once, while STATUS[2] follows the core.
- A clear written while CTRL[1] reads 1 is merged into the pending one: no second clear is performed, and the counts that can be read once CTRL[1] falls run from the one clear edge, which may lie before the second write. A rise of the enable in such a write waits for the same copy as above if that copy has not been made yet. A write that requests a clear in the very edge at which CTRL[1] would fall starts a new clear: CTRL[1] stays 1, and the next round carries the new clear.
- A fabric reset sets CTRL[1] to 0. A clear that was pending then is either performed, at a ``clk_core`` edge no later than 3 ``clk_core`` cycles after the first edge that samples ``rst_fab_n`` low, or not performed at all. Either way every snapshot is whole, and no clear follows unless a new one is written.
- A core reset zeroes the counters as before. A clear that is still pending stays pending, and CTRL[1] can read 1 for the whole core reset. The core may perform the clear at its first snapshot after leaving reset, which zeroes the counters once more, and the counts that can be read once CTRL[1] falls run from the later of that clear edge and the core's release. The bounds below then count from the first ``clk_core`` edge that samples ``rst_core_n`` high, where that is later than W.

.. list-table::
   :header-rows: 1

   * - after W
     - at most
     - at 400 MHz and 1.125 GHz
   * - clear edge
     - 12 ``clk_core`` cycles plus 8 ``clk_fab`` cycles
     - 30.7 ns
   * - enable of the same write reaches the core
     - 16 ``clk_core`` cycles plus 12 ``clk_fab`` cycles
     - 44.2 ns
   * - CTRL[1] reads 0
     - 20 ``clk_core`` cycles plus 20 ``clk_fab`` cycles
     - 67.8 ns

The clear edge also comes no earlier than the third ``clk_core`` edge after the first ``clk_fab`` edge after W, so every event before that edge is counted before the clear.

The counts since a clear can be read once CTRL[1] reads 0, but the counts up to the clear edge cannot: the snapshot that holds them is replaced before CTRL[1] falls. For an exact count per batch, firmware therefore ends a batch by writing CTRL = 0, waits 110 ns after the write, then polls STATUS until bit 3 (idle) reads 1 and waits 100 ns more, reads the batch's counters, and starts the next batch with CTRL = 0x3, then polls CTRL until bit 1 reads 0 before it reads counts of the new batch. The 110 ns cover the enable's 4 ``clk_core`` cycles at either ``clk_core`` period, the edge by which LEVEL counts a transfer and the snapshot's 100 ns: a STATUS read before then can return a state from before the last k beat that the old enable let in. Polling for STATUS[2] = 0 together with STATUS[3] = 1 does not replace the wait, since a k beat can be taken at the very edge whose snapshot shows the enable at 0 and the core idle. Counts read while CTRL[1] reads 1 may lie on either side of the clear. A clear written while pairs stream loses no event either, but the events between the last read and the clear edge are counted in no read.

Resets
------

Both resets are synchronous: each is sampled at the rising edges of its own clock, and the stated length counts edges that sample it low.

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - what it clears
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - every slot and pair in flight, the beat count (the next beat is k), the counters, both engines and the east stream. ``in_ready`` and ``out_valid`` are driven low at the second edge that samples the reset low, so the first two such edges can still sample them high and the third and later sample them low, and they stay low until the reset ends, and for up to 3 cycles after. An east beat that leaves at one of those two edges is a correct beat of the pair that the reset cuts. The loader holds ``in_valid`` low from the second edge that samples the reset low. With CTRL.enable at 1, the fourth edge after the first edge that samples ``rst_core_n`` high is the first that samples ``in_ready`` high for the k beat.
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles
     - CTRL.enable (to 0), CTRL[1] (to 0), the snapshot registers (to 0) and STATUS[1]. The core finishes every pair whose k beat it had taken, and takes no k beat from 5 ``clk_core`` cycles after the first edge that samples ``rst_fab_n`` low.

During ``rst_fab_n`` the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low, and the master must hold ``ahb_htrans`` at IDLE: ``rst_fab_n`` is the HRESETn of the whole AHB-Lite segment, master included. A transfer whose address phase falls in the first cycle after the reset ends is taken as usual. A core reset alone does not disturb the AHB-Lite slave. A pair cut by a core reset is lost, and the east side sees at most the beats that had left, so it must drop a pair that ends before beat 3 (``out_digits[66:65]`` starts again at 0).

Both resets may be asserted together, and in any cycle of a snapshot transfer between the clocks. Both least lengths cover a start from any state of the flip-flops.

Speed grade 1333
----------------

Speed grade 1333 is release 1.1 implemented again for ``clk_core`` at 750 ps (1.333 GHz). ``clk_fab`` stays at 2.5 ns (400 MHz), and the ports and the register map are those of release 1.1, CTRL[1] included. Every behaviour above that is stated in cycles of one clock holds unchanged in those cycles. P is 68 and L is 80 for every pair, so beat 0 leaves 60 ns after the y beat, and with the west side always valid and the east side always ready one pair is accepted every 51 ns. A write of CTRL.enable still reaches the core within 4 ``clk_core`` cycles, which is now 3.0 ns.

Figures that mix the two clocks are derived again in the specification (Kalix-MFE specification, section Speed grade 1333), because a ``clk_fab`` cycle is now 3.33 ``clk_core`` cycles instead of 2.81. None of their lengths or bounds in cycles changes, and the tables below give them in ns.

Reset lengths
~~~~~~~~~~~~~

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

What each reset clears, and when ``in_ready``, ``out_valid`` and STATUS[0] follow it, is as in the section Resets. After a fabric reset the core takes no k beat from 5 ``clk_core`` cycles (3.75 ns) after the first edge that samples ``rst_fab_n`` low.

Bounds of the counter clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - after W
     - at most
     - at 400 MHz and 1.333 GHz
   * - clear edge
     - 12 ``clk_core`` cycles plus 8 ``clk_fab`` cycles
     - 29.0 ns
   * - enable of the same write reaches the core
     - 16 ``clk_core`` cycles plus 12 ``clk_fab`` cycles
     - 42.0 ns
   * - CTRL[1] reads 0
     - 20 ``clk_core`` cycles plus 20 ``clk_fab`` cycles
     - 65.0 ns

A clear that was pending at a fabric reset, if it is performed, is performed no later than 3 ``clk_core`` cycles (2.25 ns) after the first edge that samples ``rst_fab_n`` low. The earliest clear edge and every other rule of the section Counter clear stand as stated. Each snapshot read still returns a value that the core held within the last 100 ns, and 4 ``clk_core`` cycles are now 3.0 ns, so the firmware's waits of 110 ns after the write and 100 ns after STATUS[3] reads 1 stand as well.

Synchronizers
~~~~~~~~~~~~~

Each stage of a ``clk_core`` synchronizer has 139 ps less to resolve and samples 18.5% more often, which divides its MTBF by about 1.4 × 10^5. The ``clk_fab`` synchronizers keep their period, and the snapshot acknowledge toggles about 4% more often because a handshake round is shorter.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - MTBF, release 1.1 at 888.889 ps
     - MTBF, speed grade 1333 at 750 ps
   * - CTRL.enable
     - clk_core
     - 7.0e14 years
     - 5.1e9 years
   * - snapshot request
     - clk_core
     - 1.9e15 years
     - 1.3e10 years
   * - snapshot acknowledge
     - clk_fab
     - 9.9e73 years
     - 9.5e73 years
   * - core reset flag
     - clk_fab
     - 1.1e74 years
     - 9.3e73 years

The figures are at the highest toggle rate that the design allows on each input, at SS, 0.63 V and 100 C, from a simulation of the synchronizer's flip-flop (Kalix-MFE specification, section Speed grade 1333). The lowest, that of CTRL.enable at 750 ps, is 2.3 × 10^9 years with a heavier load between the stages.

Release 1.3
-----------

Release 1.3 is release 1.1 implemented again for ``clk_core`` at 888.889 ps (1.125 GHz) with less power. Nothing changes at the ports or in the registers. The ports, the register map with CTRL[1] and every behaviour stated above in cycles are those of release 1.1, with P = 68 and L = 80 for every pair, and every bound in ns stands as given for 1.125 GHz.

One thing changes in test. While ``scan_en`` is 1 the memories get no clock, so their contents are kept through a scan shift, which was not so in releases 1.0 and 1.1. A capture cycle (``scan_en`` = 0) clocks the memories as in functional use, so it can read or write a word. The memories are in no scan chain, as before.

The goal for the block's power on the sustained workload is at most 45.0 mW at 1.125 GHz, against 57.6 mW for release 1.1, and release 1.3 is signed off at 37.8 mW (r16; Kalix-MFE specification, section Release 1.3, power).

Release 1.4
-----------

Release 1.4 is release 1.3 laid out again in a smaller die, with its own outline and pin positions (Kalix-MFE specification, section Release 1.4, compact derivative). Nothing changes at the ports or in the registers. The ports, the register map with CTRL[1] and every behaviour stated above in cycles are those of release 1.3, with P = 68 and L = 80 for every pair, and every bound in ns stands as given for 1.125 GHz. In test, the memories keep their contents through a scan shift as in release 1.3, and the nine chains hold the same registers. The layout's spare flip-flops are in no chain.

Release 1.5
-----------

Release 1.5 is release 1.4 with STATUS[4], access error, made on the layout of 1.4 in metal alone (Kalix-MFE specification, section Release 1.5, access error). Firmware that missed an ERROR response, for example for a write posted by a bridge or an access made by a debugger, can see from STATUS[4] that an access went wrong.

- Every access that gets an ERROR response sets STATUS[4]: an access at an unknown address, a write to a register other than CTRL, a size other than a word and an address with ``ahb_haddr[1:0]`` not 0. The flag is set by the end of the response, and several ERRORs before a read give one flag, not a count.
- The first legal read of STATUS that returns STATUS[4] = 1 clears the flag, so each ERROR is returned by exactly one STATUS read. That read is the first legal STATUS read whose address phase is taken after the last cycle of the ERROR response, and it can be the access right behind the failing one.
- A read of STATUS that itself gets an ERROR, such as a byte read of 0x04 or a write to 0x04, sets the flag and does not clear it. Reads of the other registers leave it alone.
- A debugger's read of STATUS clears the flag like any other read. A debugger that polls STATUS therefore hides errors from firmware, which then reads STATUS[4] = 0.
- A fabric reset clears the flag, so an ERROR before the reset is not reported. A core reset does not touch it, while STATUS[0] follows the core reset as before.

Nothing else changes at the ports or in the registers. The ports, the pins and their order, the register map with CTRL[1], the rest of STATUS and every behaviour stated above in cycles are those of release 1.4, with P = 68 and L = 80 for every pair, and every bound in ns stands as given for 1.125 GHz. In test, the flag's flip-flop joins chain 8, which grows from 151 to 152 flip-flops with its ports and ends unchanged. The other spare flip-flops of the layout are in no chain.

Release 1.6
-----------

Release 1.6 is release 1.5 with 256 slots instead of 64, laid out again in a larger die with its own outline and pin positions (Kalix-MFE specification, section Release 1.6, deep-buffer derivative). It is meant for an MSM core whose bucket engine holds the east stream for longer than 64 slots can absorb, so that the loader's stream keeps going through the stall.

For the MSM core, four things change:

- A k beat needs fewer than 256 pairs held, so ``in_ready`` stays low for a k beat once 256 pairs are held, not 64.
- LEVEL is [8:0] and reads 0 to 256, with [31:9] 0. STATUS[3] still reads 1 when the level is 0.
- With the west side streaming one pair every P = 68 cycles, a stall of the east side that starts at a given level is absorbed for (256 − LEVEL) × 68 ``clk_core`` cycles before ``in_ready`` falls. From an empty buffer that is 17,408 cycles, 15.5 µs at 1.125 GHz, against 4,352 cycles (3.87 µs) in releases 1.0 to 1.5.
- The outline, the LEF abstract and the pin positions are new, and ``views/1.6/`` holds the LEF and the pin table. Release 1.6 therefore needs a site of its own and does not drop into the site of any earlier release.

Everything else stays. The ports, the pin rules (inputs west and outputs east in bit order from north to south, AHB-Lite north, clocks, resets and scan south), the register map with CTRL[1] and STATUS[4], and every behaviour stated above in cycles are those of release 1.5. P is 68 and L is 80 for every pair, pairs leave in the order in which they were accepted however long the stall, and every bound in ns stands as given for 1.125 GHz. In test, the memories keep their contents through a scan shift as in release 1.3, the block has nine chains, and the scan chain table of 1.6 gives their lengths. The layout's spare flip-flops are in no chain.
