Kalix-MFE verification
======================

The interface document (Kalix-MFE interface) is the reference for every check below. The reference model and the checking testbench were written from it, apart from the RTL, and the testbench computes every expected beat with its own wide arithmetic.

Reference model
---------------

``model/kalix_model.py`` holds the plain definition of the arithmetic and the datapath's schedule for every digit width from 6 to 12. ``make model-check`` runs ``model/check_model.py``, which compares the two on 20,000 random scalars and x values a width plus the edge values, checks λ³ = 1 mod r, β³ = 1 mod p and φ(G) = λ·G on the generator, the bound on both halves, every constant of ``mfe_pkg`` and of the interface document, and that ``tests/cases/known_answers.hex`` is what ``model/make_cases.py`` writes. It was seen to fail on a wrong Montgomery inverse, a wrong g2, a wrong β, an edited package and an edited case file.

The 64 known-answer pairs cover k = 0, 1 and r − 1, window sums of exactly 0x8000 and 0x8001 in both halves, every range error (k, x or y at the modulus and at 2^256 − 1), y = 0, x = 0, and random curve points in Montgomery form.

Testbench
---------

``tb/kalix_mfe_tb.sv`` checks every bit of every beat, the order of pairs and beats, ``in_ready`` in every cycle against the k, x and y rules, the latency of every pair, unknown values on the outputs after reset, and every register read. The sign-off command runs it in Verilator, and each run also passes in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``test=workload``
     - west always valid, east always ready; prints the four figures and gives the activity for power
   * - ``test=random``, seeds 1 and 2
     - random beat gaps and east stalls, with stalls long enough to fill all 64 slots; counters read over AHB-Lite after the drain
   * - ``test=known``
     - the 64 known-answer pairs
   * - ``test=windows``
     - scalars built with window sums of 0x8000 and 0x8001 in both halves
   * - ``test=spacing``
     - spacing P to P + 20 with x one cycle before y, gaps of P, P + 8 and every gap up to L + 8 in a row, and a drain with beat gaps after an east stall
   * - ``test=enable``
     - the enable switched in mid-pair
   * - ``test=ahb``
     - every register, the four ERROR causes, wait states from another slave, IDLE and BUSY
   * - ``test=reset``
     - each reset alone in mid-traffic and both together at their least lengths, a core reset swept across the snapshot transfer, accesses and beats in the first cycle after each reset, framing after a cut pair, and a fabric reset inside a long core reset

The workload run gives 68 cycles a pair and a latency of 80 for every pair at w = 8. In the sign-off command's function group, coverage reached 99.4% of lines and 99.1% of branches, and the mutant check caught 29 of 30 mutants over all modules and 19 of 20 in control logic.

Unit benches
------------

``make unit`` runs the six benches in ``tests/unit/``: both engines against wide-arithmetic references (2,000 random operands below the modulus, 200 full-width ones and the edge values, starts in the done cycle, resets in mid-operation, a stopped clock), the memory wrapper's priority, holding and forwarding cases, the clock gate's glitch-free gating, every reset in every phase of the snapshot handshake, and the AHB-Lite slave. The engine benches were also run at w = 6 to 12 with private copies of the package, which ``make unit`` does not repeat.

``make eco-unit`` runs the register block and status synchronizer benches of release 1.1 in ``tests/unit/eco/`` on the patched copies of both modules. They keep every released check that still holds and add the clear at these modules' ports: CTRL[1] set and read back at once, a write of 0 to bit 1, ERROR, IDLE and BUSY accesses, the held rise of the enable and the fall that is never held, merged clears and a clear set in the edge of the fall, and fabric resets with a clear pending (register block); and the carried flag loaded only at a raise and stable until the next, the sent flag, the clear edge and the copy that carries it, and both resets started in each of 45 ``clk_core`` cycles from the carrying raise (status synchronizer). Each bench fails unless every directed case is reached. Seven faulty copies of the patched modules (the rise not held, CTRL[1] kept through a fabric reset, the set losing to the fall, the flag loaded at every edge, the clear carried twice, the done flag raised at the raise, and the flag reset by the fabric reset) each failed a bench. The benches read the status synchronizer's internal names, and a clear edge after a fabric reset occurs only once in the pass run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - seen to fail on
   * - four-state reset check
     - ``make xcheck``
     - an ``out_valid`` that is never reset
   * - placement gate
     - ``make place-gate``
     - a constraint that matches nothing, unconstrained outputs, overlapping macros, an open ground
   * - slice and floorplan checks
     - ``make layout-checks``, ``make final-checks``
     - a moved register, a register in the next slice, swapped pins, a turned macro, an oversized netlist, signals allowed on M8, a routed signal wire on M8, a cut chain
   * - equivalence of the final netlist
     - ``make equiv-final``
     - the final netlist of a restitching that moved a functional buffer's input (run r06)
   * - timing models against the block
     - ``make check-models``
     - a model with the west inputs' setup arcs or the scan inputs' hold arcs moved by 30 ps, a missing model, a cut result line
   * - scan shift simulation
     - ``make check-scan``
     - a chain cut at its scan input, a chain whose scan enable is tied low
   * - Vt share
     - ``make check-vt``
     - a layout with 26.7% SLVT

The sign-off command's faults check plants eight faults in a copy of the project and its build and sees the own script fail on each: a slice register 2 um off its site, a register one row out of its slice, a routed wire moved to M8, a cut and a reordered scan chain, an SLVT share over 25%, an ``out_valid`` register without reset, and a timing model whose west inputs' setup arcs are moved by 30 ps (``[[fault]]`` in ``signoff/kalix_mfe.toml``, scripts in ``tests/faults/``).

Known weaknesses
----------------

- Two mutants survive, and neither changes any port in any cycle of the nine runs. Inverting bit 2 of the decomposition's slot register only toggles the D memory's address while the memory is idle, since the decomposition takes an even number of cycles (62) at w = 8. Holding the output stage's y-is-zero flag loads the same value again, since the Y read register does not change between the fetch and the use. Both were left as survivors by the sign-off command's analysis, which could not finish on them.
- A zero-delay simulation cannot show a snapshot word torn by metastability. The argument that every copy is whole rests on the handshake and on the crossing constraints.
- No run offers a k beat after the CTRL = 0 that ends a batch, the case that the firmware's wait of 110 ns after that write covers (interface, section Counter clear), and the batch run does not wait those 110 ns.
- The bench allows every snapshot read 6 ``clk_core`` cycles and one ``clk_fab`` cycle beyond the interface's 100 ns, and so does its bound on the first snapshot after a fabric reset, which is late only past that slack.
- The RTL's immediate assertions are qualified by the core reset, so in an RTL run started from random values they can fire at the first edge, before the reset is sampled. The sign-off runs start from zero in RTL and judge netlists without assertions.
- The scan shift check finds a reordered chain only where the order changes its first or last flip-flop, its length or its inversions, because the chain report lists only those and a shift cannot see two flip-flops swapped inside a chain. The planted fault swaps the first two flip-flops of a chain.
- The floorplan check's part on signal wires below the lowest signal layer cannot fail while that layer is M1. It was seen to fail only with the settings set to M3.

Counter clear (release 1.1)
---------------------------

The testbench of release 1.1 is the released one with a patch in ``eco/counter_clear.patch``, which make applies to a copy together with the RTL patch. It was written from the interface (section Counter clear) by someone other than the author of the RTL patch. The released runs are unchanged, and three runs are added, since the sign-off allows twelve in all.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=clear``
     - a clear alone with exact counts before and after; a write and a CTRL read back to back; a write of 0 to bit 1 while a clear is pending; ERROR, IDLE and BUSY accesses with ``ahb_hwdata[1]`` set, which change nothing; eight clears in a row under traffic (merged); a clear written in the edge at which CTRL[1] falls and one edge earlier; exact counts over four batches, each ended by CTRL = 0 once its pairs are taken, then STATUS polled for idle and the snapshot age waited
   * - ``test=clear_traffic``
     - five clears in the sustained workload, with the pair interval and latency unchanged; the clear written at 12 offsets after a fall of CTRL[1] at 4 clock phases under traffic; a y beat and a beat 3 swept edge by edge across the clear edge; CTRL = 0x3 from disabled at 12 phases with the first batch counted exactly; 0x3 then 0 from enabled; 0x2 and 0x3 from enabled
   * - ``test=clear_reset``
     - fabric reset, core reset and both, started at each edge from the edge after the write to the fall of CTRL[1] (15, 38 and 15 starts at 888.889 ps); a CTRL read in the first cycle after each reset; exact counts afterwards

The model keeps, for each clear request, every ``clk_core`` edge that the interface allows as its clear edge, and each counter read removes the edges that cannot explain it, one set shared by the three counters. Counters take their events at the stated edges (PAIRS_IN at y + 1, PAIRS_OUT at beat 3 + 1, RANGE_ERRORS at y + 3). A run fails on a count that no allowed edge explains, so a lost or twice-counted event fails, on CTRL[1] falling too early or late, on a rise of the enable reaching the core before the clear edge or after 16 ``clk_core`` plus 12 ``clk_fab`` cycles, and on a fall of the enable later than 4 cycles. On the release 1.0 RTL the three new runs fail, because bit 1 reads 0. Seven mutants of the patch made by hand (no enable hold, the set losing to the fall, PAIRS_OUT not cleared, the clear carried twice, CTRL[1] read from the old flag, the pending flag kept through a fabric reset, CTRL[1] falling a round early) each fail at least one run.

The trials of ``test=clear_traffic`` and ``test=clear_reset`` take their timing from the clocks that the run is given. Each trial waits until the bench has recorded the release of both resets, and then places its clear write where the first pair of the sweep, taken 5 ``clk_core`` cycles after the enable and its y beat 2 edges later, still leaves room for the latency and the sweep. The sweep runs to the first offset past the latest allowed clear edge (12 ``clk_core`` plus 8 ``clk_fab`` cycles), and the reset trials wait for the fall of CTRL[1] up to its bound of 20 plus 20 cycles, counted in ``clk_fab`` edges. The trial also fails if one of its y beats is not taken at its planned edge. The first version of the bench had these figures fixed for 1.125 GHz, and at 750 ps its trial ran from a stale reset edge, so that its timed writes fell in the past (design review, row G6). All twelve runs pass at 888.889 ps and at 750 ps, and the three clear runs fail on the release 1.0 RTL at both clocks.

Known weaknesses of these runs:

- One sampled mutant of the patched RTL survives in the new logic: bit 27 of RANGE_ERRORS held at 0 on the branch that counts without a clear. No run can reach 2^27 range errors (8 s of simulated traffic), and the mutant changes nothing below that count.
- A read under traffic matches any instant within the last 100 ns, so an off-by-one edge is caught for certain only by quiet or timed reads, which the runs include.
- For a core reset while a clear is pending, the model accepts the clear before the reset, after it, or both.
- The tests at the exact edge of the fall and the edge sweep rely on repeated trials behaving identically, which holds in zero-delay simulation. The bench checks that CTRL[1] falls at the same edge again.
- The released runs decide from the first CTRL read after a clear write whether the block is release 1.0 or 1.1, so that ``test=ahb``, which writes CTRL = 0xffff_ffff, passes on both.

Speed grade 1333
----------------

The grade runs the bench of release 1.1 at 750 ps, since its RTL is that of release 1.1. All twelve runs pass, the workload measures an interval of 68 cycles and a latency of 80 for every pair, coverage is 99.45% of lines and 99.15% of branches, and 29 of 30 sampled mutants and 18 of 20 in control logic are caught (r12). The survivors are those of release 1.1. The four-state reset check runs at 750 ps on the grade's sources (``make grade-xcheck``), and the reset runs take the least lengths in cycles, which the specification shows still cover every handshake at 750 ps.

The own checks run on the grade's layout as on release 1.0's: the slice and floorplan checks placed and routed, the scan shift through all nine chains, the SLVT share, the timing models against the block, and the equivalence of the synthesized, placed and final netlists with the grade's RTL. The grade's sign-off configuration plants six faults in them on the grade's layout (a register off its site, a signal wire on M8, a cut scan chain, an SLVT share over the limit, a timing model moved off the block, and an ``out_valid`` never reset), and each is caught (r12).

Known weaknesses of the grade:

- Setup slack at SS is +17.1 ps and hold at FF +6.7 ps, so little is left for a change.
- 29 of the die's 330 DRC windows have not been read by any draw (r13).
- The scan stitching's rule that keeps a synchronizer's stages together across a band boundary was exercised only by the grade's layout, where one boundary fell between the stages of the enable synchronizer (r11).

Release 1.3
-----------

Release 1.3 runs the locked bench of release 1.1 unchanged on its own RTL and netlists at 888.889 ps. All twelve runs pass, the workload measures an interval of 68 cycles and a latency of 80 for every pair, coverage is 99.45% of lines and 99.14% of branches, and 28 of 30 sampled mutants and 19 of 20 in control logic are caught (r16). The equivalence checks prove the synthesized, placed and final netlists equal to the RTL of 1.3, and the four-state reset check runs on its sources (``make lp-xcheck``).

The gated wrapper has a unit testbench of its own (``tests/unit/lp``, ``make lp-unit``), written from the specification. It drives 20,000 random cycles and directed cases of same-slot collisions and held writes in every order against a plain memory model, counts the edges at the macro's clock pin against the expected enable in every cycle, and checks in four shift phases, one entered with a held write pending, that the macro sees no edge and keeps every word. ``make lp-unit-faults`` requires it to fail on five faulty copies of the wrapper: a macro gate without the held write's drain, one without the ``scan_en`` term, a read register gate that opens a cycle early, a holding register gate that is always open, and a holding register whose bit 255 is held at 0. All five are caught.

The sign-off configuration of 1.3 plants the same six faults in the own scripts on its layout as the grade's.

Known weaknesses of release 1.3:

- The bench cannot show a stuck bit 255 of the Y memory's holding register, since every valid y is below p < 2^254. The sampled mutant survives, and only the unit testbench catches the fault.
- The unit testbench checks no macro edge in reset cycles, and it approximates the random state of shift by random inputs, since its flip-flops keep their functional state in a two-state simulator.
- Hold at FF is +6.1 ps in the sign-off, just over the margin of 6 ps (r16).

Release 1.4
-----------

Release 1.4 has the RTL of release 1.3, so its function rests on the checks of release 1.3, and its sign-off runs the locked bench, coverage, mutants and gate-level simulation again on the netlists of 1.4 (r19: twelve runs pass, interval 68 and latency 80 for every pair, 99.45% of lines and 99.14% of branches, 28 of 30 and 19 of 20 mutants). The placed and final netlists, spares in, are proved equal to the RTL of 1.3 (``make compact-equiv-placed``, ``compact-equiv-final``) and the sign-off's equiv and rtl checks pass.

The layout of 1.4 has three checks of its own, each with a self-test:

- The floorplan check reads the outline of ``flow/config_compact.mk``, 65.83% starting utilization within 0.5 point and an aspect of 1.5. Its self-test fails it on an outline six rows taller (65.26%) and on a die 1.08 um wider (aspect 1.4872), besides the cases of release 1.0.
- The slice check follows each ``in_data`` net behind K and X from its pin through its buffers, and requires one fixed port buffer in the rows of the slice and every buffer within 5 um of the input stream register. The self-test fails it with one port buffer moved three rows out of its slice.
- The spare check (``tests/checks/spare_check.py``) checks on the placed and final layouts that every cluster is complete, fixed and on its grid point, that every site lies within 21 um of each type, the share of the cell area, that every input is on the cluster's tie net and every output open, and that each spare flip-flop is the scan swap's cell, with D, SI and SE tied and QN open, clocked through tree buffers alone from ``clk_core``, or from ``clk_fab`` for the one nearest the middle of the ``clk_fab`` registers. ``make compact-check-spares-selftest`` fails it on seven damaged layouts: a spare input on a functional net, a spare output joined to one, a spare flip-flop on a clock gate's output, a spare SI on a scan net, a cluster's XOR removed, a cluster moved 10 um, and a grid column removed. The sign-off plants a spare input taken off its tie net.

The scan shift simulation runs through all nine chains of the placed and final netlists with the spares left out of them.

Known weaknesses of release 1.4:

- Hold at FF is +6.3 ps in the sign-off, just over the margin of 6 ps (r19), on a scan link into ``u_sram_d``'s read register.
- The spare check measures Manhattan distance from site centres to cell centres and ignores the macros as obstacles, so a real wire to a spare beside a macro is longer. It recognises clock-tree cells by name (BUF, INV, CKINV), so a hold buffer on a spare's clock would count as a fault, and it finds each cluster's chain state from the spare's own pins, not from the scan chain report.
- The clock of the spare flip-flop beside the register block is chosen after global placement and checked on the final layout. A later change that moves the ``clk_fab`` registers far can make the check name another spare.
- Hold repair left 2,873 hold buffers against 1,862 in release 1.3, most of the increase on short paths from the wrappers' gated registers, and the skew that causes it was not traced (r19).
- DRC was read in the windows that the sign-off runs drew (README), not over the whole die.

Release 1.5
-----------

Release 1.5 changes the bench with the RTL, in the same patch. The bench's register model tracks STATUS[4] through every access of every run: each ERROR sets it, a fabric reset clears it, a legal STATUS read is checked against it and then clears it, a core reset leaves it alone, and bits 31 to 5 must read 0. Each access result records the ``clk_fab`` edge that took its address phase, so that a run can check that a read was taken right behind an ERROR or in the first cycle after a reset. Two runs are new:

- ``+test=access_error``: 30 ERRORs of five kinds (unknown address, a write to a register other than CTRL, a size other than a word, a misaligned address, and ERROR accesses to STATUS itself), each with a STATUS read right behind it, its address phase taken two edges after the ERROR's (the edge that ends the second ERROR cycle), which returns 1, and a second read that returns 0. Reads of other registers, IDLE and BUSY transfers at STATUS and another slave's wait states must leave the flag set. Two to seven ERRORs before one read give one flag, an ERROR access to STATUS with the flag set leaves it set, and 192 random accesses run under traffic.
- ``+test=access_reset``: a fabric reset in mid-traffic after an ERROR, in the ERROR's first cycle and right after it (the next read returns 0); a core reset alone of 16 cycles, the minimum length, in mid-traffic (the next read returns 1), with a STATUS read inside it that shows STATUS[0] = 1; both resets together (0); an ERROR and a STATUS read as the first access after each reset, 22 first-cycle accesses in all.

The sign-off allows at most 12 runs, so 1.5's list joins the three counter clear runs into ``+test=clear_all``, which runs all of their parts. The locked bench of 1.4 and its twelve runs stay as they are. On the patched copy the twelve runs pass in about 1.3 s of simulation, at 68 cycles per pair and a latency of 80, and coverage is 99.46% of lines and 99.16% of branches. On release 1.3's RTL the two new runs fail, as the released ``+test=ahb`` does now that its STATUS reads expect bit 4.

The register block has a unit bench on the patched copy (``tests/unit/access``, ``make access-unit``), built from release 1.1's. It can hold ``ahb_hready`` high in the first ERROR cycle, which a compliant interconnect never does, so that a set and a clear land on one edge, and it holds ``core_in_reset`` high through reads. It passes 28,034 checks and fails unless every new case is reached.

``make access-mutants`` applies seven hand-made mutants of the patch to copies of the patched RTL and requires each to fail the unit bench or one of the two new runs with a failing check line, while the unmutated copy passes all three. It refuses a mutant that does not apply, leaves ``mfe_regs.sv`` unchanged or touches another file, and was seen to fail on one of each and on a comment-only change.

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - set from the ERROR's second cycle
     - unit bench, access_error, access_reset
   * - set one access late
     - unit bench, access_error, access_reset
   * - cleared by any read
     - unit bench, access_error, access_reset
   * - clear winning over set
     - unit bench
   * - kept through a fabric reset
     - unit bench, access_reset
   * - cleared by the synchronized core reset
     - unit bench, access_reset
   * - read on bit 3
     - unit bench, access_error, access_reset

The four-state reset check runs on the patched copy (``make access-xcheck``). The final netlist is proved equal to the patched RTL (``make access-equiv-final``), and the sign-off's equiv and rtl checks judge it against the patched synthesis and RTL. The spare, floorplan and scan checks take the used spares of ``flow/config_compact_eco.mk``, and their self-tests fail them on a used spare pin left on the tie net, on a used pin on the wrong net, on an unused spare connected, on a listed spare that the layout lacks and on an unused spare flip-flop spliced into a chain. The sign-off plants an unused spare input taken off its tie net and a used spare pin put back on it.

Known weaknesses of release 1.5:

- A set and a clear at one edge need ``ahb_hready`` high in the first ERROR cycle, which the top bench never drives, so the mutant in which the clear wins is caught by the unit bench alone.
- No port tells a debugger's read from any other, so the debugger's clear is not tested apart from any other STATUS read.
- Neither bench takes a fabric reset at exactly the edge that ends the second ERROR cycle; the first ERROR cycle and the edge after the ERROR are covered.
- The four-state reset check's run makes no ERROR access, so it barely reaches the flag. The two new runs were also run in the four-state simulator on two seeds, with no unknown reported.
- The mutant runner builds the top bench with the sign-off's simulator options but not its probe files, so it is not the sign-off's exact build.
- The unit bench drives ``core_in_reset`` at random in every cycle, which the synchronizer's output never does.
- After the change no ``clk_fab`` spare flip-flop is left, and the sites at the north-west corner lie up to 24.6 um from an unused XOR2 (r22).

Release 1.6
-----------

Release 1.6 changes the bench with the RTL, in the same patch (``deep/deep_buffer.patch``). The bench's model holds 256 slots, the random runs fill all of them, and every LEVEL read requires bits 31 to 9 to be 0. The sign-off allows at most 12 runs, so 1.6's list joins ``+test=access_error`` and ``+test=access_reset`` into ``+test=access``, with both resets between the two parts, and adds ``+test=deep``:

- The fill: the east side is stalled until ``in_ready`` stays low for three intervals. The run prints ``FIGURE slots_held 256`` (the sign-off's goal holds it at exactly 256) and ``FIGURE fill_time_ns 15418.532``, the time from the start of the stall to the last edge that took a beat, the 256th y beat. That is 255 intervals of 68 cycles after the first k beat (15,413 ns) and a few cycles more, inside the 15.5 us that the specification gives from empty. LEVEL is read over AHB-Lite at 0, 256, 255, 64 and 0 while one slot is freed, the buffer drains to a quarter and then empties, and every pair of the fill must leave in order.
- Range flags: 28 groups of four slots 64 apart each hold one out-of-range pair beside three clean ones, with the flagged pair in the lowest slot of 6 groups, the second of 6, the third of 8 and the highest of 8.
- Collisions: a write and a read of one memory in the same cycle, slots 64, 128 and 192 apart, on X, Y, D and E. Each trial runs at the planned edge and one and two cycles early and late, since the two edges from the east release to the output reads are the output stage's own timing and not a stated figure.
- Traffic with random east stalls until 609 pairs have passed after one core reset, so both pointers wrap twice, with every beat 0 required to leave at its due cycle or at the first edge at which the east side is ready.

A checker bound into the wrapper in a scratch build, not kept, saw exactly one same-cycle write and read at each of the 12 pairs of memory and distance in ``+test=deep``, and one more on Y. The twelve runs take 5.6 s together in Verilator. The workload run still gives an interval of 68 cycles, a latency of 80 for every pair and a digit width of 8.

The SRAM wrapper has a unit bench (``tests/unit/deep``, ``make deep-unit``). It drives random 8-bit slots, held writes and collisions against a plain memory model, with reads beside a write 64, 128 and 192 slots away (144, 170 and 134 times) and beside a held write (169, 141 and 148 times), and passes 43,184 checks. A read behind a held write cannot be made at the ports, since the wrapper drains a held write in the first cycle without a read, so the held compare is the unit bench's alone (design review, row S3).

``make deep-mutants`` applies eight hand-made mutants of the patch to copies of the patched sources and requires each to fail a top-bench run or the unit bench, while the unmutated copy passes all of them. It refuses a mutant that does not apply or that touches the bench, and was seen to fail on a surviving change.

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - same-cycle compare on 6 bits
     - deep (wrong beat data in every collision trial), unit bench
   * - held-write compare on 6 bits
     - unit bench
   * - range flags indexed by 6 bits
     - deep, random (both seeds)
   * - LEVEL read as [6:0]
     - deep, random (both seeds)
   * - due count on 7 bits
     - deep (``out_valid`` low at pair 128's due cycle), random (both seeds)
   * - ``in_ready`` low at 255 pairs
     - deep (``slots_held 255``), random (both seeds)
   * - ``in_ready`` low at 64 pairs
     - deep, random (both seeds)
   * - fill pointer wrapping at 64
     - deep, random (both seeds), spacing

The sign-off's own mutants on the patched RTL: 27 of 30 over all modules and 19 of 20 in control logic (``build/signoff/deep_function``). Two survivors are those of release 1.3 (``u_sram_y.hold_data_q[255]`` stuck at 0 and bit 2 of ``decompose_slot_q`` inverted in reset). The third is new to the draw: the enable of the range-flag write in ``mfe_input`` stuck at 1, so that the flag of the slot in ``check_slot_q`` is written in every cycle. Between the beats of a pair that slot is the pair's own and the value written is the pair's flag so far. After the y beat the slot follows the fill pointer, which points at a free slot or, with 256 pairs held, at the oldest pair, whose flag the output stage has already fetched. Either way the next k beat writes that slot's flag before any output reads it. No run tells the mutant apart, and we found no port sequence that would. This is reasoning, not a proof. A run that made the last pair of the fill out of range, which puts the mutant's write on the oldest pair's slot, passed with and without it and was not kept.

The four-state reset check runs on the patched copy (``make deep-xcheck``). The synthesized, placed and final netlists are proved equal to the patched RTL (``make deep-equiv-synth``, ``deep-equiv-placed``, ``deep-equiv-final``). The floorplan check reads three macro columns and the abutment of D with Y and E, and its self-test fails it on D 12 um west of Y and E (9.84 um of rows between the halos). The spare check takes the named grid columns and two ``clk_fab`` spare flip-flops, and its self-test fails it on one of the two moved to ``clk_core``.

Known weaknesses of release 1.6:

- The collision trials rest on the output stage's two edges from the east release to its reads. If that pipeline changes, the trials at one and two cycles off may still meet, but the slot distance of the meeting is no longer certain.
- The bench assumes that slots are taken in turn from slot 0 after each core reset, which the specification implies and does not state.
- On the LEVEL mutant the reads during the random runs reach the bench's stop at 400 errors first, so the directed reads at 255 and 256 were not seen failing on it.
- The held-write compare is checked by the unit bench alone, as row S3 of the design review expects.
- The weaknesses of release 1.5 stand, the debugger's read and the fabric reset at the end of the second ERROR cycle among them.

Release 1.7
-----------

Release 1.7 changes the RTL alone (``deep_lp/register_gates.patch``), so the locked bench with the locked patches, release 1.6's, runs unchanged on the patched copy: the twelve runs pass, the workload still gives an interval of 68 cycles and a latency of 80 for every pair, ``slots_held`` is 256 and the fill takes 15,419 ns (``build/signoff/deep_lp_function``). Gate-level simulation passes 24 of 24 on the synthesized and final netlists.

The gates change no port, so the bench cannot see a gate held open. A unit bench (``tests/unit/deep_lp/kalix_mfe_gates_tb.sv``, ``make deep-lp-unit``) drives the whole block with a simple driver of its own: resets, the enable over AHB-Lite, pairs every 68 cycles with the east side ready, four of 25 pairs out of range. It counts each new gated clock's rising edges and passes 20 checks:

.. list-table::
   :header-rows: 1

   * - check
     - requires
   * - pair interval, each gate
     - in each of 22 intervals of 68 cycles, 3 edges of ``flags_clk``, 1 of ``final_clk``, 1 of ``sign_clk``, and as many of ``snapshot_clk`` as captures (3 or 4 an interval)
   * - function totals, each gate
     - outside reset and shift, 75, 25, 25 and 100 edges for 25 pairs and 100 captures
   * - reset, each gate
     - exactly one edge in each of 60 core-reset cycles
   * - shift, each gate
     - exactly one edge in each of 40 cycles with ``scan_en`` high
   * - east stream
     - the 25 pairs in order with their range flags
   * - flags after a core reset
     - a flag set by an out-of-range pair in slot 0 is 0 after a core reset (review row L3)
   * - bus
     - every write and wait of the driver as the interface gives it

``make deep-lp-mutants`` applies the hand-made mutants to copies of the patched sources, runs the unit benches on each and requires each to fail while the unmutated copy passes. Each gate held open is caught by the pair-interval and function-total counts, and each gate without its reset term by the reset count, the flags gate's also by the flags after a core reset. ``make deep-lp-mutants`` leaves the top bench out, since its build takes minutes on each copy.

The sign-off's own mutants on 1.7's RTL are 28 of 30 over all modules and 19 of 20 in control logic. The survivors over all modules are those of release 1.3 (``u_sram_y.hold_data_q[255]`` stuck at 0 and bit 2 of ``decompose_slot_q`` inverted in reset). In control logic bit 27 of ``range_errors_q`` stuck at 0 survives, since no run counts 2^27 range errors after a clear. A second unit bench (``tests/unit/deep_lp/mfe_sequencer_counters_tb.sv``) kills it: it writes each of the three 32-bit counters to 2^7 − 1, 2^15 − 1, 2^27 − 1 and 2^31 − 1 from the bench, drives one counted event and requires the value plus one, and checks the counter clear with and without an event in the same cycle (19 checks). ``make deep-lp-mutants`` runs both unit benches on every copy, and the hand-made copy of the survivor (``range_errors_bit27_stuck_at_0.patch``) fails the counter bench at the step from 2^27 − 1, so nine of nine mutants are caught. The counter bench was added after the clean-checkout run of r30 had started, so that run ran the gates' bench and eight mutants only.

Release 1.6's survivor, the range-flag write enable stuck at 1, is not in 1.7's draw, and it is still neither killed nor proved harmless. We found no port sequence that tells it apart, for the reasons given under Release 1.6. ``make deep-survivor`` compares 1.6's RTL with the mutated copy at the ports with the equivalence checker, from both resets and with registers free, after proving the mutant's netlist equal to the mutated RTL. The netlist proof passes, and the comparison at the ports ended undecided (exit 2) when its search used up its budget at 2,414 s, with the 256 flags as the points that differ, so the rule fails. A job that let the unreset registers power up as chosen after the reset was also undecided after 3,600 s, and the input stage alone is not equivalent, since ``range_flags`` is its port. A planted mutant that a port does see (``in_ready`` held high) ends not equivalent, as it should. A bounded model check of the input stage, sequencer and output stage in an open tool, asserting that both flag arrays agree at the output stage's flag read, reached 46 cycles with no failure and was not kept; it proves nothing beyond those cycles. The eight gate mutants were also run through the twelve runs of the locked bench in a scratch script, and all 108 runs passed, as the gates change no port.
