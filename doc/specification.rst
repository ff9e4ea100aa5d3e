Kalix-MFE specification
=======================

Kalix-MFE is the GLV front end of one MSM core of the prover. It sits between the core's point and scalar loader on the west side and its bucket-accumulation engine on the east side. For every pair of a BN254 scalar k and a G1 point P in affine Montgomery form, it splits k into two signed 128-bit halves with k = k1 + k2·λ mod r, maps P to φ(P) = (βx, y), replaces y by p − y on the side whose half is negative, and recodes both halves into signed 16-bit windows. The bucket engine schedules its bucket conflicts on a constant arrival time, so every pair leaves after the same latency.

The block is one flat hard macro in ASAP7, clocked at 1.125 GHz, with five 64x256 SRAMs and about 50,000 placed cells. What is seen at the ports and in the registers is in the interface document (Kalix-MFE interface), which is the reference for verification. This document gives the design behind it, its sizes and margins, and the physical plan.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``kalix_mfe``, one flat level
   * - clocks
     - ``clk_core`` 888.889 ps, ``clk_fab`` 2.5 ns, asynchronous
   * - resets
     - ``rst_core_n`` (clk_core), ``rst_fab_n`` (clk_fab), active low, synchronous
   * - modes
     - ``func``, and ``shift`` (scan_mode = 1, scan_en = 1, both clocks at 10 ns)
   * - digit width
     - ``DIGIT_WIDTH`` (w) in ``mfe_pkg``, 8, legal 6 to 12
   * - bench figures
     - ``cycles_per_pair``, ``latency_min_cycles``, ``latency_max_cycles``, ``digit_width``

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_input``
     - ``mfe_input``
     - west stream register, beat counter, range checks, K, X and Y write requests, pacing of the y beat, range flags
   * - ``u_sequencer``
     - ``mfe_sequencer``
     - slots and buffer level, engine reads and starts, X read arbitration, due-cycle queue, output start, counters
   * - ``u_decompose``
     - ``mfe_decompose``
     - 256 × w carry-save multiply-accumulate: c2, c1, the lane products, k1 and k2 in sign-magnitude
   * - ``u_endomorphism``
     - ``mfe_endomorphism``
     - 256 × w Montgomery multiplier with a two-stage loop and a final subtraction: βx mod p
   * - ``u_output``
     - ``mfe_output``
     - reads X, Y, D and E, forms p − y, recodes, sends four beats through the east stream register and a skid buffer
   * - ``u_regs``
     - ``mfe_regs``
     - AHB-Lite slave on clk_fab
   * - ``u_status_sync``
     - ``mfe_status_sync``
     - enable to clk_core, snapshot of the counters to clk_fab, core reset flag to clk_fab
   * - ``u_sram_k``, ``u_sram_x``, ``u_sram_y``, ``u_sram_d``, ``u_sram_e``
     - ``mfe_sram_64x256``
     - one ``fakeram7_64x256`` each, with its read register and write holding register
   * - ``u_gate_decompose``, ``u_gate_endomorphism``, ``u_gate_output``
     - ``mfe_clock_gate``
     - clock gates of the idle units

Only the wrappers ``mfe_sram_64x256``, ``mfe_clock_gate`` and ``mfe_sync`` name kit cells or macros.

Arithmetic
----------

The definition is in the interface document, section Arithmetic. The basis is v1 = (a1, −b1) and v2 = (a2, a1), with b1 = a2 − a1, and g1 and g2 are the rounded values 2^256·a1/r and 2^256·b1/r. For k < r, both halves satisfy \|ki\| < 0.625(a1 + a2) < 2^126.2, so they are formed mod 2^128 with bit 127 as the sign. The top window of a magnitude is then at most 0x4590, its window sum at most 0x4591, and the carry out of window 7 is 0, so eight digits are exact. A magnitude from an out-of-range scalar keeps its low 127 bits, so the top window stays below 0x8000 and the carry out is still 0.

βx is computed as MontMul(x, B) = x·B·2^(−nw) mod p with n = ⌈256/w⌉ and B = β·2^(nw) mod p, which equals x·β mod p. It is in Montgomery form when x is. ``mfe_pkg`` holds B and −p^(−1) mod 2^w for each width, and the model checks them against its own.

The reference model (``model/kalix_model.py``) has the plain definition and the datapath's schedule for every w from 6 to 12, and ``model/check_model.py`` compares the two, checks the constants against ``mfe_pkg``, checks φ(G) = λ·G on the generator G = (1, 2), and checks the bound above.

Decomposition
-------------

One array forms A·d for a 256-bit operand register A and a w-bit digit d, adds it to a carry-save accumulator of 256 + w bits and shifts the sum right by w, least significant digit first. A w-bit adder resolves the bits shifted out and passes its carry to the next cycle's resolution, so the accumulator's true value is the carry-save pair plus that carry. The digit register, the broadcast to 256 columns, the partial products and the carry-save tree form the single-cycle loop that sets the clock.

.. list-table::
   :header-rows: 1

   * - phase
     - operand A
     - digits
     - cycles (w = 8)
     - result
   * - 1
     - k
     - g2
     - ⌈130/w⌉ (17)
     - c2 = (acc + 2^(255−m)) >> (256 − m), m = w·⌈130/w⌉
   * - 2
     - k
     - g1
     - ⌈66/w⌉ (9)
     - c1 likewise
   * - 3
     - {a2, a1} as two 128-bit lanes
     - c1, then c2
     - 2·⌈128/w⌉ (32)
     - c1·a1, c1·a2, c2·a1, c2·a2, each mod 2^128
   * - 4
     -
     -
     - overlapped
     - k1 = k − c1·a1 − c2·a2, k2 = c1·a2 − c1·a1 − c2·a1, sign-magnitude

The nested floor of phase 1 is exact: with X = k·g2 and Q = ⌊X/2^m⌋, ⌊(X + 2^255)/2^256⌋ = ⌊(Q + 2^(255−m))/2^(256−m)⌋, because the dropped remainder is below 2^m. In phase 3 the carry and the shift are cut at bit 128. Lane 0's resolved bits leave at slices 0 to w − 1 (north) and lane 1's at slices 128 to 127 + w, so each lane collects its product in a digit store beside those slices. The low 128 bits of k are held in their own register for phase 4, because A no longer holds k. No wide carry-propagate adder gives c1 and c2. In the first cycle of phase 2 a carry network over the low accumulator bits gives the carry into c2, and c2 stays in carry-save form and is resolved one digit per cycle as phase 3 consumes it. c1 is treated alike in one extra cycle after phase 2, which also forms its first digit. Phase 4 takes two cycles: the two three-term sums (the last lane digits still in carry-save form), then the sign-magnitude step. With the done cycle, the decomposition takes C_dec = ⌈130/w⌉ + ⌈66/w⌉ + 2⌈128/w⌉ + 4 cycles, 62 at w = 8, one more than the plan's estimate and within ENDO_CYCLES at every width.

Endomorphism
------------

Iteration j adds x_j·B to the accumulator T in carry-save form, resolves the low w bits and forms q = low·(−p^(−1)) mod 2^w (stage 1), then forms (T + x_j·B + q·p) >> w (stage 2), keeping the carry out of the w bits that it drops. Both stages are registered, so the loop is two cycles long and has no multicycle path. B and p are constants, so their partial products are wires. After n iterations T < 2p for x < p, a carry-propagate addition resolves T and one conditional subtraction of p reduces it fully. The engine takes ENDO_CYCLES = 2n + 3 cycles from start to done.

Cycle plan
----------

All offsets count ``clk_core`` cycles from T, the cycle whose closing edge transfers the pair's y beat.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - before T
     - k and x beats transferred; each is written to its memory in the cycle after its transfer
   * - T + 1
     - y in the stream register, Y write request; K and X reads for the engines (the X read moves to T + 2 if the output stage reads X in this cycle)
   * - T + 3
     - read data valid: the decomposition starts; the endomorphism starts (T + 4 after a moved read)
   * - T + 3 + C_dec
     - D write request
   * - T + 3 + ENDO_CYCLES (+1)
     - E write request, at T + 70 at w = 8 (T + 71 after a moved read)
   * - T + L − 8 and later
     - the output stage's X, Y, D and E reads
   * - T + L
     - beat 0 transferred with the east side ready; beats 1 to 3 in the next three cycles

The pair interval P = ENDO_CYCLES + 1, counted from the nominal engine start, and the latency L = P + 12.

.. list-table::
   :header-rows: 1

   * - w
     - n
     - C_dec
     - ENDO_CYCLES
     - P
     - 640/w + 4
     - L
     - 640/w + 16
   * - 6
     - 43
     - 81
     - 89
     - 90
     - 110.7
     - 102
     - 122.7
   * - 7
     - 37
     - 71
     - 77
     - 78
     - 95.4
     - 90
     - 107.4
   * - 8
     - 32
     - 62
     - 67
     - 68
     - 84.0
     - 80
     - 96.0
   * - 9
     - 29
     - 57
     - 61
     - 62
     - 75.1
     - 74
     - 87.1
   * - 10
     - 26
     - 50
     - 55
     - 56
     - 68.0
     - 68
     - 80.0
   * - 11
     - 24
     - 46
     - 51
     - 52
     - 62.2
     - 64
     - 74.2
   * - 12
     - 22
     - 43
     - 47
     - 48
     - 57.3
     - 60
     - 69.3

The input stage takes a y beat only P cycles or more after the previous one. Because the engines start at a fixed offset after T, pairs never queue in front of them, and with the east side ready every pair leaves after exactly L cycles, however the west side times its beats. P is one cycle longer than the endomorphism, so a start that was moved by one cycle still ends before the next pair's earliest start, and each engine accepts a new start in the cycle of its done.

Because L > P, two pairs can be between their y beat and their beat 0. The sequencer keeps a two-entry queue of due cycles and a count of pairs whose due cycle has passed. The output stage starts a pair only at or after its due cycle, never on an engine's completion, so a moved endomorphism start never moves a beat.

Memories
--------

Each memory is a ``fakeram7_64x256`` (33.25 × 46.8 um, single port, 218 ps clock to output, 50 ps setup and hold, every pin on one edge on M4, one Liberty view for all corners) behind ``mfe_sram_64x256``. All five are addressed by the pair's 6-bit slot, and a slot is freed when beat 3 of its pair leaves. The range flags, one per slot, are 64 flip-flops in the input stage, since every memory word is full.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
     - writer
     - readers
   * - ``u_sram_k``
     - k
     - input stage
     - decomposition
   * - ``u_sram_x``
     - x
     - input stage
     - endomorphism, output stage
   * - ``u_sram_y``
     - y
     - input stage
     - output stage
   * - ``u_sram_d``
     - {k2, k1} sign-magnitude
     - decomposition
     - output stage
   * - ``u_sram_e``
     - βx
     - endomorphism
     - output stage

A read request in cycle c drives the macro in cycle c, the macro's output is registered at the end of cycle c + 1, and the data is used in cycle c + 2. Reads have priority. A write request that meets a read, or an older held write, waits in one holding register and goes to the macro in the next cycle without a read. A read returns the newest data for its slot: a write request to that slot in the same cycle, else the held write to that slot, else the macro's word. A pair's reads therefore never see an older word, whatever the spacing of the pairs (review row R1).

One holding register suffices. The input stage writes K, X and Y once per beat, and the beats of two pairs can be as close as three cycles apart on one memory. The engines write D and E once per pair. X has the most reads: one by the endomorphism per pair and one by the output stage per pair, at least four cycles apart, so a held write waits at most two cycles. On X the output stage wins a collision, because its reads set the latency, and the endomorphism's read moves by one cycle, which the interval absorbs.

No wait moves the first output beat. The latest E write request is at T + 3 + ENDO_CYCLES + 1 = T + 71 at w = 8, and the output stage reads at T + L − 8 = T + 72 at the earliest. In that cycle the word is in the macro or in the holding register, and the read takes it from whichever holds it. D is written about six cycles earlier still.

Clocks
------

``clk_core`` drives everything except the register block. The decomposition, the endomorphism and the output stage each run behind an ``ICGx1`` clock gate whose test enable is ``scan_en``. The sequencer opens a gate while its unit is busy, in the cycle before a start, and while the core reset is asserted, so that every flip-flop behind a gate is reset (review row R4). The SRAM clock pins hang on the register tree, not on a macro tree of their own, so that the macros' clock arrives with their read and write registers.

``clk_fab`` drives only the AHB-Lite slave and the fabric side of the crossings.

Clock tree
----------

Both trees are built from BUFx12 buffers after placement, with clusters of at most 30 sinks within 40 um, a skew bound of 30 ps and a slew bound of 50 ps. The clock wires are estimated as M5 (19 ohm/um against the platform's 51), the layer that the router gives them, so the tree's delays are not overestimated into extra buffering. The three clock gates sit on the ``clk_core`` tree like any sink, and their branches are built below them.

The SRAMs' clock pins leave the net while the tree is built, because the tree builder would otherwise give the macros a tree of their own and clock them far from their read and write registers. Afterwards each macro gets a BUFx12 of its own beside its clock pin, since the pin loads 25 fF, about as much as a leaf of registers. Its input joins the net of the register tree, among the trunks and the nearest leaf drivers, that brings the hold slack of the macro's inputs to 15 ps at both corners while keeping at least 100 ps of setup slack. A macro clocked level with its registers would need several hold buffers on each of its 264 inputs to meet its 50 ps hold.

The tree is timed with the SDC read again after it is built, so that the port budgets count from the mean clock arrival at the port registers. On the first routed layout the skew at SS was 42 ps, the latency 273 ps and the slew at the registers 25 ps at TT (r03).

Hold
----

Hold is repaired at three stages, each padding only the endpoints under its own margin: 5 ps after the clock tree, 15 ps on the global routes and 8 ps on the routed layout. The margins follow what each later stage was seen to take from the worst endpoint (r06). Between the tree and the global routes the worst hold slack at FF fell by 14 to 17 ps, because the clock leaves are wired on M2 and M3 rather than the M5 of the estimate, and the gated branches move against the free ones. The tree's margin is therefore kept small, since its wire estimate is the least accurate and the next stage repairs again. Between the global routes and the extracted routed layout the worst slack fell by up to 17 ps, and the margin of 15 ps on the global routes leaves the repair after routing a few hundred endpoints. That repair aims at the final margin plus 2 ps for the nets that it routes again. It times the wires as extracted from the routed DEF, which the sign-off reads, adds its buffers among the locked cells, and routes the changed nets again.

After routing, hold at FF keeps a margin of 6 ps, and the final timing stage fails below it. The block will be timed flat inside the MSM core, where hold inside a block has been seen to read 4 to 6 ps worse than the block alone.

The plan budgeted 3,000 to 4,000 hold buffers, mostly for the macros' inputs. The measured causes are different. The west stream registers are clocked about 25 ps (FF) and 40 ps (SS) after the mean arrival from which the input budget of 0 ps counts, so each ``in_data`` bit needs about two delay cells. The macro inputs need few, because each macro's clock buffer is tapped where their hold is met. The SRAM read registers feed the output stage registers across two branches of the tree. With the chains stitched by leaf, r06 has 1,264 hold buffers: 529 on input ports, 325 on scan links, 309 on output stage registers, 30 on macro inputs and 71 elsewhere.

Resets and crossings
--------------------

Both resets are synchronous inputs of their own domain, timed like the interface beside them (400 ps outside for ``rst_core_n``, 1.25 ns for ``rst_fab_n``). The top registers ``rst_core_n`` once into ``core_reset``, which every ``clk_core`` flip-flop takes as its synchronous reset. The register block takes ``rst_fab_n`` directly, so a transfer in the first cycle after its release is taken (review row R5), and ``ahb_hreadyout`` is high during the reset. ``rst_fab_n`` is the HRESETn of the whole AHB-Lite segment: the master is reset with it and holds ``ahb_htrans`` at IDLE, and an assertion in the slave flags a transfer started during the reset.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - CTRL.enable
     - clk_fab to clk_core
     - two-flop synchronizer; sampled at the k beat only
   * - snapshot request
     - clk_fab to clk_core
     - two-flop synchronizer, four-phase level handshake
   * - snapshot acknowledge
     - clk_core to clk_fab
     - two-flop synchronizer
   * - snapshot data (level, counters, enable, idle)
     - clk_core to clk_fab
     - qualified: held stable from capture until the acknowledge falls
   * - core reset flag
     - ``rst_core_n`` to clk_fab
     - two-flop synchronizer

The fabric side runs the snapshot handshake continuously. The core captures its counters into snapshot flip-flops when it sees a new request, then raises the acknowledge. The fabric side copies the snapshot into its shadow registers when it sees the acknowledge, then drops the request. The snapshot flip-flops have no reset, since they load only on a capture, so a core reset never changes a word that the fabric side may be copying (review row R6).

The least reset lengths follow from what each reset must clear.

- ``rst_core_n``, 16 ``clk_core`` cycles (14.2 ns). One edge registers it into ``core_reset``, one more opens the clock gates, whose latch takes the enable while the clock is low, and the next resets every flip-flop behind them. That is three cycles. The core reset flag must also reach the fabric side (three ``clk_fab`` edges, 7.5 ns), and a capture must never follow a reset while the fabric side is still copying the previous one. After the acknowledge rises, the fabric side copies within three ``clk_fab`` edges (7.5 ns). A core reset drops the acknowledge, and after its release the core needs two more cycles to see the request again, so a new capture comes at least 14.2 + 2.2 ns after the reset started, later than any copy of the old one.
- ``rst_fab_n``, 4 ``clk_fab`` cycles (10 ns). The register block and the fabric side of the handshake reset at the first edge. The request then stays low long enough (10 ns against about 3.3 ns for two ``clk_core`` edges) for the core to see it and drop its acknowledge, so the handshake restarts from idle on both sides.

A core reset alone drops ``in_ready`` and ``out_valid``, empties the slots, clears the counters and restarts the west beat count at k. The loader shares ``rst_core_n``, which keeps the framing of the west stream. A fabric reset alone clears the registers, so the enable returns to 0, and the core finishes the pairs it has taken.

Test
----

The flip-flops are swapped for scan flip-flops (``SDFH``) before the floorplan, so the outline and the fixed register sites are sized with them (review row R7). The chains are stitched by location after the first global placement: eight ``clk_core`` chains of equal length and one ``clk_fab`` chain, so no chain crosses a clock domain, and no chain ends on the first stage of a synchronizer. ASAP7's scan flip-flops have only QN, so each chain inverts at every stage, and the scan shift simulation accounts for that. ``scan_en`` has its own buffer tree. In the RTL, ``scan_out`` is tied to 0 and ``scan_in`` is unused until the stitching.

Once the clock tree is built, the chains are stitched again by clock leaf. Each chain keeps its ports, its clock and its band of the die from north to south, takes whole leaves in serpentine order, and runs through each leaf in serpentine order. A link between two flip-flops of one leaf sees only a few picoseconds of skew, so a QN to SI link of 30 ps at FF meets hold by itself, while a link between leaves can see the whole skew of the tree. Stitched by location alone, 2,996 of 10,161 links crossed leaves and took 2,735 hold buffers (r05). Stitched by leaf, 373 links cross leaves (r06).

In shift, ``scan_mode`` and ``scan_en`` are 1 at the ports, and every clock gate with ``scan_en`` as its test enable passes every edge. The timer, however, reads an ``ICGx1`` whose SE pin is held at 1 by case analysis as a gate that passes no edge, so a constant on the ``scan_en`` port leaves every flip-flop behind such a gate unclocked in the timing of the shift mode, and none of their scan links timed: 9,692 of the 10,416 chain flip-flops of release 1.7. The shift mode is therefore read as two files. The mode's own file (``kalix_mfe_shift.sdc``, ``kalix_mfe_deep_shift.sdc`` from release 1.6) holds both ports at 1 and sets the port budgets. ``kalix_mfe_shift_gates.sdc``, read after it, follows the enable's tree from the port through its buffers and inverters and moves the constant onto its loads: the flip-flops' SE pins and the logic that closes the SRAM clock gates take the value that the port's 1 gives them, and the clock gates' own SE pins stay free, so that each gate passes the clock in the timer as it does in silicon. ``scan_en`` then takes the 3 ns budget of the other ``clk_core`` inputs in shift, which times the gates' test enables as well, and the port budgets are set again, because the registers behind the gates now count in the mean clock arrival. The sign-off, the hand-off views, the timing models' check and the report of the finished layout read both files. The layout steps free ``scan_en`` altogether for their repairs, so every scan link was repaired for hold in the layouts as they stand. ``make check-shift-links`` times the finished layout in shift at SS and at FF, one corner a session, in the timer that the sign-off runs, and requires a timed SI pin with no negative slack on every flip-flop of the scan chain table; its self-test requires the mode's own file alone to fall short.

Timing
------

Setup is timed at SS, 0.63 V, 100 C with 5% on-chip variation on cells and nets, 27 ps of uncertainty on ``clk_core`` and 75 ps on ``clk_fab``. Hold is timed at SS and FF with 8 ps. The macros have one Liberty view, so they carry a 10% derate.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - inside, of 888.889 ps less 27 ps
   * - ``in_data``, ``in_valid``, ``rst_core_n``
     - 400 ps
     - 462 ps to the stream register
   * - ``in_ready``
     - 400 ps
     - 462 ps from its flip-flop
   * - ``out_data``, ``out_digits``, ``out_valid``
     - 355 ps
     - 507 ps from the east stream register
   * - ``out_ready``
     - 355 ps
     - 507 ps to the skid buffer's control flip-flop
   * - AHB-Lite, ``rst_fab_n``
     - 1.25 ns
     - 1.175 ns of 2.5 ns less 75 ps
   * - every port in shift
     - 3 ns
     - 7 ns of 10 ns

The decomposition loop at w = 8, from rough slow-corner figures: clock to Q 45 ps, digit broadcast over about 200 um 130 ps, the AND of the partial product 20 ps, five full-adder levels 275 ps and setup 25 ps, about 500 ps against 862 ps. The endomorphism's second stage is the next longest. LVT is the base flavor. SLVT is kept for the loops and stays under 25% of cells, counted by the project's own script.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide, because the MSM core stacks its blocks from west to east, and is sized for 53% starting utilization: the scan netlist's standard-cell area plus the five macros (5 × 33.25 × 46.8 = 7,781 um²) over the core area. With the scan netlist of the frozen RTL (7,421.5 um²), the core must be 28,680 um². The core is the die less 1.08 um (four rows) on each side, a whole number of double sites wide and of rows tall, with the die's height 1.5 times its width, which gives a core of 137.916 × 207.900 um (770 rows, 28,672.7 um², 53.02%) in a die of 140.076 × 210.114 um.

The outline was frozen with the RTL, and the settings give it as die and core coordinates (``DIE_AREA``, ``CORE_AREA``), so that neither a later synthesis nor an ECO can move it. The floorplan check reports the starting utilization of the netlist inside that outline and fails when it is more than 0.5 point off 53%. Half a point is 143 um² of cells, about 2% of the scan netlist. A synthesis run with other settings moves the cell area by less than that, while a netlist that needs more changes the die cost that the outline was chosen for, and its outline should be derived again.

With R core rows, slice i is rows ⌊i·R/256⌋ to ⌊(i+1)·R/256⌋ − 1, counted from the north (review row R8). Bit i of ``in_data``, ``out_data`` and ``out_digits``, of both multipliers' operand and accumulator registers and of both stream registers sits in slice i, and bits 256 and above sit in slice 255 (review row R9). A Python script on OpenDB places these registers on fixed sites, the pin placer puts each data pin at its slice's centre, and the slice check uses the same formula.

From west to east: the west stream register at the west edge, a column with K and X whose pins face east, the decomposition and endomorphism arrays as two strips across all 256 slices, a column with Y, D and E next to the output logic, and the east stream register at the east edge. The digit broadcasts run north to south down each strip. The AHB-Lite block and its synchronizers sit at the north centre. Clocks, resets and scan enter at the south centre. ``in_valid`` and ``in_ready`` sit between ``in_data[127]`` and ``in_data[128]``, and ``out_valid`` and ``out_ready`` likewise on the east edge. Macros lie flush with the core edge or keep at least 14 um of rows beside them, so every row gets taps.

Signals route on M1 to M7. Pins are on M4 or M6 on the east and west edges and on M5 or M7 on the north and south edges. Power uses M1 and M2 follow-pin rails and straps on M8 (horizontal) and M9 (vertical), with via stacks down to the rails and to the macros' M4 supply pins, and no supply strap on M3 to M7. The block's power pins are on M9. Static IR drop stays within 3% per rail, counting 4 mW for each macro at full rate. The block is one level, so the whole 3% is its own.

Flow
----

The flow is a sequence of make stages, each saving its database: synthesis, scan swap, floorplan (die, macros, pins, slices), power grid, placement with scan stitching, clock tree with the chains stitched again by leaf, global routing, detailed routing, hold repair on the routed layout with fill, and the GDS and hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC). The placed and routed layouts pass between the place-and-route tool and OpenROAD as DEF. CI runs the flow through global placement. The tools that run each step are listed in ``tools/README.rst``.

The design is one flat level, so flat timing is the sign-off timing itself, and no separate flat run is needed.

RTL freeze
----------

The RTL is frozen at commit 28a0396, the last commit that changed ``rtl/``, with w = 8. It synthesizes to 43,823 standard cells of 6,680 um² (r01), and places and routes to 51,421 cells (r03). The outline that the freeze fixes, from 53% starting utilization of the scan netlist's 7,421.5 um² and the macros' 7,780.5 um², is a die of 140.076 × 210.114 um (29,431.9 um²) around a core of 137.916 × 207.900 um (28,672.7 um², 770 rows). A later change to the RTL needs a reason from a report, a review or a failing test, given in its commit.

Counter clear (release 1.1)
---------------------------

Release 1.1 adds CTRL[1], a clear of the three core counters that the MSM core's firmware needs for counts per batch (Kalix-MFE interface, section Counter clear). It is carried onto the released layout as a functional ECO. The RTL, testbench, constraints and scripts of release 1.0 stay as they are, so that make still rebuilds and signs off release 1.0, and the change is a patch in ``eco/`` that make applies to a copy.

The clear rides on the snapshot handshake and needs no synchronizer of its own. Four ``clk_fab`` flip-flops are added, all of them scan flip-flops in the ``clk_fab`` chain.

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - loads
   * - ``u_regs.clear_pending_q``
     - 0
     - 1 at a legal CTRL write with ``ahb_hwdata[1]`` = 1, 0 at the copy of the first snapshot after the clear edge; the set wins
   * - ``u_regs.ctrl_enable_q``
     - 0
     - CTRL.enable as written, which CTRL[0] returns
   * - ``u_status_sync.clear_carried_q``
     - none
     - ``clear_pending_q & !clear_sent_q``, only in the cycle that raises the snapshot request
   * - ``u_status_sync.clear_sent_q``
     - 0
     - 1 at a raise that carries the clear, 0 at every copy at which ``clear_pending_q`` would fall, also where a write sets the pending flag again in that edge

``u_regs.enable_q`` keeps its name and its synchronizer into ``clk_core``, and now holds the enable as sent to the core. It follows ``ctrl_enable_q``, except that a rise waits while a clear is pending and its clear edge has not yet been seen on the fabric side, from the write until the copy of the round that carries the clear (``clear_sent_q`` set, and that round's acknowledge back or its request dropped). A fall is never held, so the released bound of 4 ``clk_core`` cycles for a write of 0 stands (design review, row E8). The written value must be kept apart from the one sent, because the write has already replaced CTRL.enable, so the plan's three flip-flops became four (row E6).

On the core side the capture edge of a round whose ``clear_carried_q`` is 1 is the clear edge: the snapshot takes the counts as before, and each counter loads the increment of that edge. The sequencer gets this as one new input beside the core reset.

``clear_carried_q`` has no reset. It changes only at a raise, while the request is low and the core has dropped its acknowledge, and stays stable until the next raise. A fabric reset drops the request at once, but a capture can still be under way in the core for up to three ``clk_core`` edges, and it must read the flag whole. The flag is therefore a qualified crossing: the core reads it only in a capture, which follows from the request synchronizer. The existing bound of one ``clk_core`` period on every path between the clocks makes the flag settle at the counters at least one ``clk_core`` cycle before the earliest capture that reads it, which comes on the third ``clk_core`` edge after the raise.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - counter clear (``clear_carried_q``)
     - clk_fab to clk_core
     - qualified: read only in a capture, stable from the raise to the next raise

The clear falls at the copy of the round after the clearing one, so a round must carry the clear only once. ``clear_sent_q`` marks that the clear has gone out, and both flags fall at the next copy (design review, row E1). CTRL[1] returns the next value of ``clear_pending_q``, as bit 0 returns the next CTRL.enable, so a read right behind the write sees the clear (row E3).

Latency
~~~~~~~

A round of the handshake has four steps, each through a two-flop synchronizer and one edge of logic: the raise reaches the capture in 3 or 4 ``clk_core`` edges, the acknowledge reaches the copy in 3 or 4 ``clk_fab`` edges, the fall of the request reaches the fall of the acknowledge in 3 or 4 ``clk_core`` edges, and that reaches the next raise in 3 or 4 ``clk_fab`` edges. The acknowledge rises at the capture edge itself, and the request falls at the copy edge itself. The n-th edge after an instant comes at most n periods later, so a round lasts at most 8 ``clk_core`` plus 8 ``clk_fab`` cycles (27.1 ns) and at least 4 of each (13.6 ns).

- Clear edge. A round whose raise coincides with W does not carry the clear, so in the worst case that round runs to its end and the next raise carries it: one round plus the 4 ``clk_core`` cycles from that raise to its capture, 12 ``clk_core`` plus 8 ``clk_fab`` cycles (30.7 ns).
- Enable. A held rise is released at the copy edge of the carrying round itself, at most 4 ``clk_fab`` cycles after the clear edge, and the synchronizer adds its usual 4 ``clk_core`` cycles: 16 ``clk_core`` plus 12 ``clk_fab`` cycles (44.2 ns).
- CTRL[1] = 0. From the clear edge, the copy of the carrying round, one more half round to the next raise, its capture and its copy take 8 ``clk_core`` plus 12 ``clk_fab`` cycles, so 20 of each from W (67.8 ns).
- After a core reset, the core's side of the handshake starts from idle at the first edge that samples ``rst_core_n`` high, and the fabric side's acknowledge has fallen by then, since the least reset length (14.2 ns) exceeds the three ``clk_fab`` edges that it needs. The same bounds then hold from that edge.
- After a fabric reset, the request falls at the first edge that samples the reset low, and a capture can follow for at most three ``clk_core`` edges. The next raise comes at least 4 ``clk_fab`` cycles later, so ``clear_carried_q`` is stable through any such capture.

The four new flip-flops join the ``clk_fab`` chain in the register block, after the neighbour that clocks them, so that chain grows from 147 to 151 flip-flops and keeps its ends.

ECO on the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the ECO script was written, we counted on the release 1.0 final database what the change touches (``flow/eco_count.tcl``, about 10 s).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 final database
   * - counter flip-flops
     - 96 ``SDFHx1`` on 9 ``clk_core`` leaves, in x 20.7 to 42.9 um, y 189.3 to 208.4 um (north-west)
   * - their D drivers
     - 78 ``AO32x1``, 11 ``AND2x2``, 6 ``AO21x1``, 1 ``OA331x1``, with ``core_reset`` merged into 75 of them directly
   * - counter cones
     - 400 cells, 291 of them driving only counter D pins, 490 nets in and around them
   * - cones of ``enable_q``, ``hrdata_q[0]``, ``hrdata_q[1]``
     - 60 cells, 12 of them exclusive, 43 nets, reading 17 AHB-Lite ports
   * - ``clk_fab`` flip-flops
     - 147, one chain, median place (34.1, 202.4) um, next to the counters
   * - free area, counters' box grown by 5 um
     - 502 um², of which 36.5 um² in the busiest 10 um window (37 counter flip-flops)
   * - setup slack at SS
     - 101.3 ps at the counters' D pins, 689 to 819 ps in the register block

Copying the counters' cones from the patched synthesis would replace 291 cells and about 490 nets to add one term. The ECO therefore keeps the counters' logic and gates the clear into each D pin: bits 1 to 31 take an AND with the inverted clear, and bit 0 takes D xor (clear and q0), which equals the event of that edge while the old logic counts. The clear itself is rebuilt from the capture's registers and ``clear_carried_q`` in two gates. The register block's changed registers are few and small, so their cones are copied from the patched synthesis, and the old cones' cells that then drive nothing are removed.

The targets of the ECO follow from that count, and stand as goals of its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - cells added
     - at most 200
     - 96 clear gates, 3 bit-0 selects, 2 gates of the clear, about 70 copied cells, 4 flip-flops, 1 port buffer for ``ahb_hwdata[1]``, and about 20 buffers for the clear's fanout of 99 and for hold
   * - cells removed
     - at most 15
     - the 12 cells exclusive to the replaced cones
   * - cells moved or resized
     - 0
     - every start cell is locked
   * - nets routed again
     - at most 360
     - 192 counter D nets (old and new), about 70 copied nets, about 40 nets that the copies read, and about 25 for the clear, clocks, scan enable and scan links

The free area next to the counters (about 500 um² within 5 um) takes the 101 new gates of about 0.1 um² each easily, although the busiest window has little room, so some gates land a few um from their flip-flop. The counters' 101 ps of setup slack covers the added gate. Only the changed nets are routed again, and a new cell is placed at the mean of the cells on its nets before it is legalized among the locked ones.

Speed grade 1333
----------------

The next revision of the MSM core runs its loader and bucket engine at 1.333 GHz. Speed grade 1333 is the function of release 1.1 implemented again with ``clk_core`` at 750 ps instead of 888.889 ps, 18.5% faster, so that the block drops into the same site. Releases 1.0 and 1.1 stay as they are and still rebuild and sign off.

For a drop-in, the grade keeps:

- the outline of release 1.0 (140.076 × 210.114 um), its LEF abstract and its pin table,
- every port's behaviour in cycles, with the pair interval of 68 cycles and the latency of 80 cycles for every pair that release 1.0 measures, and the register map with CTRL[1],
- every other limit of this specification: SS 0.63 V 100 C with 5% OCV, 27 ps of setup uncertainty on ``clk_core`` and 75 ps on ``clk_fab``, hold with 8 ps at SS and FF and 6 ps of margin at FF, ``clk_fab`` at 400 MHz, scan shift at 100 MHz, static IR drop within 3% per rail, SLVT at most 25% of cells, and signals on M1 to M7.

The sources are the copy of release 1.1 (the RTL with ``eco/counter_clear.patch``) and, where placed timing calls for it, a second patch of the RTL alone, which make applies to a copy of its own. Each change in that patch answers a path in a placed-timing report of the grade. The testbench is that of release 1.1, with its clear runs timed from the clocks they are given (design review, row G6), and it runs at 750 ps. The grade has its own sign-off configuration, ``kalix_mfe_1333``, and its own build folder. Its constraints are ``constraints/kalix_mfe_1333_func.sdc``, the functional constraints of release 1.0 with ``core_period`` set to 750, and the shift constraints of release 1.0. The bound of one ``clk_core`` period on every path between the clocks therefore becomes 750 ps.

Budget at 750 ps
~~~~~~~~~~~~~~~~

A path inside ``clk_core`` loses 138.9 ps (888.889 − 750) of its budget, so every endpoint of the 1.0 layout with less than +138.9 ps of setup slack fails at 750 ps as it stands. The uncertainty of 27 ps stays, so a path may now take 723 ps from its clock edge to its setup instead of 861.9 ps. A path that takes t ps at 888.889 ps, with t = 888.889 − 27 − slack, must become (t − 723) / t faster.

Ports keep their outside budgets in ns, because these are the neighbours' clock-to-output and wire delays, which do not shrink with the clock. The block's own share of a port path is the period less the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - inside at 888.889 ps
     - inside at 750 ps
   * - ``in_data``, ``in_valid``, ``rst_core_n``, ``in_ready``
     - 400 ps
     - 888.889 − 400 − 27 = 462 ps
     - 750 − 400 − 27 = 323 ps
   * - ``out_data``, ``out_digits``, ``out_valid``, ``out_ready``
     - 355 ps
     - 888.889 − 355 − 27 = 507 ps
     - 750 − 355 − 27 = 368 ps
   * - AHB-Lite, ``rst_fab_n``
     - 1.25 ns
     - 2.5 − 1.25 − 0.075 = 1.175 ns
     - 1.175 ns
   * - every port in shift
     - 3 ns
     - 7 ns
     - 7 ns

These shares are before OCV. The late derate of 5% applies to the cells and wires inside the block, so their underated delay must stay below about 308 ps (323 / 1.05) on the west side and 350 ps (368 / 1.05) on the east side. A port path loses the same 138.9 ps as an internal one, but out of 462 or 507 ps rather than 862 ps, so a port path near its limit must become faster by a larger fraction.

The paths of the 1.0 layout that fail or come close at 750 ps are below. The internal classes are the five worst paths of the 1.0 sign-off (record of run r07), the counters come from the count on the 1.0 final database and from release 1.1 (r09), and the port groups from the timing models check of r08 (the block's figures).

.. list-table::
   :header-rows: 1

   * - path class
     - slack at 888.889 ps
     - slack at 750 ps as built
     - needed
   * - phase-4 sign-magnitude step (``u_decompose.v2_q`` to ``result_q``)
     - +84.7 ps
     - −54.2 ps
     - 7.0% (777.2 to 723 ps)
   * - phase-4 three-term sum (``lane1_digits_q`` to ``v2_q``)
     - +85.4 ps
     - −53.5 ps
     - 6.9% (776.5 to 723 ps)
   * - decomposition loop (``digit_q`` to ``acc_sum_q``)
     - +89.5 ps
     - −49.4 ps
     - 6.4% (772.4 to 723 ps)
   * - endomorphism final addition (``operand_q`` to ``operand_q``)
     - +90.1 ps
     - −48.8 ps
     - 6.3% (771.8 to 723 ps)
   * - counters' increment as the ECO built it (release 1.1)
     - +72.8 ps
     - −66.1 ps
     - 8.4% (789.1 to 723 ps)
   * - counters' increment in the 1.0 netlist
     - +101.3 ps
     - −37.6 ps
     - 4.9% (760.6 to 723 ps)
   * - east stall (``out_ready`` to ``u_input.ready_q``)
     - +89.3 ps
     - −49.6 ps
     - 12% inside the block (418 to 368 ps)
   * - west inputs to the west stream register
     - +132.9 ps
     - −6.0 ps
     - 1.8% inside the block (329 to 323 ps)
   * - ``rst_core_n`` to the ``clk_fab`` synchronizer, bounded by one ``clk_core`` period
     - +140.6 ps
     - +1.7 ps
     - no margin left
   * - ``rst_core_n`` to ``core_reset``
     - +228.5 ps
     - +89.6 ps
     -
   * - ``in_ready``
     - +240.2 ps
     - +101.3 ps
     -
   * - east outputs
     - +278.0 ps
     - +139.1 ps
     -

Internal paths must become 6.3 to 7.0% faster, and 8.4% for the counters as the ECO left them. The east stall needs more. Its part inside the block is 507 − 89.3 = 418 ps (422 ps if it is taken at the worst 1.0 slack of +84.7 ps, within which the five classes lie), against 368 ps, which is 12 to 13%. About 90 ps of it is the wire across the die from ``out_ready`` on the east edge to the register behind ``in_ready`` on the west edge, which neither Vt nor sizing changes much. The cells must then lose 50 to 54 ps of their 328 to 332 ps, 15 to 16%. The west inputs miss by 6 ps, and part of their delay is the hold padding of about two delay cells on each ``in_data`` bit (section Hold). The path from ``rst_core_n`` to the ``clk_fab`` synchronizer crosses the die from the south centre to the register block at the north centre, and its bound falls with the period, so it keeps only 1.7 ps.

The table names classes, not every endpoint. The budget is built from every 1.0 endpoint under +138.9 ps, and placed timing at 750 ps gives their count by class.

Means, in order
~~~~~~~~~~~~~~~

The grade was planned to use the following means in this order, each only where placed timing at 750 ps showed that the one before it was not enough. No change may move any port by a cycle. The first means was enough (section Results).

1. Synthesis and placement at 750 ps. A fresh synthesis of the 1.1 RTL builds the clear into the counters' logic and does not carry the ECO's extra gate on each bit, so the counters start from the 4.9% of the 1.0 netlist rather than the 8.4% of release 1.1. The outline is fixed, and the floorplan check allows the scan netlist's starting utilization 0.5 point above 53%, about 143 um² of cells, so the cell area that synthesis adds at 750 ps is read before placement.
2. Vt. SLVT is 2.7% of the cells in release 1.0, and the cap of 25% is about 12,400 of 49,600 cells. At placement we first count the cells on paths within 50 ps of the clock, by unit. If the decomposition and endomorphism strips together would need more than the cap, the RTL changes below come before any more SLVT.
3. RTL changes, in this order:

   - The east stall, first, because Vt cannot speed up its wire. The west side forms the next ``in_ready`` both for ``out_ready`` = 0 and for ``out_ready`` = 1, and ``out_ready`` selects between the two at the register. Only a multiplexer then follows the wire across the die, and ``in_ready`` keeps its cycles.
   - The sign-magnitude step of phase 4 over one more cycle. C_dec becomes 63 at w = 8, still within ENDO_CYCLES = 67, so P does not move. The D write request moves from T + 65 to T + 66, six cycles before the output stage's first read at T + 72.
   - A copy of the digit register for each half of the decomposition strip, which halves the broadcast of the loop. Each copy is placed at the centre of its half (slices 64 and 192). Synthesis merges equal registers unless told not to, so both copies are kept in the RTL and in the synthesis settings, and the placement check counts two (design review, row G4).
   - A result register for the endomorphism's final addition. The addition cannot take another cycle inside the loop, because the loop's 67 cycles set P (design review, row G2). It moves into a register of its own after the loop, which overlaps the first cycles of the next pair. The E write request then comes one cycle later, at T + 71, or T + 72 after a moved X read. The output stage reads E at T + L − 8 = T + 72 at the earliest, and a read takes a write request to its slot in the same cycle (section Memories), so the first output beat does not move. The result register may therefore add one cycle to the E write, and no more.

4. The clock tree. Skew on the loop registers is read before useful skew is tried, and only a skew that the project's own script measures is counted.

Hold is set by the clock tree and the FF corner, not by the period. Faster SLVT cells on short paths add hold buffers, for which the 53% outline has room (1,642 in the grade against 1,264 in release 1.0).

Resets at 750 ps
~~~~~~~~~~~~~~~~

We number the ``clk_core`` edges that sample ``rst_core_n`` low 1 to 16, so edge 17 is the first that samples it high. ``core_reset`` is registered, so a capture and a rise of the acknowledge can still come at edge 1, the acknowledge clears at edge 2, and the request synchronizer is held in reset up to edge 17.

- The clock gates open and every flip-flop behind them resets within three cycles, as at 888.889 ps.
- The core reset flag reaches the fabric side within three ``clk_fab`` edges, 7.5 ns. ``rst_core_n`` is low for 16 × 750 ps = 12.0 ns, which leaves 4.5 ns (6.7 ns at 888.889 ps).
- The fabric side's acknowledge must be down before the core leaves reset. The acknowledge clears at edge 2, and the fabric synchronizer shows it low within three ``clk_fab`` edges, 7.5 ns. Edge 17 comes 15 × 750 ps = 11.25 ns after edge 2, which leaves 3.75 ns (5.8 ns at 888.889 ps).
- No capture may follow the reset while the fabric side is still copying the last one. That copy comes within four ``clk_fab`` edges of the acknowledge's rise (section Latency, which counts a metastable first stage), 10 ns after edge 1 at the latest. The request synchronizer samples again at edges 18 and 19, so the earliest new capture is edge 20, 19 × 750 ps = 14.25 ns after edge 1, which leaves 4.25 ns (6.9 ns at 888.889 ps).

The tightest of these is the acknowledge, which needs (N − 1) × 750 ps > 7.5 ns, so N ≥ 12. The least length of ``rst_core_n`` stays 16 ``clk_core`` cycles, 12.0 ns at 750 ps, with four cycles of margin.

For ``rst_fab_n``, the register block and the fabric side of the handshake reset at the first ``clk_fab`` edge that samples it low. The request is low from that edge until the first edge that samples the reset high, which raises it again, so for 4 × 2.5 = 10 ns. The core must drop its acknowledge before the fabric's acknowledge synchronizer, held in reset until then, samples it again at that edge. A capture can still follow for three ``clk_core`` edges after the request falls, and the acknowledge is down by the fourth, 4 × 750 ps = 3.0 ns (3.6 ns at 888.889 ps), which leaves 7.0 ns. The least length of ``rst_fab_n`` stays 4 ``clk_fab`` cycles, 10 ns.

Counter clear at 750 ps
~~~~~~~~~~~~~~~~~~~~~~~

Every step of the section Latency counts edges of one clock at a time, and the n-th edge after an instant comes at most n periods later at any ratio of the clocks, so the bounds in cycles stand. A round lasts at most 8 × 750 ps + 8 × 2.5 ns = 26.0 ns (27.1 ns at 888.889 ps) and at least 4 × 750 ps + 4 × 2.5 ns = 13.0 ns (13.6 ns).

.. list-table::
   :header-rows: 1

   * - after W, at most
     - cycles
     - at 888.889 ps
     - at 750 ps
   * - clear edge
     - 12 ``clk_core`` plus 8 ``clk_fab``
     - 30.7 ns
     - 9.0 + 20.0 = 29.0 ns
   * - enable of the same write reaches the core
     - 16 ``clk_core`` plus 12 ``clk_fab``
     - 44.2 ns
     - 12.0 + 30.0 = 42.0 ns
   * - CTRL[1] reads 0
     - 20 ``clk_core`` plus 20 ``clk_fab``
     - 67.8 ns
     - 15.0 + 50.0 = 65.0 ns

The steps that compare times of the two clocks were checked again at 750 ps.

- After a core reset the bounds count from edge 17, because the fabric side's acknowledge has fallen by then. The section Latency compares the least reset length of 14.2 ns with the three ``clk_fab`` edges that the acknowledge needs. At 750 ps the comparison is 11.25 ns from edge 2 to edge 17 against 7.5 ns (previous section), and it still holds.
- ``clear_carried_q`` is a qualified crossing whose margin comes from the bound on paths between the clocks. In the grade's constraints that bound is 750 ps, so the flag settles at the counters within 750 ps of the raise. The earliest capture that reads it is the third ``clk_core`` edge after the raise, at least 2 × 750 ps = 1.5 ns later, so the flag is still stable at least one ``clk_core`` cycle before it. The margin holds because the bound follows the period. With the 1.0 bound of 888.889 ps it would be 611 ps, less than a cycle.
- After a fabric reset a capture can follow for three ``clk_core`` edges, 2.25 ns, while the next raise comes 10 ns after the request fell, so ``clear_carried_q`` is stable through that capture. A pending clear, if performed, is performed within those 2.25 ns.
- Outside a core reset, a snapshot is copied within four ``clk_fab`` edges of its capture (10 ns), and the next copy comes at most one round (26.0 ns) later. A read therefore takes a value at most 36 ns old at the edge of its address phase (37.1 ns at 888.889 ps), within the 100 ns that the interface states, so the firmware's waits of 110 ns and 100 ns stand.

None of the steps of the 1.0 and 1.1 arguments fails at 750 ps, and no length or bound in cycles changes.

Synchronizers
~~~~~~~~~~~~~

Four two-flop synchronizers cross between the clocks (section Resets and crossings). At 750 ps they change as follows.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - resolution time per stage
     - sampling
     - input toggles
   * - CTRL.enable
     - clk_core
     - 138.9 ps less
     - 18.5% more often
     - with CTRL writes, as before
   * - snapshot request
     - clk_core
     - 138.9 ps less
     - 18.5% more often
     - twice a round, up to 4.3% more often (27.1 / 26.0)
   * - snapshot acknowledge
     - clk_fab
     - unchanged
     - unchanged
     - twice a round, up to 4.3% more often
   * - core reset flag
     - clk_fab
     - unchanged
     - unchanged
     - with core resets, as before

The MTBF of a synchronizer is exp(t_r / τ) / (T_w · f_clk · f_data), so it falls exponentially with the resolution time it loses and in proportion to its sampling and toggle rates, and the two ``clk_core`` synchronizers lose by far the most. ``make mtbf`` (``analysis/mtbf/``) finds τ and T_w for the synchronizers' flip-flop, ``SDFHx1_ASAP7_75t_L``, at SS, 0.63 V and 100 C, from 405 simulations of the kit's transistor netlist with its SS models. The data edge is moved towards the balance point of the first stage, and τ and the intercept come from a fit of clock-to-QN against the log of the offset over 10^-16 to 10^-14 s.

.. list-table::
   :header-rows: 1

   * - case
     - τ
     - T_w
   * - D rising, 1.5 fF between the stages, clock slew 40 ps
     - 12.03 ps
     - 4.71 ps
   * - D falling
     - 11.90 ps
     - 5.35 ps
   * - 4 fF between the stages
     - 11.93 ps
     - 5.69 ps
   * - clock slew 20 ps
     - 12.11 ps
     - 5.36 ps

τ moves by about 1% over the cases, and T_w counts the side that keeps the old value as wide as the capture side, which halves the MTBF. The resolution time is the period less the second stage's setup (15.4 or 24.8 ps), the first stage's clock-to-QN (71.1 or 71.8 ps) and 5 ps for the placed wire: 787 ps at 888.889 ps and 648 ps at 750 ps for a ``clk_core`` stage, and 2,398 ps for a ``clk_fab`` stage. The toggle rates are the highest the design allows: 400 MHz for CTRL.enable, which AHB-Lite can write in every cycle, one toggle per half round for the request and the acknowledge, and two in 17 ``clk_core`` cycles for the core reset flag.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - MTBF at 888.889 ps
     - MTBF at 750 ps
   * - CTRL.enable
     - 7.0 × 10^14 years
     - 5.1 × 10^9 years
   * - snapshot request
     - 1.9 × 10^15 years
     - 1.3 × 10^10 years
   * - snapshot acknowledge
     - 9.9 × 10^73 years
     - 9.5 × 10^73 years
   * - core reset flag
     - 1.1 × 10^74 years
     - 9.3 × 10^73 years

The ``clk_core`` synchronizers lose a factor of about 1.4 × 10^5, and the lowest figure, CTRL.enable at 750 ps, is 2.3 × 10^9 years in the case with 4 fF between the stages. The local slope of the fit still rises slowly towards the balance point, and a τ 2% above the fit would lower that figure by a factor of 2.9. The clock uncertainty would lower each ``clk_core`` figure by a factor of about 9 if all of it were jitter. Supply noise, other corners and local variation were not simulated. Two flip-flops still give more than 10^9 years at 750 ps, so the grade keeps its synchronizers as they are.

Power and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

The specification counts 4 mW for each SRAM at full rate. Scaled to the clock that is 4 × 1.333 / 1.125 = 4.74 mW per macro, 23.7 mW for the five.

Release 1.0 reports 57.6 mW at 1.125 GHz on the sustained workload, 35.8 mW of it in the macros (r07 and r08). Five macros at 4 mW would be 20 mW, so the macro figure also holds the Liberty view's own power, and the two figures do not agree. Scaled with the clock, release 1.0 would give about 68 mW and a static drop of 0.87% (0.73% × 1.185), before the SLVT leakage and the extra buffers of the grade. Such a scaling would carry the disagreement into the grade, so static IR drop is measured again on the grade's routed layout, with 4.74 mW for each SRAM and the cell power of the sustained workload run at 750 ps. The block is one level, so the whole 3% per rail is its own.

Results
~~~~~~~

Synthesis at 750 ps and placement met the clock with ideal clocks (r10). The record of the placed layout found no setup endpoint under 0 ps and four within 50 ps, whose paths hold 58 cells, against an SLVT cap of 11,745. The routed layout met 750 ps after repair on the tree and the global routes (r11), so none of the four RTL changes was taken and the grade's RTL is release 1.1's. The table gives the worst slack of each class of the budget in the placed record (r10, ideal clocks) and on the routed, extracted layout (r11). No endpoint of any class is under 0 ps at either point.

.. list-table::
   :header-rows: 1

   * - path class
     - slack at 750 ps from the 1.0 layout
     - placed (r10)
     - routed (r11)
   * - phase-4 sign-magnitude step
     - −54.2 ps
     - +46.7 ps
     - +90.6 ps
   * - phase-4 three-term sum
     - −53.5 ps
     - +53.0 ps
     - +66.4 ps
   * - decomposition loop
     - −49.4 ps
     - +58.6 ps
     - +46.0 ps
   * - endomorphism final addition
     - −48.8 ps
     - +57.1 ps
     - +64.3 ps
   * - counters' increment
     - −37.6 ps (1.0 netlist)
     - +52.7 ps
     - +77.9 ps
   * - output stage
     -
     - +43.0 ps
     - +16.7 ps
   * - east stall
     - −49.6 ps
     - +79.5 ps
     - +67.8 ps
   * - west inputs
     - −6.0 ps
     - +88.8 ps
     - +71.9 ps
   * - ``rst_core_n``, the ``clk_fab`` synchronizer included
     - +1.7 ps
     - +153.0 ps
     - +8.6 ps

The Vt plan is that of release 1.0. Synthesis and every repair may use LVT and SLVT cells for logic, while flip-flops, latches, clock gates and clock buffers stay LVT, and the Vt check fails above 25% of the cells. No cells were swapped to SLVT by hand or by a separate step, and 11.9% of the routed cells are SLVT. No useful skew was used. The tree is built with the settings of release 1.0, a skew bound of 30 ps included, and the loops met 750 ps with it, so no skew was measured on the loop registers for that purpose.

A fresh synthesis at 750 ps is what closes the gap: it maps the loops and the phase-4 steps for the shorter clock, with 2,897 SLVT cells against 1,867 at 888.889 ps, and repair after the tree takes SLVT to 11.9% of the placed cells, half the cap. The east stall's wire stays, but its cells are faster. The sign-off's worst setup path is ``rst_core_n`` into the ``clk_fab`` synchronizer of the core reset flag (+17.1 ps, r12), whose bound of one ``clk_core`` period between the clocks shrinks with the clock and whose wire crosses the die from the south centre to the register block.

.. list-table::
   :header-rows: 1

   * - RTL change
     - taken
     - reason
   * - east stall, ``in_ready`` selected by ``out_ready`` at the register
     - no
     - +79.5 ps placed, +67.8 ps routed
   * - phase-4 sign-magnitude step over one more cycle
     - no
     - +46.7 ps placed, +90.6 ps routed
   * - two copies of the digit register
     - no
     - decomposition loop +58.6 ps placed, +46.0 ps routed
   * - result register of the endomorphism
     - no
     - +57.1 ps placed, +64.3 ps routed

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - speed grade 1333 (r12)
   * - setup slack, func at SS
     - not negative at 750 ps
     - +17.1 ps
   * - hold slack at FF and SS
     - 6 ps of margin at FF
     - +6.7 ps at FF, +24.8 ps at SS
   * - pair interval and latency, bench workload at 750 ps
     - 68 and 80 cycles for every pair
     - 68 and 80
   * - SLVT share
     - at most 25% of cells
     - 11.9%
   * - starting utilization, placed and routed cells
     - 53% within 0.5 point
     - 52.96%, 49,945 cells of 8,032 um²
   * - power on the sustained workload, macros at 4.74 mW
     -
     - 68.5 mW, 42.3 mW of it in the macros
   * - static IR drop on VDD and VSS
     - within 3% per rail
     - 0.82% and 1.51%

The 42.3 mW of the macros is what the sign-off's power check gives the five SRAMs from their single Liberty view and the 4.74 mW of the limits. It is more than 5 × 4.74 mW, as the 35.8 mW of release 1.0 was more than 5 × 4 mW, so the power and drop figures remain estimates (G5). The drop on VSS is more than twice that of release 1.0 (0.64%), with its worst point at a trunk buffer of the ``clk_core`` tree beside the east SRAMs.

Release 1.3, power
------------------

Release 1.3 is the function of release 1.1 implemented again at 888.889 ps (1.125 GHz) with less power, as a drop-in for the same site. It keeps the outline of release 1.0 (140.076 × 210.114 um) with its LEF abstract and pin table, the behaviour in cycles of every port of release 1.1 (a pair interval of 68 and a latency of 80 cycles for every pair), and the register map with CTRL[1]. Every limit of this specification stands, among them SS with 5% OCV, the clock uncertainties, hold with 6 ps of margin at FF, static IR drop within 3% per rail, SLVT at most 25% of cells and signals on M1 to M7. Releases 1.0, 1.1 and 1.2 stay as they are.

The goal is at most 45.0 mW on the sustained workload, about 22% below release 1.1. It is the power figure of the sign-off (``power_mw``), taken at TT from the bench's workload run (``test=workload``) at 888.889 ps.

The sources are the patched copy of release 1.1 with a second patch of the RTL alone, ``lp/sram_clock_gate.patch``, which ``make lp-src`` applies to a copy of its own in the build folder. The release is signed off by its own configuration, ``kalix_mfe_lp``, and is built in ``build/kalix_mfe_lp/`` with the settings of ``flow/config_lp.mk`` and the constraints of release 1.0. The hand-off views of 1.3 are in ``views/1.3/``, and the LEF and pin table are those of release 1.0.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.1 takes 57.58 mW in the sign-off of its clean-checkout build (r12). By kind, 29.35 mW of it is internal, 7.51 mW switching and 0.71 mW leakage power, and the remaining 20 mW is the allowance for the SRAMs. The budget of release 1.3 follows from release 1.1's power report by module and register group (r14), and the last column is the sign-off of the layout of 1.3 (r16).

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1, mW (r14)
     - planned change
     - release 1.3, mW (r16)
   * - SRAM allowance, 4 mW for each of five
     - 20.00
     - none, counted whatever the activity
     - 20.00
   * - macros, Liberty view
     - 15.81
     - SRAM clock gates, about 15.3 recovered
     - 1.13
   * - holding registers, 1,280 flip-flops
     - 1.81
     - gated by their load, if the numbers pay
     - 0.06
   * - read registers, 1,280 flip-flops
     - 1.68
     - gated by the read, if the numbers pay
     - 0.06
   * - clock tree buffers
     - 4.75
     - less, below the new gates
     - 3.03
   * - the other cells
     - 13.53
     -
     - 13.48
   * - total
     - 57.58
     - about 43 with the macro gates alone, goal at most 45.0
     - 37.76

The sign-off adds 4 mW to every SRAM instance whatever it does, so no change recovers those 20 mW. The other 15.8 mW of the macros is the Liberty view's own. The view charges 1.345 pJ for every rise and every fall of the ``clk`` pin, with no condition on ``ce_in``, and every macro is clocked by the free-running ``clk_core``. Each macro therefore draws about 3.0 mW of clock-pin power, also in the cycles in which it does nothing. On the sustained workload the macros are enabled in only 11 of the 5 × 68 macro-cycles of a pair (K 2, X 3, Y 2, D 2 and E 2).

We clock each macro only in its enabled cycles. The clock-pin power then falls to about 11/340 of 15.1 mW, 0.5 mW, which gives about 43 mW against the goal of 45.0 mW. The macro gates alone gave 42.72 mW (r15). The wrapper's holding and read registers were then gated as well, because the power report of that build showed that they save far more than the hold buffers that they cost (section Further groups), and release 1.3 takes 37.76 mW.

The cells take 21.8 mW, 0.71 mW of it leakage. The decomposition and the endomorphism are busy in 62 and 67 of the 68 cycles, so their unit clock gates are nearly always open and gating them harder saves little. Leakage is too small for a change of Vt to matter.

Gated SRAM clock
~~~~~~~~~~~~~~~~

Each ``mfe_sram_64x256`` clocks its macro through a clock gate of its own, ``u_macro_gate``, placed beside the macro. It is an ``mfe_clock_gate``, an ``ICGx1_ASAP7_75t_L``, the cell that the testbench models.

.. list-table::
   :header-rows: 1

   * - gate port
     - connection
   * - ``clk``
     - ``clk_core``, the clock of the wrapper
   * - ``enable``
     - ``macro_enable & !scan_en``
   * - ``test_enable``
     - tied to 0
   * - ``gated_clk``
     - the ``clk`` pin of the macro, through the macro's clock buffer once the tree is built

``macro_enable`` is the ``ce_in`` term of release 1.1 (``read | hold_valid_q | write``), which is high for a read, for a held write that drains and for a new write. The macro's ``ce_in`` keeps that term unchanged. The wrapper gains a ``scan_en`` input, driven from the top-level port.

The gate's latch takes the enable while the clock is low, so the macro sees a rising edge in the cycles in which ``ce_in`` is high and in no other. At an edge with ``ce_in`` low the macro of release 1.1 did nothing, and in functional use ``scan_en`` is 0, so no read, write or forwarded word changes.

SRAMs in scan
~~~~~~~~~~~~~

The macros are not in the scan chains, and the flip-flops that form ``macro_enable`` hold random values in shift. With only the test enable tied low, the gate would open whenever, for example, ``hold_valid_q`` is 1 and ``read`` is 0, and the macro would write a random word at that shift edge (design review, row P3). The ``scan_en`` term keeps the gate closed for the whole shift, so the macros see no clock edge and keep their contents through a shift, which they did not in releases 1.0 and 1.1. In a capture cycle ``scan_en`` is 0, and the macros act as in functional use on whatever the shift has loaded into the flip-flops.

Note that the three unit gates and the two register gates of each wrapper work the other way round. Their test enable is ``scan_en``, so they are open in shift, because the flip-flops behind them are in chains.

SRAM clocks in the tree
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM step of the clock tree stage (section Clock tree) takes a gated macro as follows. Where no gate drives the pin the step is that of release 1.0, so releases 1.0, 1.1 and 1.2 rebuild to the same layout.

.. list-table::
   :header-rows: 1

   * - step
     - macro without a gate (releases 1.0 to 1.2)
     - gated macro (release 1.3)
   * - before the tree is built
     - the macro's ``clk`` pin leaves the clock net
     - the gate's clock pin leaves the net, and the macro stays on the gated net
   * - after the tree is built
     - a BUFx12 beside the pin drives it
     - the BUFx12 is put between the gate's output and the macro's pin, and the gate is placed beside the buffer
   * - tap
     - the buffer's input joins the chosen net of the register tree
     - the gate's clock pin joins the chosen net
   * - pins timed to choose the tap
     - the macro's inputs
     - the macro's inputs and the gate's ``ENA`` (its clock-gating setup and hold), with the delay of the gate and the buffer
   * - kept from resizing
     - the buffer
     - the buffer and the gate

The tap is chosen as before, among the trunks and the nearest leaf drivers, as the net that brings the hold slack of the timed pins to 15 ps at both corners while keeping at least 100 ps of setup slack. A trunk is a net whose loads are all buffers or other macros' gates. Without the second kind, the first macros to take a second-level net took it away from the later ones, and one macro's inputs were left at −14.9 ps of hold (r15). The buffer stays because the ICGx1 alone would drive the 25 fF pin with about 300 ps of slew and 141 to 151 ps of delay at SS, against the sign-off's limit of 60 ps on clock-pin slew at TT (design review, row P1).

Hold and setup
~~~~~~~~~~~~~~

Through the gate and its buffer, the macro clock arrives later than a leaf of the register tree unless the tap is taken earlier in the tree. A later macro clock costs hold at the 1,320 macro inputs, each with 50 ps of hold. Release 1.1 meets them with 30 hold buffers (r06, kept by the ECO) only because its tap was chosen for hold. It also costs setup on the read path, from the macro's clock through its 218 ps clock to output and the forwarding multiplexer to the read register. That path takes about 505 ps of the 862 ps even with a gate of 151 ps, so hold is the side to watch.

Clocks are ideal at placement, so placed timing shows neither. Both are read after the tree is built, hold at FF and SS and setup at SS, by the repair stages of section Hold and by the sign-off. The run record of release 1.3's layout gives the count of hold buffers before and after the change.

Further groups
~~~~~~~~~~~~~~

We gate a further group only where the sign-off's power report per instance, on the gated build, shows that it saves more than the hold buffers that it costs once the tree is built. Groups are taken largest first, and each change names the group that it answers and what it saved in a run record. No change may move a port by a cycle or change a value that the interface specifies.

After the macro gates, the two largest groups on the free-running clock were each wrapper's holding register and read register, 256 flip-flops each (r15). Both load in a few cycles of a pair and take clock-pin power in every cycle. Each wrapper therefore has two more clock gates, both with ``scan_en`` as their test enable, so that their flip-flops shift like every other chain flip-flop.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
     - why nothing at the ports changes
   * - ``u_hold_gate``
     - ``hold_load``
     - ``hold_data_q``
     - the register loaded on exactly this term before, through a multiplexer that the gate replaces
   * - ``u_read_gate``
     - ``read_issued_q``
     - ``read_data_q``
     - the register now loads only at the end of cycle c + 1 after a read in cycle c, and every reader takes the data in cycle c + 2 alone (section Memories)

Between reads, ``read_data_q`` keeps the last word read, where release 1.1 loaded the macro's unchanged output in every cycle. The two differ only in the cycle after a forwarded read, when no reader looks. The locked bench, the unit testbench and the equivalence of every netlist with the RTL of 1.3 cover the change.

.. list-table::
   :header-rows: 1

   * - group (r15 against r16)
     - before, mW
     - after, mW
     - saved, mW
   * - ``hold_data_q``, five wrappers, with their gates
     - 1.81
     - 0.06
     - 1.75
   * - ``read_data_q``, five wrappers, with their gates
     - 1.68
     - 0.07
     - 1.62
   * - clock tree buffers (412 and 469)
     - 4.73
     - 3.03
     - 1.70
   * - hold buffers (1,511 and 1,862)
     - 0.04
     - 0.09
     - −0.04
   * - whole block
     - 42.72
     - 37.76
     - 4.96

The clock tree saves as much as the registers, because the branches below the new gates switch only when they open. The cost is hold. The holding register drives the macro's data inputs, so those inputs now launch from a gated branch, and the macro inputs took 642 hold buffers against 95 (r16). In all the block has 351 more hold buffers, whose power is 0.04 mW. Setup slack at SS went from +41.6 to +44.2 ps, and hold at FF from +7.1 to +6.1 ps (r16). Further groups on the free-running clock are small: the largest left are the multipliers' accumulators, which are already behind their unit gates and busy in 62 and 67 of the 68 cycles.

Verification
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - what it must show
   * - unit testbench of the gated wrapper (``tests/unit/lp``, ``make lp-unit``)
     - random reads and writes, same-slot collisions and held writes in every order agree with a plain memory model, the edges at the macro's clock pin match the expected enable, and in shift mode the macro sees no edge and keeps its contents
   * - ``make lp-unit-faults``
     - the unit testbench fails on a copy whose macro gate misses the drain of a held write, on one without the ``scan_en`` term, on one whose read register gate opens a cycle early, on one whose holding register gate is always open, and on one whose holding register keeps bit 255 at 0
   * - locked bench of release 1.1, unchanged
     - every run passes on the RTL of 1.3 and on every netlist, with coverage and mutants
   * - scan shift simulation
     - a pattern shifts through every chain of the final netlist
   * - equivalence (``make lp-equiv-synth``, ``lp-equiv-placed``, ``lp-equiv-final``)
     - the synthesized, placed and final netlists equal the RTL of 1.3
   * - sign-off ``kalix_mfe_lp``
     - ``power_mw`` within 45.0 mW, setup, hold and clock-gating slack, and clock-pin slew at TT
   * - run record of release 1.3's layout
     - the five taps, with the slew at each macro clock pin at TT and SS, and the count of hold buffers before and after

Release 1.4, compact derivative
-------------------------------

Release 1.4 is release 1.3 laid out again in a smaller die, for an MSM core that gives the block a smaller site. Its function is that of release 1.1 with the SRAM clocks and the wrappers' holding and read registers gated, and the RTL of release 1.3 is used unchanged. ``clk_core`` stays at 888.889 ps (1.125 GHz). The die may take at most 23,545.5 um², 80% of release 1.0's 29,431.9 um², with its height 1.5 times its width, and the layout carries spare cells for metal-only changes.

Every limit of this specification stands. Among them are SS with 5% OCV, the clock uncertainties, hold with 6 ps of margin at FF, the port budgets, static IR drop within 3% per rail, SLVT at most 25% of cells, signals on M1 to M7, power on M8 and M9, and the power goal of release 1.3, at most 45.0 mW on the sustained workload. The pin rules of the requirements stand as well (inputs west and outputs east in bit order from north to south, AHB-Lite north, clocks, resets and scan south, pins on M4 to M7), and so do the slices and full scan with nine chains. The LEF abstract and the pin table are new, so release 1.4 is a derivative for a smaller site and not a drop-in for releases 1.0 to 1.3, which stay as they are.

The netlist is release 1.3's synthesis (``make lp-synth``) with the scan swap, laid out with the settings of ``flow/config_compact.mk``. These include the settings of release 1.0 and change only the outline, the place of K and X, and the spare cells. ``make compact-layout`` builds the layout in ``build/kalix_mfe_compact/`` with the constraints of release 1.0, ``make compact-handoff`` writes its views and ``make compact-views`` copies them to ``views/1.4/``, the LEF abstract and the pin table included. The configuration ``kalix_mfe_compact`` signs it off with its own locked limits. The figures of this section come from the floorplan stages (outline, slices and spare cells) of that layout.

Outline
~~~~~~~

The grid of the kit sets the outline. Rows are 0.27 um tall and sites 0.054 um wide, and the core is a whole number of double sites (0.108 um) wide, as in release 1.0. The core lies four rows (1.08 um) inside the die on each side. With R core rows the die is 0.27R + 2.16 um tall and, at an aspect of 1.5, 0.18R + 1.44 um wide, so the core is 0.18R − 0.72 um wide. That width is a whole number of double sites only when R is one more than a multiple of 3.

.. list-table::
   :header-rows: 1

   * - core rows
     - die, um
     - die area, um²
     - core width
   * - 688
     - 125.28 × 187.92
     - 23,542.6
     - 123.12 um, 1,140 double sites
   * - 689
     - 125.46 × 188.19
     - 23,610.3
     - 1,141.67 double sites, not legal
   * - 690
     - 125.64 × 188.46
     - 23,678.1
     - 1,143.33 double sites, not legal
   * - 691
     - 125.82 × 188.73
     - 23,746.0
     - 123.66 um, 1,145 double sites

The die area grows with R, and 689 rows already exceed the goal of 23,545.5 um² at the exact aspect, so 688 rows is the largest outline under the goal. The next legal outline, 691 rows, is 200.5 um² over it. Release 1.4 therefore has a core of 123.12 × 185.76 um (688 rows, 2,280 sites, 22,870.8 um²) in a die of 125.28 × 187.92 um (23,542.6 um²), against a core of 137.916 × 207.9 um (770 rows) in a die of 140.076 × 210.114 um for release 1.0. The settings fix both as coordinates (``DIE_AREA``, ``CORE_AREA``), as for release 1.0.

Release 1.3's scan netlist has 42,681 cells, 10,179 of them scan flip-flops, with 7,275.2 um² of cell area. With the macros' 7,780.5 um² over the core's 22,870.8 um² the starting utilization is 65.83%. The rule of release 1.0 (section Floorplan), 53%, gives way to the die-area goal in this derivative alone. The floorplan check of 1.4 holds the netlist to 65.83% within 0.5 point and the outline to an aspect of 1.5.

Bands and columns
~~~~~~~~~~~~~~~~~

The core is 14.796 um narrower than release 1.0's. The west band of release 1.0, which held the input stream registers beside their pins, is dropped, and K and X lie flush with the core's west edge at x = 1.08 um. The west band was 15.12 um wide, 0.324 um more than the core lost, so the gap between the columns takes that 0.324 um, and the Y, D and E column and the east band keep their widths.

.. list-table::
   :header-rows: 1

   * - band, west to east
     - release 1.0, um
     - release 1.4, um
   * - west band
     - 15.12
     - 0
   * - K and X column
     - 33.25
     - 33.25
   * - gap, with the decomposition and endomorphism strips
     - 37.922
     - 38.246
   * - Y, D and E column
     - 33.25, at x = 87.372
     - 33.25, at x = 72.576
   * - east band, with the output stage and the east stream register
     - 18.374
     - 18.374
   * - core width
     - 137.916
     - 123.12

All five macros are mirrored (MY), so their pins face east as in release 1.0.

.. list-table::
   :header-rows: 1

   * - macro
     - lower-left corner, um
     - core north and south of its column, um
   * - ``u_sram_k``
     - 1.08, 95.04
     - 45.0 and 44.28
   * - ``u_sram_x``
     - 1.08, 45.36
     -
   * - ``u_sram_y``
     - 72.576, 118.8
     - 21.24 and 20.52
   * - ``u_sram_d``
     - 72.576, 69.12
     -
   * - ``u_sram_e``
     - 72.576, 21.6
     -

Every macro lies flush with the core's edge or keeps at least 14 um of rows beside it, as section Floorplan requires.

Slices and pins
~~~~~~~~~~~~~~~

The slice formula of section Floorplan is kept. With 688 rows, slice i is rows ⌊i·688/256⌋ to ⌊(i+1)·688/256⌋ − 1 from the north. 688/256 = 2.6875, so 176 slices have three rows and 80 have two. The pattern repeats every 16 slices (43 rows), with five two-row slices among eleven of three rows, and no two two-row slices are adjacent. Each data pin sits at its slice's centre, so neighbouring centres are at least (2 + 3)/2 rows, 0.675 um, apart, against 0.81 um in release 1.0. The pins lie on the tracks of their layer, and at the floorplan stage they are at least 0.672 um apart on M4 and 0.640 um on M6.

``out_data`` stays on M4 and ``out_digits`` on M6. The AHB-Lite pins and the south row of clocks, resets and scan are centred on the new width, on M5.

Inputs behind K and X
~~~~~~~~~~~~~~~~~~~~~

K with its halo covers the rows of slices 61 to 127, and X those of slices 129 to 195, so 134 slices have no row at the west edge. Slice 128 has the two rows between the two halos. The input stream register of each of those 134 slices is placed east of the column, eight sites east of the halo (x = 35.802 um), in a row of its slice. The other 122 input stream registers stay at the west edge (x = 1.296 um).

The macros block M1 to M4, and M4 cannot cross them, so an ``in_data`` pin whose slice centre lies within K or X with its halo is on M6, whose wire crosses the column to the register. That gives 135 pins on M6, bits 61 to 127 and 129 to 196, because the centre of slice 196 lies in X's halo while its southern row reaches the west edge, and its register stays there. ``in_valid`` lies 0.072 um north of the boundary of slices 127 and 128, inside K's halo, and is on M6 too. ``in_ready`` lies between the halos of X and K and stays on M4.

The tree stage buffers every port, and the detailed placer would move a buffer whose pin lies behind the column to any free site within its reach. Each of these 136 port buffers is therefore placed by the tree stage itself and fixed. An ``in_data`` buffer goes on the free site nearest to a point just west of its register, in the register's row, or else in another row of the slice. The buffer of ``in_valid`` goes just east of the column, in the pin's row or a row beside it. Each is marked dont_touch, so repair neither moves nor resizes it. Hold repair may still put hold buffers on the port's net before the fixed buffer, or after it, and places them beside it. The slice check follows each net from the pin through its buffers, and requires one fixed port buffer in the rows of the slice and every buffer on the way within 5 um of the register.

Spare cells
~~~~~~~~~~~

A spare cluster sits at each point of a grid of 17.28 um by 11.88 um, 7 columns by 15 rows. The columns are centred on the core, from x = 10.8 um. One grid row runs along the two rows between the halos of K and X (y = 93.69 um), and two pitches further north another runs along the two rows between the halos of Y and D (y = 117.45 um), with the rest repeating from them to the core's edges. A square grid of 15.12 um centred on the core missed both strips, and left a site there 46.8 um from the nearest spare. A point on a macro, its halo or the pin channel in front of it is left out. In this outline 65 points lie on standard-cell rows and 40 are left out. Each cluster has 11 cells of the LVT library, placed outwards from its grid point within 6 um, the flip-flop first as the widest.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - in the layout
     - farthest standard-cell site, um
   * - ``TIELOx1_ASAP7_75t_L``, the cluster's tie
     - 1
     - 65
     - 19.8
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 130
     - 19.6
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 130
     - 19.3
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 130
     - 20.0
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 65
     - 20.2
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 65
     - 20.0
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 65
     - 19.8
   * - ``SDFHx1_ASAP7_75t_L``, the scan swap's flip-flop
     - 1
     - 65
     - 20.4
   * - total
     - 11, 1.24 um²
     - 715, 80.55 um²
     -

The last column is the largest Manhattan distance from any standard-cell site to the nearest spare of that type, on the final layout. Between grid points on open rows it is at most half of each pitch, 14.6 um, and the largest figures lie at the core's north-east corner and at the west edge north and south of K and X. The spare check holds every type to 21 um (``SPARE_MAX_DISTANCE``). The 80.55 um² are 1.11% of the scan netlist's cell area and 1.02% of the final layout's.

Every input of a spare cell is on its cluster's tie net, except the flip-flop's clock, and every output is open. The combinational cells and the tie cells are dont_touch, so repair neither resizes nor removes cells whose outputs drive nothing, and every spare cell is fixed. The spare flip-flop has D, SI and SE on the tie net and QN open, and it is in no scan chain.

A spare flip-flop is clocked, so that it is no unclocked register in the timing checks and a metal change finds a clock leaf close by. Its CLK joins the ``clk_core`` port net, ahead of any clock gate, when the spares are inserted. After global placement the spare nearest the middle of the ``clk_fab`` registers (the median of their x and of their y, which the reset synchronizer at the south edge does not pull away from the register block) moves to the ``clk_fab`` port net. In the layout of 1.4 that is ``spare_01_14_dff``, 12.2 um from that point. The tree builder then makes each spare a sink of the ungated tree of its clock.

Metal changes with a spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change moves no cell. It takes the spare cells that it needs from the nearest cluster, moves their inputs from the tie net to the functional nets and connects their outputs, on metal and vias alone. A change that adds a register uses a spare flip-flop as follows, so that the block keeps full scan.

1. Its CLK moves to the leaf net of the clock and clock gate of the RTL register that it stands for. It never goes on a gated leaf of another unit, and a core register never takes ``clk_fab`` from a spare beside the register block.
2. Hold at the new leaf is read at FF with the margin of section Hold, 6 ps.
3. It is spliced into the nearest chain of its clock. SI moves to the QN of the chain's previous flip-flop, its QN drives the SI of the next one, and SE joins the ``scan_en`` tree. The chain's length and inversion count are updated in the scan chain table.

Power grid
~~~~~~~~~~

The grid keeps the layers, widths and pitches of release 1.0 (section Floorplan), with the block's supply pins on M9. The power goal is that of release 1.3 in 80% of the area, so the power density, and with it the static drop of a grid of the same pitches, is expected to be about a quarter higher than release 1.3's 0.62% on VDD and 0.67% on VSS (r16). The drop is measured by the sign-off on the routed layout against 3% per rail.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - what it must show
   * - floorplan check of 1.4, placed and routed
     - the outline of the settings, 65.83% within 0.5 point, an aspect of 1.5, the pin rules and layers, and the spare flip-flops outside every chain
   * - slice check of 1.4, placed and routed
     - the scripted registers in their slices, the ``in_data`` pins behind K and X on M6, and their port buffers fixed in the rows of their slice within 5 um of their registers
   * - spare check (``make compact-check-spares``, ``compact-check-spares-placed``)
     - every cluster complete and fixed on its grid point, the farthest site from each type within 21 um, the share of the cell area between 0.75% and 1.5%, every input tied and every output open, each spare flip-flop clocked through tree buffers alone from a clock port, the one nearest the middle of the ``clk_fab`` registers on ``clk_fab`` and the others on ``clk_core``, with D, SI and SE tied
   * - ``make compact-check-spares-selftest``
     - the spare check fails on copies of the layout with a spare input on a functional net, a spare output joined to one, a spare flip-flop on a gated clock or with SI on a scan net, a cell removed, a cluster moved and a grid column removed, and on a missing layout
   * - SRAM clock taps of 1.4 (``make compact-taps``)
     - the five SRAM clock taps of release 1.3's clock tree step at SS, FF and TT
   * - sign-off ``kalix_mfe_compact``
     - every limit of this specification on the layout of 1.4, and the views in ``views/1.4/``

Release 1.5, access error
-------------------------

In releases 1.0 to 1.4 an access that gets an ERROR response leaves no trace in the registers. Firmware that misses the response, for example behind a bridge that posts its writes or while a debugger makes the access, cannot tell that an access went wrong. Release 1.5 adds STATUS[4], access error, which records such an access until firmware reads it.

Release 1.5 is a metal-only change of release 1.4. No cell of 1.4 is moved, added, removed or resized. The base layers (wells, diffusion, poly, contacts, cells and fill) and the power grid on M8 and M9 are those of 1.4. Only signal metal and vias on M1 to M7 change, and they connect spare cells of the cluster next to the register block. The outline, the pins, their order and the LEF abstract are those of 1.4, so 1.5 is a drop-in for the site of 1.4. Releases 1.0 to 1.4 stay as they are.

The sources are release 1.3's patched copy with ``eco/access_error.patch`` on top, which ``make access-src`` applies to a copy of its own. ``make access-count`` counts the change on the final database of 1.4, ``make access-layout`` makes it on that database in ``build/kalix_mfe_compact_eco/``, and the configuration ``kalix_mfe_compact-eco`` signs it off. The layout figures of the routed change are given in the README and the run records, not here.

Access error flag
~~~~~~~~~~~~~~~~~

The flag lives in the register block on ``clk_fab``, so it needs no crossing.

.. list-table::
   :header-rows: 1

   * - ``clk_fab`` edge
     - STATUS[4] after the edge
   * - one that samples ``rst_fab_n`` low
     - 0
   * - the end of the first cycle of an ERROR response
     - 1
   * - one that takes a legal STATUS read while the flag is set
     - 0, and the read returns 1
   * - any other, a core reset included
     - unchanged

Every access that gets an ERROR response sets the flag: an unknown address, a write to a register other than CTRL, a size other than a word and a misaligned address (Kalix-MFE interface, section Registers). The first legal read of STATUS that returns the flag clears it, so each ERROR is returned by exactly one STATUS read. That read is the first legal STATUS read whose address phase is taken after the last cycle of the ERROR response. No read can be taken during the two ERROR cycles, because ``ahb_hready`` is low in the first, and a read and an ERROR never start at the same edge, because an edge takes one address phase. Several ERRORs before a read give one flag, not a count.

A read of STATUS that itself gets an ERROR, such as a byte read of 0x04 or a write to 0x04, sets the flag and does not clear it. Reads of the other registers leave it alone. A debugger's read of STATUS clears the flag like any other read, so a debugger that polls STATUS hides errors from firmware, and the interface states this.

A fabric reset clears the flag. A core reset does not touch it. The register block keeps a synchronized copy of the core reset for STATUS[0], and the flag does not follow that copy (design review, row M2). STATUS[31:5] stay 0.

RTL
~~~

The patch adds one register, ``access_error_q`` in ``mfe_regs``. Its next state is written in the order reset, set, clear, so a set and a clear at the same edge leave the flag set (design review, row M5).

- Reset: ``rst_fab_n`` low.
- Set: the first cycle of an ERROR response, in which ``hreadyout_q`` is low.
- Clear: a legal STATUS read whose address phase is taken at the edge (``status_read``), qualified by ``ahb_hready`` through ``transfer``.

The set comes one edge after the ERROR's address phase, from a net that release 1.4 already has. The delay cannot be seen at the ports, because no read can be taken between the address phase and that edge. The read multiplexer returns the flag in bit 4 at STATUS.

Mapping onto the spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the layout, ``access_error_q`` is the spare flip-flop ``spare_01_14_dff``. In release 1.4 it is the ``clk_fab`` spare beside the register block and already a sink of the ungated ``clk_fab`` tree (section Spare cells). It keeps its name and its place, so the clock tree does not change.

The flip-flop holds the complement of ``access_error_q``, so its QN is the flag itself. The RTL register and the layout's flip-flop are therefore of opposite phase. The equivalence checker proves the final netlist against the patched RTL with the flag's register left free instead of paired by name (``make access-equiv-final``), and it found this mapping (design review, row M4).

Spare logic
~~~~~~~~~~~

The next state of the flag takes five gates and the flip-flop, all from cluster ``spare_01_14``. The flip-flop's D is the complement of the next flag.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - inputs
     - output net
     - function
   * - ``spare_01_14_nand2_0``
     - NAND2x1
     - STATUS decode (``_015143_``), the flag (``access_error``)
     - ``access_decode_flag_n``
     - not (decode and flag)
   * - ``spare_01_14_nor2_0``
     - NOR2x1
     - NAND of ``rst_fab_n`` and the read-data load enable (``net1201``), ``access_decode_flag_n``
     - ``access_status_clear``
     - a legal STATUS read, out of reset, that returns a set flag
   * - ``spare_01_14_nor2_1``
     - NOR2x1
     - ``rst_fab_n`` inverted (``net4864``), ``access_status_clear``
     - ``access_keep``
     - ``rst_fab_n`` and not clear
   * - ``spare_01_14_aoi22``
     - AOI22x1
     - A: ``rst_fab_n`` (``net14``) and the first ERROR cycle (``_010179_``, QN of ``hreadyout_q``); B: the flag and ``access_keep``
     - ``access_next_n``
     - complement of the next flag
   * - ``spare_01_14_xor2``
     - XOR2x1
     - old input of ``hrdata_q[4]`` (``_015176_``), ``access_status_clear``
     - ``access_hrdata_4``, to ``hrdata_q[4]``/D
     - adds the flag to read bit 4
   * - ``spare_01_14_dff``
     - SDFHx1
     - D ``access_next_n``, SI and SE as spliced below, CLK unchanged
     - QN, ``access_error``
     - the flag

The old input of ``hrdata_q[4]`` is 0 at every STATUS read, so the XOR acts as an OR there.

Scan
~~~~

The flip-flop is spliced into the ``clk_fab`` chain (chain 8) between ``u_status_sync.request_q`` and ``u_status_sync.u_sync_core_reset.meta_q``, the link where it adds the least wire, 0.32 um. SI moves to the QN of ``request_q``, and SE to ``scan_en_tree_0_218``, the scan enable leaf of that neighbour. The spare's QN takes over the two slew buffers of the opened link (``load_slew667``, ``load_slew668``), which stay on the long hop from the register block to the reset synchronizer at the south edge. Chain 8 grows from 151 to 152 flip-flops with 152 inversions and keeps its ports and ends, and the scan chain table of 1.5 gives the new length.

Count
~~~~~

Before the ECO script was written, we counted the change on the final netlist of 1.4 (``make access-count``, run record r21). The reused terms were found by random simulation of the register block's cones over 4,096 lanes, and the new arcs were timed with the extracted wires of 1.4.

.. list-table::
   :header-rows: 1

   * - term
     - net of 1.4
     - found
   * - first ERROR cycle
     - ``_010179_``
     - QN of ``hreadyout_q``
   * - ``rst_fab_n`` and its complement
     - ``net14``, ``net4864``
     - reused
   * - STATUS decode
     - ``_015143_``
     - reused
   * - read-data load enable
     - ``_015128_``
     - holds ``ahb_hready``, since it loads with ``ahb_hready`` low in 0 of 4,096 lanes
   * - NAND of ``rst_fab_n`` and the load enable
     - ``net1201``
     - reused
   * - input of ``hrdata_q[4]``
     - ``_015176_``
     - 0 at every STATUS read (84 lanes)

Because the read-data load enable of 1.4 holds ``ahb_hready``, the reused term qualifies the clear as the RTL does (design review, row M5). Beyond the existing nets the change needs one NAND2, two NOR2, one AOI22, one XOR2 and the SDFH, all from cluster ``spare_01_14``. No padding spare was needed.

.. list-table::
   :header-rows: 1

   * - cell
     - in ``spare_01_14``
     - used
   * - NAND2x1
     - 2
     - 1
   * - NOR2x1
     - 2
     - 2
   * - INVx1
     - 2
     - 0
   * - AOI22x1
     - 1
     - 1
   * - XOR2x1
     - 1
     - 1
   * - BUFx2
     - 1
     - 0
   * - SDFHx1
     - 1
     - 1

The change makes 6 new nets (``access_error``, ``access_decode_flag_n``, ``access_status_clear``, ``access_keep``, ``access_next_n``, ``access_hrdata_4``) and opens 9 (``_010040_``, ``_010179_``, ``_015143_``, ``_015176_``, ``net1201``, ``net14``, ``net4864``, ``scan_en_tree_0_218``, ``spare_01_14_low``), so 15 nets are routed again.

Every new arc was timed with the clock arrivals of 1.4 and no wire on the new nets, so each hold figure is a lower bound. The margin is 6 ps (section Hold).

.. list-table::
   :header-rows: 1

   * - arc
     - mode
     - hold FF, ps
     - hold SS, ps
     - setup SS, ps
   * - flag D
     - func
     - +26.3
     - +60.6
     - +674.8
   * - ``hrdata_q[4]`` D
     - func
     - +38.6
     - +84.3
     - +607.4
   * - scan hop into the spare (QN of ``request_q`` to SI)
     - shift
     - +21.9
     - +52.2
     - +9816.3
   * - scan hop out of the spare (QN through the two buffers to SI of ``meta_q``)
     - shift
     - +93.6
     - +167.0
     - +9667.0

The clock reaches the spare's CLK at 99.0 ps at FF and 155.1 ps at SS, on the same leaf (``clknet_leaf_2_clk_fab``) as ``hreadyout_q`` and ``hrdata_q[4]``.

Targets
~~~~~~~

The targets of the ECO follow from the count. The figures of cells and nets stand as goals of its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - cells added, removed
     - 0, 0
     - the change uses spare cells alone
   * - cells moved, resized
     - 0, 0
     - a metal-only change
   * - spares used
     - 6
     - five gates and the flip-flop of ``spare_01_14``
   * - nets routed again
     - at most 15
     - 6 new nets and 9 opened ones
   * - hold
     - 6 ps of margin at FF on every new arc
     - section Hold

Release 1.6, deep-buffer derivative
-----------------------------------

The bucket engine holds the east stream while it resolves bucket conflicts, and the block keeps taking pairs from the loader into free slots meanwhile. The 64 slots of releases 1.0 to 1.5 absorb such a stall for 64 pairs, which at 68 cycles a pair is 4,352 cycles or 3.87 µs at 888.889 ps. A prover configuration that schedules its conflicts over a batch of 256 points stalls for longer, and once the slots are full the loader's stream stops as well. Release 1.6 is a derivative for that configuration, with 256 slots.

The function is that of release 1.5, which is release 1.3's RTL (the counter clear, the gated SRAM clocks and the gated wrapper registers) with STATUS[4]. Only the buffer depth changes. The five memories become ``fakeram7_256x256`` macros, and the block is laid out again at 888.889 ps (1.125 GHz) in a new outline sized by the rule of section Floorplan. Every other limit of this specification stands, and so do the power goal of release 1.3 (at most 45.0 mW on the sustained workload), the pin rules, the slices and full scan with nine chains. The LEF abstract and the pin table are new, so release 1.6 is a derivative for a new site and not a drop-in for any earlier release. Releases 1.0 to 1.5 stay as they are and still rebuild byte for byte.

The sources are release 1.5's patched copy with ``eco/deep_buffer.patch`` on top, which ``make deep-src`` applies to a copy of its own in ``build/kalix_mfe_deep/src``. The configuration ``kalix_mfe_deep`` signs the release off from the build folder ``build/kalix_mfe_deep/``, and the hand-off views are in ``views/1.6/``. The layout figures, among them the utilization after placement, the slack and the power, are given in the README and the run records, not here.

Function
~~~~~~~~

Every port behaves in every cycle as in release 1.5, with two exceptions. ``in_ready`` stays low for a k beat when 256 pairs are held instead of 64, and LEVEL is [8:0] instead of [6:0].

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - slots
     - 64
     - 256
   * - pairs held when ``in_ready`` stays low for a k beat
     - 64
     - 256
   * - LEVEL
     - [6:0], 0 to 64
     - [8:0], 0 to 256
   * - pair interval P
     - 68 cycles
     - 68 cycles
   * - latency L
     - 80 cycles for every pair
     - 80 cycles for every pair

The engines, the cycle plan and the due-cycle queue are those of release 1.5, so P and L do not move. The slots decide only how many pairs can wait for the east side.

Stall tolerance
~~~~~~~~~~~~~~~

With the west side streaming one pair every 68 cycles, each free slot covers 68 cycles of an east stall before ``in_ready`` stays low for a k beat. A stall that starts at a buffer level LEVEL is therefore absorbed for (256 − LEVEL) × 68 cycles. From an empty buffer that is 17,408 cycles, and 17,408 × 0.888889 ns = 15.47 µs, about 15.5 µs (design review, row S5).

.. list-table::
   :header-rows: 1

   * - stall absorbed from empty
     - releases 1.0 to 1.5, 64 slots
     - release 1.6, 256 slots
   * - cycles
     - 64 × 68 = 4,352
     - 256 × 68 = 17,408
   * - at 888.889 ps
     - 3.87 µs
     - 15.47 µs

Slot and count widths
~~~~~~~~~~~~~~~~~~~~~

Two rules give every width that depends on the depth, and they hold in every unit:

- A slot index has $clog2(SLOTS) bits, 8 at 256 slots.
- A count of pairs has $clog2(SLOTS + 1) bits, 9 at 256 slots, because it runs from 0 to SLOTS.

Release 1.0's RTL writes these widths as 6-bit and 7-bit literals, which fit 64 slots alone. Its due count, the number of pairs whose due cycle has passed and whose output has not started, has 7 bits. That is enough for 64 slots, but with 256 slots it wraps after 128 due pairs in a long stall, and the pairs in slots 128 to 255 would then never be sent (design review, row S1). The patch derives every width from ``SLOTS`` in ``mfe_pkg``, the due count is a count of pairs, and an assertion in the sequencer holds the due count at or below the buffer level.

.. list-table::
   :header-rows: 1

   * - field
     - unit
     - release 1.5
     - release 1.6
   * - fill and drain pointers
     - sequencer
     - 6 bits
     - 8 bits
   * - slot registers of the K and X reads, the two engines and the output start
     - sequencer
     - 6 bits
     - 8 bits
   * - slot registers
     - input stage, output stage
     - 6 bits
     - 8 bits
   * - macro address
     - five SRAM wrappers
     - 6 bits
     - 8 bits
   * - compares of a read against a write, in the same cycle and held
     - five SRAM wrappers
     - 6 bits
     - 8 bits
   * - range-error flags
     - input stage
     - 64 flip-flops
     - 256 flip-flops, read through a 256-to-1 selection at the output stage's start
   * - buffer level
     - sequencer
     - 7 bits
     - 9 bits
   * - level field of the snapshot to ``clk_fab``
     - status synchronizer, register block
     - 7 bits
     - 9 bits
   * - due count
     - sequencer
     - 7 bits
     - 9 bits

Memories
~~~~~~~~

Each memory is a ``fakeram7_256x256`` of the kit, 33.25 × 84.0 um (2,793.0 um²) with an 8-bit address, and the five take 13,965.0 um². Its pins lie on the same edge and on the same layer, M4, as those of the ``fakeram7_64x256``. The kit's Liberty views of the two macros differ only in area and address width, so the clock to output of 218 ps, the setup and hold of 50 ps and the clock-pin energy of 1.345 pJ an edge are unchanged (sections Memories and Release 1.3, power), and so are the power figures of release 1.3 that were derived from them. The sign-off counts 4 mW for each instance at full rate, as before.

Each macro sits behind a new wrapper, ``mfe_sram_256x256``, with the clock gate, the holding register and the forwarding of release 1.3's wrapper. The offsets of reads and writes, the priority of reads and the single holding register of section Memories stay. The kit's Verilog model of this macro is an empty black box, so the patched copy carries a behavioural model of its own for simulation (``tb/fakeram7_256x256.sv``).

Outline
~~~~~~~

The outline follows the rule of section Floorplan, 53% starting utilization with the die's height 1.5 times its width. The numerator is what the floorplan check counts, the standard-cell area of release 1.6's scan netlist plus the five macros. The spare cells are added after the floorplan and are not counted (design review, row S2).

The grid is that of release 1.4 (section Outline of release 1.4). With R core rows the core is 0.27R um tall and 0.18R − 0.72 um wide, and the die is 2.16 um larger each way, 0.18R + 1.44 um by 0.27R + 2.16 um. The core width is a whole number of double sites (0.108 um) only where R is one more than a multiple of 3. With A the scan netlist's standard-cell area in um², the starting utilization is U = (A + 13,965.0) / (0.27R × (0.18R − 0.72)), and R is the legal row count that brings U nearest to 53%. One row moves U by about 0.12 point near 53%, so the nearest legal outline lies within about 0.17 point of 53%, inside the half point that the check allows. Half a point is about 200 um² of cells.

The plan's estimate takes release 1.3's scan netlist (7,275 um²) and about 220 um² for the wider slot fields and the larger range flag store, about 21,460 um² with the macros. That needs a core of about 40,490 um², about 915 rows, which is a core of about 164.0 × 247.0 um in a die of about 166.1 × 249.2 um (about 41,400 um², 1.41 times release 1.0's 29,431.9 um²). The legal row counts on either side are 913 (53.21%) and 916 (52.86%), so the estimate would take 916 rows. The first scan netlist came out 97 um² larger than the estimate, which moves the nearest legal outline to 913 rows.

The outline of release 1.6 comes from its first scan netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, first scan netlist
   * - scan netlist, cells
     - 42,662 (10,416 flip-flops)
   * - scan netlist, standard-cell area A
     - 7,372.0 um²
   * - five macros
     - 13,965.0 um²
   * - core rows R
     - 913
   * - core, width × height
     - 163.62 × 246.51 um (1,515 double sites)
   * - core area
     - 40,334.0 um²
   * - starting utilization U
     - 52.90%
   * - die, width × height
     - 165.78 × 248.67 um
   * - die area, against release 1.0's 29,431.9 um²
     - 41,224.5 um², 1.40 times

The settings fix die and core as coordinates (``DIE_AREA``, ``CORE_AREA``), as for releases 1.0 and 1.4. The floorplan check of 1.6 holds the scan netlist with the macros to 53% within 0.5 point of that core and the outline to an aspect of 1.5. The locked limits hold no die area. The sign-off's rebuilt LEF is compared with the one in ``views/1.6/``, so a later change that grows the die fails there (design review, row S4).

Columns
~~~~~~~

Three 84 um macros (252 um) do not fit in one column of a core about 247 um tall. A rotation by 90 degrees would turn the M4 pins across the direction of their layer, so the macros keep the orientations N and MY and stand in three columns.

.. list-table::
   :header-rows: 1

   * - column
     - macros, north to south
     - orientation
     - pins face
     - place
   * - west
     - ``u_sram_k``, ``u_sram_x``
     - MY
     - east
     - flush with the core's west edge
   * - inner
     - ``u_sram_d``
     - N
     - west, to the middle band
     - centred on the core's height, below the rows of slices 0 to 67
   * - outer
     - ``u_sram_y``, ``u_sram_e``
     - MY
     - east, to the east band
     - on the core's south edge, its back against D's back

- The west column is that of release 1.4. The input stream registers of the slices behind K and X sit east of the column, with their pins on M6 and their port buffers fixed in their slices (section Inputs behind K and X of release 1.4).
- D faces west, to the decomposition strip that writes it and to the recoder that reads it. The recoder sits in the middle band beside D's pins, and only the 68-bit digit field and its flags go on to the east band.
- Y and E face the east band, which holds the output stage and the east stream register. D's back abuts the back of this column, so no short rows lie between the two.
- D, Y and E lie below the northern rows, those of slices 0 to 67 with the ``out_digits`` pins, so these rows are free across both columns. The digit field runs east through them without crossing a macro. D is centred on the core's height, beside the middle of the strips that write it, and Y and E stand on the south edge. A macro's width is no whole number of sites, so D stands off the site grid to abut Y and E exactly.

.. list-table::
   :header-rows: 1

   * - band, west to east
     - width, um
   * - K and X column
     - 33.25
   * - middle band, with the two strips, the pin channel and halos of K and X, the input stream registers behind K and X, and the recoder
     - the core width less 118.15, about 46
   * - D column
     - 33.25
   * - Y and E column
     - 33.25
   * - east band, with the output stage and the east stream register
     - 18.4
   * - core
     - about 164

The macro rule of section Floorplan is extended to abutment. A macro lies flush with the core edge, abuts another macro, or keeps at least 14 um of rows beside it, counted outside its halo. The floorplan check of 1.6 reads the rule so, and it must be seen to fail on a gap of 12 um.

If the middle band turns out too narrow, D is mirrored instead, with its pins facing east and a channel of at least 16.2 um between D and the Y and E column, taken out of the middle and east bands. The channel then keeps 14.04 um of rows outside the two halos (design review, row S2). The first placement kept the abutting arrangement, with a middle band of 43.3 um of rows between the halos of K and X and of D (run record r24).

Slices and spares
~~~~~~~~~~~~~~~~~

The slice formula of section Floorplan is kept over the new row count. R/256 is about 3.6, so each slice has three or four rows, and neighbouring pin centres are at least three rows (0.81 um) apart.

The spare cells follow release 1.4 over the new die, with clusters on a grid, every standard-cell site within 21 um of each type and between 0.75% and 1.5% of the cell area. A regular pitch puts no column of the grid into the middle and east bands at every offset, so the settings name the ten columns (``SPARE_COLUMNS_X``), at least one in each band between macro columns, and the rows repeat every 18.95 um from y = 124.2 um. These figures were chosen on the first floorplan for the farthest site and the share, and the spare check measures both on every layout. Release 1.5 used the only ``clk_fab`` spare flip-flop of 1.4, so the two spare flip-flops nearest the middle of the register block are clocked from ``clk_fab`` (``SPARE_FAB_FLOPS``).

Timing, clocks, grid and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits stand, and the sign-off measures every one on the layout of 1.6. The new outline and columns change the following.

- The digit broadcast of the decomposition loop runs over about 250 um of slices instead of 208 um.
- The read data of X cross about 120 um from the west column to the output stage.
- The writes of D and E come from the strips in the middle band, to D's pins facing west and to E's pins facing east.
- The SRAM clock step places the five gated macro clocks on the new columns, and it must take a macro whose pins face west (D), with its gate and buffer on that side.
- The power grid of section Floorplan is laid out over the larger die.
- Hold buffers are counted by endpoint group (macro inputs, scan hops, port paths, register to register) against release 1.3's 1,862.
- The static IR drop is reported in each macro's pin channel.

Verification
~~~~~~~~~~~~

The bench of release 1.5 runs on the patched copy with a fill run added. The fill run stalls the east side until ``in_ready`` stays low, requires exactly 256 pairs held (``slots_held``, a goal of the sign-off) and prints the time from the stall to that point. It then releases the stall and requires all 256 pairs in order, LEVEL 0 and STATUS[3] = 1 (design review, rows S1 and S5). The width rules are covered by runs long enough to wrap the pointers, by collisions of slots 64, 128 and 192 apart, by a unit bench of ``mfe_sram_256x256`` and by hand-made mutants of the widths and of the full condition (row S3).

Release 1.7, power recovery
---------------------------

Release 1.7 is release 1.6 implemented again with less power, as a drop-in for 1.6's site. It keeps release 1.6's function at every port (256 slots, ``in_ready`` low for a k beat at 256 held pairs, LEVEL [8:0], a pair interval of 68 and a latency of 80 cycles for every pair, the range error, the counter clear and STATUS[4]), its outline of 165.78 × 248.67 um, LEF abstract, pin table, macro columns, power grid, slices and spare grid, and every limit of this specification. The goal is at most 38.5 mW on the sustained workload, the sign-off's power figure taken as in section Release 1.3, power. Releases 1.0 to 1.6 stay as they are.

The sources are release 1.6's patched copy with a patch of the RTL alone, ``deep_lp/register_gates.patch``, which ``make deep-lp-src`` applies to a copy of its own in ``build/kalix_mfe_deep_lp/src``. The configuration ``kalix_mfe_deep_lp`` signs the release off from ``build/kalix_mfe_deep_lp/``, with the settings of ``flow/config_deep_lp.mk`` and release 1.6's constraints, and the hand-off views are in ``views/1.7/``. Measured figures are given in the README and the run records.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.6 takes 39.51 mW (r25): 20.0 mW of SRAM allowance, 1.13 mW of the macros' own Liberty power, 3.89 mW in the clock tree's buffers and 14.5 mW in the other cells, of which 0.73 mW is leakage. The hold buffers draw 0.04 mW and leakage cannot give 1 mW, so the saving must come from flip-flops clocked without loading and from the tree. Run record r27 ranks release 1.6's register groups by the internal power of their flip-flops against the share of their own clock edges at which they load on the workload (a bound monitor counts both). The groups that pay most for a gate are these:

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
     - clock in 1.6
     - loads per pair
     - internal power, mW
     - decision
   * - ``u_input.flags_q``
     - 256
     - free-running
     - 3.5 over the run, 3 in steady state
     - 0.360
     - gated
   * - ``u_decompose.operand_q``
     - 256
     - decomposition gate
     - 2
     - 0.300
     - not gated, fed from K's gated read register
   * - ``u_decompose.result_q``
     - 256
     - decomposition gate
     - 1
     - 0.287
     - gated
   * - ``u_endomorphism.operand_q``
     - 256
     - endomorphism gate
     - 35
     - 0.365
     - not gated, loads in half the cycles and is fed from X's read register
   * - ``u_decompose.v1_q``, ``v2_q``
     - 256
     - decomposition gate
     - 1
     - 0.287
     - gated
   * - ``u_decompose.k_low_q``
     - 128
     - decomposition gate
     - 1
     - 0.143
     - not gated, fed from K's gated read register (design review, row L2)
   * - ``u_status_sync.snapshot_q``
     - 107
     - free-running
     - 4.1 (one a capture)
     - 0.149
     - gated

The decomposition's gate is open in 63.5 cycles of a pair, so its registers that load once a pair pay for the other 62.5 edges. The input stream register (0.383 mW) takes ``in_data`` at every edge by design and is not gated (row L1).

Register gates
~~~~~~~~~~~~~~

Each gate is an ``mfe_clock_gate`` with ``scan_en`` as its test enable, so that every edge passes in shift and the flip-flops behind it shift like every other chain flip-flop. Its enable is the group's load term or the core reset, as for the three unit gates, so that every register behind it still sees the edges of a reset (row L3). Each register keeps release 1.6's own load condition inside its ``always_ff``, and its value held whenever the gate is closed, so the gate is exact (row L4).

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - edges per pair on the workload
   * - ``u_input.u_flags_gate``
     - ``flags_q``, 256
     - ``reset | check_k_q | check_x_q | check_y_q``
     - 3, the check cycles of the k, x and y beats
   * - ``u_decompose.u_final_gate``
     - ``v1_q``, ``v2_q``, 256
     - ``reset | cycle_q == T_FINAL``
     - 1
   * - ``u_decompose.u_sign_gate``
     - ``result_q``, 256
     - ``reset | cycle_q == T_SIGN``
     - 1
   * - ``u_status_sync.u_snapshot_gate``
     - ``snapshot_q``, 107
     - ``capture | core_reset``
     - one a capture of the status handshake, about 4 a pair with ``clk_fab`` at 2.5 ns

In a core reset every gate passes every edge, and in shift (``scan_en`` high) every gate passes every edge. The two decomposition gates sit behind the unit gate ``u_gate_decompose``, whose enable covers the cycles in which ``cycle_q`` can hold ``T_FINAL`` or ``T_SIGN``. Every enable comes from flip-flops, so the clock-gating check at each gate has most of the period.

Every gate is placed beside its registers by the placer, and the tree balances the branch behind it against the rest. A gate is kept only where it saves more than its own power and the tree and hold buffers that it costs, with the hold targets below met with its buffers counted (row L2). ``make deep-lp-gate-checks`` reads each gate's enable check at SS and FF and its place against its registers, and ``make deep-lp-hold-count`` counts the hold buffers whose launching or capturing register lies behind each gate.

Equivalence
~~~~~~~~~~~

Every netlist of 1.7 is proved equal to 1.7's RTL, as for the other releases. The synthesized netlist of 1.7 is also proved equal to release 1.6's RTL at the ports, for every power-up of the netlist (``make deep-lp-equiv-release``). With the first proof this shows 1.7's RTL equal to 1.6's at the ports. The equivalence checker did not prove it register for register: asked to pair registers with each library clock gate read as the enable of its registers, it left the new gates without partner, and at the block's top it also took the macros' clock pins behind the wrappers' gates as points that differ (r28). What stands in for the register-for-register claim is the patch itself, in which each gated register keeps 1.6's load condition and the gate's enable covers it, and the unit bench below.

Tree
~~~~

The tree builder reported 563 buffers for 10,500 sinks in release 1.6, which has 0.406 flops per um² of free rows against release 1.3's 0.501, and its leaves are full at 30 sinks (median 27) with a half-perimeter of 14.0 um at the median and 26.6 um at the 90th percentile (r27). A BUFx12 leaf reaches the 50 ps slew limit at SS with about 60 flops and their 1.18 um of wire each, so leaves of 48 would take about a third fewer buffers. The layouts of r28 built both. The tree of 48-sink leaves and a 40 um diameter had 391 buffers against 563 and saved about 0.3 mW, but it cost about 100 more register-to-register hold buffers, and with the routed margin below its register-to-register count reached 555, over the target of 550. The tree therefore keeps release 1.6's settings, 30 sinks within 40 um, which at 1.6's density are leaves of about 74 um² with about 19.5 fF of load, well inside the slew limit.

SRAM clock step
~~~~~~~~~~~~~~~

The step of section Release 1.3 is kept with two changes, which the settings of 1.7 turn on.

- The hold that a tap must bring to 15 ps also counts the paths that the macro launches into its read register (``SRAM_HOLD_READ``). A tap chosen on the inputs alone put K on the tree's root, 177 um away, and left its read registers to the hold repair.
- A tap needs only 40 ps of setup at its inputs (``SRAM_SETUP_FLOOR``), and the setup repair after the tree makes the reserve of 100 ps: each macro's clock pin takes the reserve as setup uncertainty above its clock's own during that repair, and the stage fails where a macro's inputs are left under the reserve. E's write data come from an endomorphism operand bit at the end of a fanout chain of about ten inverters, and with the reserve demanded of the tap itself only taps with −30 to −39 ps of input hold were left to E, which took 230 to 400 hold buffers at its inputs (r28).

Recovery
~~~~~~~~

After the tree's setup repair and before the first hold repair, ``repair_timing -recover_power 100`` downsizes cells on paths with slack and returns SLVT cells to LVT (``POWER_RECOVERY_MARGIN``). Both hold repairs, on the global routes and on the routed layout, then see the final cells (row L5). The repair aims 1 to 1.5% of the period (9 to 13 ps) past its margin at placement's wire estimates, so its margin of 12 ps leaves about 25 ps of setup at SS in func after the step, which 1.7 keeps on every path group for the SRAM's single timing view, and routing adds to it. With a margin of 15 ps the repair took back every change it had made on the layouts with 30-sink leaves (r28). On the signed-off layout the step saved no power that the layout-to-layout spread does not cover (r29). The LEF abstract lists the SLVT layers over the whole die, so it stays equal to 1.6's as long as one SLVT cell is left, and the SLVT fill cells see to that.

Hold margins
~~~~~~~~~~~~

Release 1.0 padded every endpoint to 15 ps on the global routes, from the largest loss of its worst endpoint between the global routes and the routed layout (r06). Release 1.7 pads each endpoint group by the loss that release 1.6's endpoints of that group took, at FF, from the repaired global routes to the extracted routed layout (r27). The loss is taken at the 99th percentile over the endpoints within 40 ps of the margin, where the padding acts, and rounded up. The routed repair takes the rest.

.. list-table::
   :header-rows: 1

   * - endpoint group
     - loss, 99th percentile, ps
     - margin on the global routes, ps
   * - SRAM wrapper registers
     - 10.2
     - 11
   * - input ports
     - 10.7
     - 11
   * - SRAM inputs
     - 5.0
     - 5
   * - scan links
     - 3.2
     - 4
   * - output stage registers
     - 3.2
     - 4
   * - multiplier accumulators, multiplier operand and digit shift
     - 3.0 and 2.2
     - 3
   * - sequencer
     - 2.6
     - 3
   * - decomposition, register block
     - 1.7 and 1.1
     - 2
   * - input stage, status synchronizer, endomorphism, other registers
     - 0.6 to 0.9
     - 1
   * - output ports, wrappers' other registers
     - under 0
     - 0

The margins are given by group in ``HOLD_MARGIN_GROUPS``. During the repair each padded endpoint's capture clock pin takes the group's margin as hold uncertainty above its clock's own, and loses it afterwards.

The routed repair pads every endpoint to 14 ps by the flow's own timing, against 8 ps in the earlier releases. On the layouts of r28 the sign-off read hold at FF up to 7.9 ps worse than the flow for single endpoints, at registers behind the unit gates whose clock branch leaves the tree near its root (``clkbuf_leaf_0_clk_core``), against 0.6 ps in release 1.6. The routed margin is the 6 ps that the sign-off keeps plus that loss, rounded up.

Targets
~~~~~~~

Besides the limits and the power goal, release 1.7 has three targets of its own, measured by the project's scripts:

- at most 1,600 hold buffers in all and at most 550 register to register, the new gates' buffers included (``make deep-lp-hold-count``)
- setup at least 25 ps at SS in func on every path group after the recovery step.

Verification
~~~~~~~~~~~~

The locked bench with the locked patches, release 1.6's, runs unchanged on 1.7's RTL and on every netlist, with coverage and mutants. A unit bench (``tests/unit/deep_lp``) drives the workload's pattern into the whole block and counts each new gated clock's rising edges per pair against the table above, in a core reset and in shift, and a reset run after a range error requires every range flag cleared. Hand-made mutants hold each gate open and drop each gate's reset term, and each is caught (``make deep-lp-mutants``). A unit bench of the sequencer's counters steps each of them across bits 7, 15, 27 and 31 from a value written by the bench, for the counters' upper bits that no bench run reaches.
