Kalix-MFE design review
=======================

The plan was reviewed against the requirements by working concrete cases through it. Each fault below was shown with a failing case. The table gives the fix now in the design and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A read overtakes a waiting write of the same slot. Pair B's x beat lands while the output stage reads X for pair A, the write waits, and B's endomorphism read of that slot a cycle later returns the old word. The same can happen to an E write against the output's E read.
     - high
     - Every memory wrapper forwards a waiting or same-cycle write to a read of its slot, and the specification fixes the read and write offsets.
     - bench ``test=spacing`` (spacing P to P + 20 with x one cycle before y, and random beat gaps during a drain)
   * - R2
     - One latency timer cannot hold two due times, since L > P, and an output started on engine completion gives a second latency when the endomorphism waited a cycle on X.
     - medium
     - Two-entry queue of due cycles in the sequencer; the output starts only at its due cycle.
     - bench ``test=spacing`` (gaps of P, P + 8 and the X-collision gap in a row, one latency asserted)
   * - R3
     - Recoding at d ≥ 2^15 differs from the requirement (above 2^15): k = 0x8000 gives the digits (0x8000, 1, 0, ...) against (0x8000, 0, ...).
     - high
     - Subtract only where d > 0x8000, and 0x8000 stands for +2^15 in the interface document.
     - model cases with window sums of exactly 0x8000 and 0x8001 in both halves, replayed by bench ``test=known``, and scalars built by bench ``test=windows``
   * - R4
     - Flip-flops behind a closed clock gate are never reset, so out_valid, the skid buffer and the engines' counters keep random values after power-up.
     - high
     - The gates are open while the core reset is asserted, and the gate's latch is counted in the reset's least length.
     - four-state simulation ``tests/xcheck.sh``; bench ``test=reset`` from random start states
   * - R5
     - A transfer in the first clk_fab cycle after rst_fab_n rises completes OKAY and is lost, because a synchronized reset still holds the slave.
     - medium
     - Both resets are synchronous inputs of their own domain; the AHB-Lite slave uses rst_fab_n directly and keeps hreadyout high in reset.
     - bench ``test=reset`` (a write and a read in the first cycle after each reset, alone and together)
   * - R6
     - A core reset clears the status snapshot while clk_fab samples it, so a counter read returns mixed bits with OKAY.
     - medium
     - The snapshot's data flip-flops have no reset, and the four-phase handshake recovers from either reset.
     - bench ``test=reset`` (a core reset in each cycle of a snapshot transfer)
   * - R7
     - The outline and the fixed register sites are sized before the scan swap, which adds about 410 um² and widens each flop by 0.216 um.
     - medium
     - Scan flip-flops are swapped in before the floorplan.
     - floorplan check (utilization), slice check on the placed and routed databases
   * - R8
     - 256 slices do not divide the rows, so the slice boundaries are undefined.
     - medium
     - One slice formula for the register placer, the pin placer and the check.
     - slice check, seen to fail on a moved register
   * - R9
     - Register bits above 255 have no slice.
     - low
     - Bits 256 and above sit in slice 255.
     - slice check
   * - F1
     - The west stream has no first-beat marker, so a core reset while the loader is mid-pair misframes later pairs unless the loader is reset with it.
     - low
     - None in the design, since the requirements give no marker. The integration notes require the loader to share rst_core_n.
     - bench ``test=reset`` (framing restarts at k after a core reset cut a pair)
   * - R10
     - The endomorphism has no slack for its one-cycle late start when P equals its cycle count: a late pair 2 still occupies the engine when pair 3 starts back to back.
     - high
     - P = ENDO_CYCLES + 1 (68 at w = 8), counted from the nominal start, and each engine accepts a start in its done cycle.
     - bench ``test=spacing`` (the X-collision gap followed by a pair at exactly P)
   * - R11
     - The AHB-Lite slave takes and drops transfers while rst_fab_n is asserted, so a master that runs through the reset loses a write of the enable.
     - medium
     - rst_fab_n is the HRESETn of the whole AHB-Lite segment, master included, which holds IDLE during the reset; an assertion in the slave flags a transfer started then.
     - assertion in ``mfe_regs``; bench ``test=reset`` and ``test=ahb``

ECO 1.1, counter clear
----------------------

The counter clear of release 1.1 changes the architecture, so its plan was reviewed in the same way against the requirements and the released interface, register block and snapshot crossing. Rows E1 to E5 come from that review of the plan, and row E6 was found while the specification was written. The specification of the change was then read, before the RTL patch, by a reviewer with no part in it, who had only the requirements, the plan and the specification and worked the cases through a small two-clock model of the stated behaviour. Rows E7 to E11 are its findings.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The clear falls only at the copy of the round after the clearing one, so the next raise carries the clear again and clears a second time. A y beat between the two clear edges is counted in the first read with CTRL[1] = 0 and then lost.
     - high
     - ``clear_sent_q``: a round carries the clear only once, and both flags fall at the next round's copy.
     - bench ``test=clear_traffic`` (counts checked against the events since the clear edge over several rounds after it)
   * - E2
     - CTRL = 0x3 from disabled: the enable reaches the core in 4 cycles and a pair is taken before the clear edge, up to about 23 ns later, so the batch's first pair is erased from PAIRS_IN and RANGE_ERRORS, depending on the phase.
     - high
     - The enable seen by the core does not change until the clear edge.
     - bench ``test=clear_traffic`` (CTRL = 0x3 written at every phase of the handshake, first pair counted)
   * - E3
     - A CTRL read right behind the clear write loads its data at the edge that sets the flag and returns CTRL[1] = 0, so firmware reads stale counts.
     - medium
     - CTRL[1] returns the next value of the flag.
     - bench ``test=clear`` (0x2 written, CTRL read back to back)
   * - E4
     - A fabric reset in the cycle after a raise that carries the clear: the core still captures and clears, while a cycle earlier it does not.
     - medium
     - The interface gives both outcomes. The bench accepts either and checks that the counts are whole.
     - bench ``test=clear_reset`` (fabric reset in each cycle of a carrying handshake)
   * - E5
     - The counters' reset is merged into a gate on every bit of the 1.0 netlist, so the clear touches all 96 bits, a buffer tree and about 300 nets, not a few gates. Targets set from a first guess would fail.
     - medium
     - The targets come from a count on the 1.0 final netlist and its free sites, made before the ECO script.
     - the ECO's goals in its sign-off run
   * - E6
     - Enable held until the clear edge with the plan's three flip-flops: the write has already replaced CTRL.enable, so nothing keeps the written 1 of a CTRL = 0x3 from disabled while the enable to the core waits, and a gate on the pending flag alone would stop an enabled stream (0x3 while enabled) until the clear edge.
     - medium
     - A fourth flip-flop, ``ctrl_enable_q``, holds CTRL.enable as written, and ``enable_q`` holds the enable sent to the core.
     - bench ``test=clear_traffic`` (0x3 from disabled and from enabled, at every phase)
   * - E7
     - A clear written in the very edge at which CTRL[1] falls: read literally, ``clear_sent_q`` falls only "together with" ``clear_pending_q``, which stays 1, so the next round does not carry the new clear and CTRL[1] falls a round later with no second clear. Firmware then reads counts from before its own write.
     - medium
     - ``clear_sent_q`` falls at every copy at which the pending flag would fall, even where a write sets the flag again in that edge.
     - bench ``test=clear`` (a clear written at the edge at which CTRL[1] falls)
   * - E8
     - Enabled block, CTRL = 0x3 and then CTRL = 0 in the next transfer: with every change of the enable held while a clear is pending, the 0 reaches the core up to about 42 ns later, against the released 4 ``clk_core`` cycles, and k beats are taken in between.
     - medium
     - Only a rise of the enable is held. A fall reaches the core within 4 cycles as released.
     - bench ``test=clear_traffic`` (0x3 then 0 from enabled)
   * - E9
     - The counts up to the clear edge are copied to the shadow registers only while CTRL[1] still reads 1, and are replaced before it falls, so a batch's closing count cannot be read while pairs stream. Events between the last read and the clear edge are counted in no read, and the last pairs' beat 3 of a batch ended by 0x2 lands in the next batch's PAIRS_OUT.
     - medium
     - No new register. The interface drops the claim about 0x2 and gives a firmware sequence for exact counts per batch: stop with CTRL = 0, wait 110 ns, then for idle and the snapshot age, read, then start the next batch with CTRL = 0x3. A clear under traffic still loses no event from the counters.
     - bench ``test=clear_traffic`` (events since the clear edge, several rounds after it), ``test=clear`` (the sequence with idle)
   * - E10
     - ``clear_carried_q`` crosses into ``clk_core`` but is missing from the crossing table, and the stated margin of "more than a round" is wrong: the bound on the path is one ``clk_core`` period.
     - low
     - A crossing row for ``clear_carried_q`` (qualified), and the margin stated as at least one ``clk_core`` cycle before the earliest capture that reads the flag.
     - sign-off crossings check, with the qualified entry for ``clear_carried_q``
   * - E11
     - The plan counts three new flip-flops and a few gates, while the specification needs four, the hold of the enable and a changed read multiplexer, so targets from the plan would be wrong.
     - low
     - The targets are set from the count on the release database and the specification's design.
     - the ECO's goals in its sign-off run

The same reading found points that a testbench writer would have had to guess, and the interface and specification now state them: the edges at which each counter counts its event, that the acknowledge rises at the capture edge and the request falls at the copy edge, the edge that releases a held enable, which clear the counts run from after a core reset during a pending clear, the earliest clear edge, a write cut by a fabric reset, the enable of a merged write, the place of the new flip-flops in the ``clk_fab`` chain and its new length, and that CTRL[1] can read 1 for a whole core reset.


Speed grade 1333
----------------

Speed grade 1333 changes the clock of the architecture, so its plan was reviewed in the same way, against the requirements and the whole plan with its section on the grade. Rows G1 to G5 come from that review. Row G6 comes from a trial run of the release 1.1 bench at 750 ps on the 1.1 RTL, made before the grade's limits were locked.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Figures that mix the two clocks were kept as derived at 888.889 ps. At 750 ps a ``clk_fab`` cycle is 3.33 ``clk_core`` cycles, not 2.81, so the 16 cycles of ``rst_core_n`` last 12 ns instead of 14.2 ns, the clear's bounds in ns change, and each ``clk_core`` synchronizer stage has 139 ps less to resolve and samples 18.5% more often. A least length derived against ``clk_fab`` time can then end before a handshake has cleared.
     - medium
     - Each reset's least length, the clear's bounds and the synchronizers' MTBF are derived again at 750 ps in the specification, and the interface states them for the grade.
     - bench ``test=reset`` and ``test=clear_reset`` at 750 ps with the grade's least lengths, alone and together and in each cycle of a snapshot transfer; the MTBF figures of the interface, section Speed grade 1333
   * - G2
     - Splitting the endomorphism's final addition over one more cycle lengthens its 67-cycle loop to 68, which moves the pacing of the y beat and ``in_ready`` by a cycle. The plan also gave the interval as both 67 and 68 cycles.
     - medium
     - The interval is the 68 cycles that release 1.0 measures. Had the final addition needed another cycle, it would have moved into a result register after the loop, overlapping the next pair. Placed and routed timing at 750 ps needed no RTL change (r10, r11), so the loop and its 67 cycles are those of release 1.1.
     - bench ``test=workload`` at 750 ps, which must give 68 cycles a pair and a latency of 80 for every pair, and ``test=spacing`` at 750 ps
   * - G3
     - Port paths need about 13% from the block, not 7 to 8%. The east stall's part inside the block must fall from about 422 to 368 ps, and about 90 ps of it is wire across the die. Every 1.0 endpoint under +139 ps fails at 750 ps, not only the five classes named.
     - medium
     - The budget is built from every 1.0 endpoint under +139 ps, and the record of the placed layout counts the failing endpoints by class. The east stall was to be restructured first, with the next ``in_ready`` formed for both values of ``out_ready`` and ``out_ready`` selecting at the register. The record found no endpoint under 0 ps, the east stall at +79.5 ps placed and +67.8 ps routed, so no RTL change was made.
     - placed timing at 750 ps, with the count of failing endpoints by class in its run record; the ``slack`` check of ``kalix_mfe_1333``
   * - G4
     - The two copies of the digit register have the same input, gate and reset, so synthesis can merge them back into one that drives all 256 columns, and equivalence still passes.
     - low
     - Both copies would be kept in the RTL and in the synthesis settings, placed at the centres of their halves (slices 64 and 192), and counted by the placement check. The decomposition loop met 750 ps with one digit register (+58.6 ps placed, +46.0 ps routed), so the register was not duplicated.
     - no copy exists, so nothing can be merged; the equivalence of every netlist of the grade with its RTL
   * - G5
     - The estimate of 0.9% static drop scaled the figures of release 1.0, whose 35.8 mW of macro power disagrees with 5 × 4 mW.
     - low
     - Static IR drop is measured on the grade's routed layout, with 4.74 mW for each SRAM and the cell power of the sustained workload at 750 ps.
     - the ``power`` and ``ir`` checks of ``kalix_mfe_1333``
   * - G6
     - Bench ``test=clear_traffic`` of release 1.1 fails at 750 ps on the 1.1 RTL, because its timed writes are scheduled for the clock ratio of 1.125 GHz ("the trial's clear ended its data phase at clk_fab edge 126 of the trial, not 40", "15 timed writes missed their clk_fab edge"). Every other run passes.
     - high
     - The trial is timed from the clocks that it is given, in the bench part of the 1.1 patch. The RTL hunks of the patch do not change.
     - bench ``test=clear``, ``test=clear_traffic`` and ``test=clear_reset`` passing at 888.889 ps and at 750 ps

Release 1.3, power
------------------

Release 1.3 gates the SRAM clocks in a flow, hold repair and scan that were built for ungated macros. Rows P1 to P3 are the failing cases of that plan, against the released clock-tree step, the timing of the macro inputs and scan shift.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The released clock-tree step disconnects every macro's ``clk`` pin and drives it from a BUFx12 on a chosen tree net, so a gate in the wrapper would be left driving nothing, and the workload would still clock every macro in every cycle (power near 57.6 mW). Dropping the step instead leaves the ICGx1 driving the 25 fF pin alone, with about 300 ps of slew at SS and 141 to 151 ps of delay, against a clock-pin slew limit of 60 ps at TT.
     - high
     - Where a gate drives the macro's clock, the step hangs the gate's clock pin on the chosen tree net, keeps the buffer between gate and pin, scores the tap with the delay of both, and checks the gate's enable pin with the macro's inputs.
     - the sign-off's power figure against its goal of 45.0 mW, and its clock-slew checks; the table of the five taps with the slew at each macro clock pin at TT and SS in the run record of release 1.3's layout
   * - P2
     - A later macro clock costs hold at the macro inputs (1,320 inputs, 50 ps of hold each, met in release 1.1 with 30 buffers only because the tap was chosen for hold). Gating the read registers would cost about 20 to 40 ps of hold on 1,280 short paths from the ungated forwarding flip-flops, some 1,300 to 2,600 hold cells. Placement, with ideal clocks, shows neither.
     - medium
     - Hold and setup are read after the tree is built. Gating of the read registers is taken only if the power report shows that it saves more than its hold buffers cost.
     - hold at FF and SS in the sign-off; the count of hold buffers before and after in the run record of release 1.3's layout
   * - P3
     - A test enable tied low does not stop the macros from writing in shift. The flip-flops that form ``ce_in`` hold random values, and whenever ``hold_valid_q`` is 1 and ``read`` is 0 the gate opens and the macro writes.
     - low
     - The gate's enable is the ``ce_in`` term with ``scan_en`` low.
     - the scan shift simulation through every chain; the shift-mode check in the unit testbench of the SRAM wrapper

The read and holding registers were gated after all (r16). On the build with the macro gates alone, the power report gave them 3.49 mW against 0.04 mW for all 1,511 hold buffers, and the gated build closed hold with 351 more buffers, 642 of its 1,862 on macro inputs, at +6.1 ps at FF.

Release 1.4, compact derivative
-------------------------------

Release 1.4 fits the layout of release 1.3 into 80% of the die of release 1.0, with spare cells for metal-only changes, in a flow built for the outline of release 1.0. Rows C1 to C5 are the failing cases of that plan, against the port buffering of the tree stage, the SRAM clock step, the timing and scan checks, and the pin plan of the east edge.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the K and X column flush with the west edge, the tree stage's port buffers for the pins behind it start on the macro, 34 um from the nearest row on its pin side and outside the detailed placer's window, so the stage stops (DPL-0036), or the buffers crowd the rows at the column's ends, up to 27 um outside their slice, and the bit's wire grows to about 95 um.
     - high
     - The input stream register of a slice behind the column sits east of it, eight sites east of the halo. Its pin is on M6, and the tree stage places its port buffer on a free site in the register's row, or another row of the slice, west of the register, fixed and dont_touch. ``in_valid``, whose pin lies behind K, goes on M6 with its buffer just east of the column.
     - placement and slack in the sign-off; the slice check on the placed and routed layouts, which follows each net from the pin and requires the fixed port buffer in its slice and every buffer on the way within 5 um of the register; the worst input path behind K and X in the run record of the layout of 1.4
   * - C2
     - With Y, D and E flush with the east edge and facing west, the SRAM clock step, which puts each clock buffer and gate east of its macro, places them at and beyond the die's edge, and the buffer of E, between E and D whose halos overlap, finds no row, so the tree stage stops.
     - high
     - The Y, D and E column keeps its place from the east edge of release 1.0, with the east band at 18.374 um, and stays mirrored so that its pins face east, so the step's rule for the pin side holds. The gap between the columns takes the 0.324 um that the core loses beyond the west band.
     - the table of the five SRAM clock taps of 1.4 (``make compact-taps``); placement in the sign-off
   * - C3
     - A spare flip-flop with its clock tied is an unclocked register: the placement gate's setup check lists it and its D pin, and CI fails on every landing.
     - medium
     - Spare flip-flops are clocked from the ungated ``clk_core`` tree, the one beside the register block from ``clk_fab``, with D, SI and SE tied. No check is given an exception for them.
     - the placement gate of 1.4 in CI with the spares in; timing and structure in the sign-off
   * - C4
     - A metal change that joins a spare flip-flop to the nearest leaf net mostly finds a gated leaf of another unit, or ``clk_fab`` near the register block, so the new register loads on the wrong enable or opens a crossing, and a plain spare flip-flop would leave a functional register outside the chains, against full scan.
     - medium
     - The spare flip-flop is the scan cell. A change that uses one moves its clock to the leaf of the RTL register's own clock and gate, reads hold there, and splices it into the nearest chain of its clock, as the specification states.
     - the spare check, which checks each spare flip-flop's cell, clock net and tied pins, and its self-test, which must see it fail on a spare flip-flop on a gated clock and an SI on a scan net; the next metal-only change
   * - C5
     - With Y, D and E flush with the east edge, ``out_data[i]`` and ``out_digits[i]`` both need M6 at slice i's centre to cross the macros, and about 38 pairs share a track.
     - low
     - The east band is kept, so both pins keep the M4 and M6 plan of release 1.0.
     - the floorplan check on the placed and routed layouts; the router's violation count

Release 1.5, access error
-------------------------

Release 1.5 adds STATUS[4], the access error flag, to the layout of release 1.4 in metal alone, with the spare cells of one cluster. Rows M1 to M5 are the failing cases of that plan, against the timing of the ERROR response, the resets, hold on the new arcs, the comparison with the frozen layout and the count.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The flag is set in the ERROR's first cycle, so the planned mutant that lets a failed STATUS read clear it is equivalent: the clear at the failed read's edge is undone by the set at the next edge. No planned mutant sets the flag a cycle late, and a bench case that reads in the first edge after the ERROR can be taken one edge too late and still pass.
     - medium
     - The mutant sets the flag from the ERROR's second cycle instead. The bench case issues a STATUS read right behind the failing access, so that its address phase is taken at the edge that ends the second ERROR cycle.
     - the patch's mutants and that bench run
   * - M2
     - No run or mutant shows that a core reset leaves the flag alone, although the register block holds the synchronized core reset for STATUS[0]. An RTL that clears the flag on it passes every planned run, and the equivalence check would then prove the layout against the wrong RTL.
     - medium
     - Runs with an ERROR followed by a core reset alone, of least length and in mid-traffic, after which the next STATUS read returns 1, and by both resets, after which it returns 0. A mutant clears the flag on the synchronized core reset.
     - those runs and that mutant
   * - M3
     - Hold was to be read on the new D pin alone. The splice makes two bare scan hops between nearby flip-flops in shift, and the read path into ``hrdata_q[4]`` changes. At FF these can miss the margin, and a metal-only change cannot add a buffer, while the nearby clusters hold one BUF and two INV each, which the logic may need as well.
     - medium
     - Hold at FF and SS on every new arc, read at the count with the clock arrivals of 1.4, with the padding spares counted. A hold buffer already on the opened hop is kept.
     - the count's record (r21); hold in both modes in the sign-off
   * - M4
     - The comparison with the frozen layout goes by instance, so the flag must stay in ``spare_01_14_dff`` while the RTL names it ``access_error_q``, possibly in the opposite phase. A proof against a new synthesis alone does not reach the RTL.
     - medium
     - The specification states the mapping and its phase. The sign-off's equiv and rtl checks both judge the final netlist, and the project's own equivalence run proves it against the patched RTL.
     - the sign-off's equiv and rtl checks; ``make access-equiv-final``
   * - M5
     - The count left out ``rst_fab_n``, for which the SDFH has no pin. The claim that a set and a clear never meet holds only for a clear qualified by ``ahb_hready``. If the reused read-load enable lacks ``ahb_hready`` and the clear wins, a STATUS read held through the ERROR clears the flag at the edge of the set.
     - low
     - ``rst_fab_n`` is a listed term of the count, and the next state is written in the order reset, set, clear. The count confirms that the clear holds ``ahb_hready``.
     - the count's record (r21); the mutant in which the clear wins over the set

The same reading found the plan sound on these points, which the specification now states: one address phase per edge, so that a read and an ERROR never start at the same edge, the two cycles of an ERROR response, in the first of which no read can be taken, no crossing, since the flag lives in the register block on ``clk_fab``, the spare flip-flop on the ungated ``clk_fab`` tree, so that the clock tree can stay frozen, and the outline, pins and LEF abstract of release 1.4.

Release 1.6, deep buffer
------------------------

Release 1.6 grows the buffer from 64 to 256 slots and lays the block out again in an outline of its own, from RTL whose widths were written for 64 slots and a floorplan built for the outlines of releases 1.0 and 1.4. Rows S1 to S5 are the failing cases of that plan, against the sequencer's counts, the outline and the floorplan check, the wrappers' forwarding, the locked limits and the stall figures.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The sequencer's due count has 7 bits and was missing from the plan's list of widths. Number the pairs by their slot from 0. With the east side stalled from the first pair and the west side streaming, pairs 0 and 1 are in the output stage, the pair in slot 129 becomes due about 8,850 cycles into the stall, and the count wraps to 0. When the east side resumes, only pairs 2 to 127 start, pairs 128 to 255 stay in their slots, LEVEL stays at 128 and STATUS[3] never reads 1.
     - high
     - Two width rules, $clog2(SLOTS) bits for a slot index and $clog2(SLOTS + 1) bits for a count of pairs, with the due count a count of pairs. An assertion holds the due count at or below the level.
     - the fill run, which releases the stall and requires all 256 pairs, LEVEL 0 and STATUS[3] = 1; the mutant with the due count on 7 bits
   * - S2
     - The outline counted the spare cells, which the floorplan check does not count, so the planned core of 41,300 um² reads 51.96%, outside 53% ± 0.5. The right core is about 164.0 × 247.0 um (915 rows). The planned columns (33.25 + 33 + 33.25 + 14 + 33.25 + 18.4 = 165.2 um) are wider than that, and a channel of 14 um leaves 11.84 um of rows between two halos, which the macro rule rejects.
     - high
     - The outline is sized from the check's own numerator, the scan netlist and the five macros. D turns to N with its pins facing west, to its writer and the recoder, and its back abuts the back of Y and E. The macro rule allows abutment. Should the middle band be too narrow, D is mirrored with a channel of at least 16.2 um.
     - the floorplan check on the first floorplan; the density and congestion maps of the first placement
   * - S3
     - A read of slot s + 64 while the write of slot s is held cannot occur at the ports. The wrapper drains a held write in the first cycle without a read, and no reader reads another slot in the cycle after a collision, so a mutant that narrows only the held compare could survive every top-level run.
     - medium
     - The top-level runs collide a write and a read in the same cycle, with slots 64, 128 and 192 apart, on X, Y, D and E. A unit bench of ``mfe_sram_256x256`` tests the held compare with random 8-bit slots.
     - the two mutants with a 6-bit compare, one caught by each bench
   * - S4
     - The locked limits hold no outline, so a later change to the patch could grow the die, and with it the LEF given to the MSM core, without a failing check.
     - low
     - The settings fix the derived die and core once the first scan netlist has set them, and the sign-off holds its rebuilt LEF to the one in ``views/1.6/``.
     - the sign-off's rebuilt views
   * - S5
     - The stall that 64 slots absorb was converted at 1 ns a cycle. 64 × 68 cycles are 3.87 µs at 888.889 ps, not 4.4 µs, and 256 slots give 15.5 µs, not 17.4 µs.
     - low
     - The tolerance is stated in cycles, (256 − LEVEL) × 68, which is 15.5 µs from empty.
     - the fill run, which prints the time from the start of the stall until ``in_ready`` stays low

The same reading found no fault in the power goal, the static IR drop, hold or the cell ceiling, so those budgets stand as planned and are measured in the runs. That the kit's Liberty views of the two macros differ only in area and address width was read from the kit's files.

Release 1.7, power recovery
---------------------------

Release 1.7 lowers release 1.6's power with clock gates on register groups that load rarely, a tree for the larger die, a sizing recovery and hold margins by endpoint group, in 1.6's site. Rows L1 to L5 are the failing cases of that plan, against the port registers' clock window, the hold and power budgets, the resets, the equivalence with release 1.6 and the order of the recovery and the hold repairs. The first power goal of 38.0 mW counted on savings from hold buffers and leakage that row L2 shows to be under 0.1 mW each, so the goal was set at 38.5 mW before the limits were locked.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan gated the input stream register. Each ``in_data`` bit goes straight into it, and the sign-off holds the port registers within 5% of the period (44.4 ps) of their mean clock arrival, where release 1.0's were already about 40 ps late at SS. A gated leaf 20 to 40 ps later leaves the window, and at FF each bit needs two or three more hold buffers in the K and X pin channel, the most congested place of release 1.6.
     - high
     - The input stream register is not gated.
     - the sign-off's clocks and hold checks on 1.7's layout (r29)
   * - L2
     - Hold buffers and leakage draw under 0.1 mW each, so the power must come from gates and the tree, which cost hold. Targets of 450 register-to-register and 1,500 buffers in all left about 53 buffers for each new gate, while release 1.3's two wrapper gates cost 351 and D's gated holding register 96 in release 1.6. A gate on ``k_low_q``, fed from K's gated read register, would add some 250 to 380.
     - high
     - Each gate's hold cost is read at FF after the tree and counted by group, a gate is kept only with a net saving and the targets met with its buffers counted, the targets are at most 1,600 in all and 550 register to register, and ``k_low_q`` is left ungated.
     - the hold buffers by group and by gate of every layout (r28) and of the signed-off layout (r29)
   * - L3
     - The plan made each gate's enable the group's load term alone. The range flags' check registers clear at the first reset edge, so the gate would stay closed through a core reset, and a flag set before it would stay 1 where release 1.6 clears it. A gated pointer would keep its old value and send a dropped pair after a reset in mid-traffic.
     - medium
     - Every new gate's enable is its load term or the core reset, as for the three unit gates.
     - the unit bench's reset run after a range error, and the hand-made mutants that drop each gate's reset term
   * - L4
     - The input stream register has no enable in release 1.6. Gated on the transfer, its next state differs whenever ``in_valid`` is low, so the planned register-for-register proof against release 1.6 fails on all 256 bits.
     - medium
     - The stream register is not gated (row L1), and a group is gated only where release 1.6's RTL already holds its value whenever the enable is low, so that each gated register keeps 1.6's own load condition.
     - the equivalence of 1.7's synthesized netlist with release 1.6's RTL at the ports and with 1.7's RTL; the checker did not pair the gates as enables, which the specification records
   * - L5
     - The plan ran the Vt and size recovery after the routed hold repair. Endpoints leave that repair at 8 ps, a smaller cell on the launching flop's other load shortens its clock-to-output at FF, and a net routed again loses up to 2 ps, so an endpoint falls under the 6 ps margin with no repair after it.
     - medium
     - The recovery runs after the tree's setup repair and before the first hold repair, so that both later hold repairs see the final cells.
     - the routed hold figures at FF of the flow and of the sign-off (r29)

The same reading checked the die-area goal against release 1.6's die (165.78 × 248.67 um, 41,224.51 um²), that the LEF and pin table can stay equal to release 1.6's, the power and hold figures quoted from r24 and r25, the setup floor of 25 ps against release 1.6's +75.6 ps, the clock-gating setup of enables that come from registers, that every new gate opens in shift through ``scan_en``, and that release 1.6's surviving mutant writes only free or already fetched slots, for which the plan asks a test or a proof. It found them sound.
