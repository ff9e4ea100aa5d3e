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
- The time at which STATUS[1] first reads 1 after a fabric reset is not specified, beyond the 100 ns bound on every snapshot read.
- The RTL's immediate assertions are qualified by the core reset, so in an RTL run started from random values they can fire at the first edge, before the reset is sampled. The sign-off runs start from zero in RTL and judge netlists without assertions.
- The scan shift check finds a reordered chain only where the order changes its first or last flip-flop, its length or its inversions, because the chain report lists only those and a shift cannot see two flip-flops swapped inside a chain. The planted fault swaps the first two flip-flops of a chain.
- The floorplan check's part on signal wires below the lowest signal layer cannot fail while that layer is M1. It was seen to fail only with the settings set to M3.
