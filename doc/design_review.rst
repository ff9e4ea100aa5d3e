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
