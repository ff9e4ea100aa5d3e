r31, scan-shift timing of every release: the clock gates opened in the sign-off's timer
=======================================================================================

Until this run, each shift mode's constraints held ``scan_en`` at 1 on its port. The sign-off's timer reads an ``ICGx1`` whose SE pin is held at 1 by case analysis as a gate that passes no edge (its CLK to GCLK arc is disabled by the constant), so in the sign-off's shift mode only the flip-flops on the free ``clk_core`` and ``clk_fab`` trees were clocked, and the scan links of the flip-flops behind the unit, SRAM-wrapper and register gates had no check in that mode. The change of commit 18150ed reads each shift mode as its own file followed by ``constraints/kalix_mfe_shift_gates.sdc``, which follows the enable's tree from the port through its buffers and inverters, holds every load at the value that the port's 1 gives there, leaves the clock gates' SE pins free, gives ``scan_en`` the 3 ns budget of the shift ports and sets the port budgets again from the new mean clock arrival (Kalix-MFE specification, section Test).

Layouts
-------

The port budgets of both shift files moved into ``constraints/kalix_mfe_shift_ports.sdc``, which each sources, so the layout steps read the same commands as before. A clean clone of 016da33 (the release commit of 1.7), the development build with the change and the clean clone of a574d17 below all rebuilt the eight layouts, and their final DEFs are those of r30 byte for byte: e2134318 (1.0), d6a60731 (1.1), e116ff4a (grade), 48a71d5e (1.3), cd753903 (1.4), 8c677adb (1.5), 0d3aebf0 (1.6) and d97d859c (1.7). No layout run and no ECO followed, since nothing missed.

Scan links timed in shift
-------------------------

``make check-shift-links`` times the final layout in shift at SS and at FF, one corner a session, in OpenROAD, on the flow's extracted wires, with the constraints as the sign-off reads them, and counts the scan flip-flops whose SI pin has a setup and a hold check. Its self-test runs the same sessions with the shift mode's own file alone, which is how the sign-off read the mode before. Both ran in the clean-checkout run below:

.. list-table::
   :header-rows: 1

   * - configuration
     - chain flip-flops (table)
     - SI pins timed, port held (both corners)
     - SI pins timed now (both corners)
     - worst SI hold now, FF and SS (ps)
   * - 1.0
     - 10,170
     - 3,374
     - 10,170
     - +10.0, +21.0
   * - 1.1
     - 10,174
     - 3,378
     - 10,174
     - +10.0, +20.9
   * - grade 1333
     - 10,174
     - 3,381
     - 10,174
     - +8.6, +15.4
   * - 1.3
     - 10,179
     - 862
     - 10,179
     - +10.4, +26.7
   * - 1.4
     - 10,179
     - 858
     - 10,179
     - +8.5, +16.9
   * - 1.5
     - 10,180
     - 859
     - 10,180
     - +8.5, +16.9
   * - 1.6
     - 10,416
     - 1,085
     - 10,416
     - +9.8, +11.5
   * - 1.7
     - 10,416
     - 724
     - 10,416
     - +14.1, +29.3

Releases 1.4 to 1.7 also hold 65, 64, 84 and 84 unused spare flip-flops with SI tied, in no chain; none is timed and none is counted. No flip-flop of a chain is left untimed, and no SI pin has negative slack.

The router's own timer reads the same gate differently: in it the mode's own file alone timed every one of 1.7's 10,416 links, so the check runs in OpenROAD (``tools/README.rst``, Layout tool notes).

Clean-checkout run
------------------

A clean clone of a574d17 ran ``make signoff`` with an empty build folder and a home folder of its own from 00:14. Beside it, a second clean clone ran CI, and from 01:34 the records below were renewed on the development build.

Each configuration's whole sign-off run ended with one failed check, ``record``, on the exceptions count (below); every other check passed, with the figures of r30. The shift figures are from the same runs:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - hold at FF, func and shift (ps)
     - hold at SS, shift (ps)
     - setup at SS, shift (ns)
   * - 1.0
     - ``SIGNOFF FAIL kalix_mfe (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels``
     - +6.8, +6.8
     - +21.2
     - 6.20
   * - 1.1
     - ``SIGNOFF FAIL kalix_mfe-eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults``
     - +6.8, +6.8
     - +21.2
     - 6.20
   * - grade 1333
     - ``SIGNOFF FAIL kalix_mfe_1333 (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels``
     - +6.7, +6.7
     - +17.1
     - 6.27
   * - 1.3
     - ``SIGNOFF FAIL kalix_mfe_lp (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels``
     - +6.1, +6.1
     - +24.5
     - 6.16
   * - 1.4
     - ``SIGNOFF FAIL kalix_mfe_compact (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels``
     - +6.3, +6.3
     - +15.5
     - 6.21
   * - 1.5
     - ``SIGNOFF FAIL kalix_mfe_compact-eco (not signed off): 30 passed; failed: routing, record; not applicable: antenna, levels``
     - +6.3, +6.3
     - +15.5
     - 6.21
   * - 1.6
     - ``SIGNOFF FAIL kalix_mfe_deep (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels``
     - +9.2, +9.2
     - +15.2
     - 6.23
   * - 1.7
     - ``SIGNOFF FAIL kalix_mfe_deep_lp (not signed off): 29 passed; failed: routing, record; not applicable: frozen, antenna, levels``
     - +11.5, +11.5
     - +29.7
     - 6.15

The routing checks of releases 1.5 and 1.7 stopped on a time-out in these runs (``openroad had not finished after 30 minutes``, tiles 21 and 17), with the machine at a load average near 49 from the two clones and the record runs. ``signoff run signoff/kalix_mfe_compact_eco.toml --only routing`` in the same clone and build, at a load near 14, passed 1.5's (``SIGNOFF PARTIAL kalix_mfe_compact-eco (not signed off): 1 passed``). ``signoff run signoff/kalix_mfe_deep_lp.toml --only routing`` passed 1.7's the same way (``SIGNOFF PARTIAL kalix_mfe_deep_lp (not signed off): 1 passed``), at a load near 20.

Every other step of the eight chains passed: the layouts, hand-off views, equivalence proofs, models' checks, scan shift, VT share, spare checks, power groups, drop by pin channel, path classes, DRC draws and window checks with their self-tests, and in each configuration ``check-shift-links`` and its self-test. The run ended ``signoff: 156 passed, 8 failed`` after 14,622 s (4.1 hours), the eight failed steps being the eight sign-off runs.


The sign-off's shift mode now times every chain flip-flop, and its hold figures did not move. The flip-flops' SI arcs are timed in the functional mode as well, whatever SE holds there, and in that mode every gate passes the clock on the same trees, so the worst shift hold at FF equals the functional one in each configuration (for 1.7 the scan link ``u_decompose.acc_sum_q[9]`` to ``u_endomorphism.operand_q[5]``, +11.5 ps, in both modes). The shift mode's worst setup is now ``scan_en`` to ``u_gate_output``'s SE pin.

Records
-------

Every configuration's run failed only its record check, on one figure::

    FAIL  record       22 of 23 items passed, 0 s
            fail exceptions: 8, recorded as 7 (within 0.02)

The shift mode now has one exception more: the case analysis on the loads of the enable's tree, set in two commands (0 and 1) where the port's constant was one. ``signoff run signoff/NAME.toml --only exceptions --record`` renewed that figure for each configuration on the development build, whose final DEFs and constraints equal the clean clone's, and changed no other row of ``runs/signoff.csv``: ``exceptions`` went from 7 to 8 in all eight. Under the load of the clean-checkout run each took about 20 minutes.

Not done in this run
--------------------

- No whole sign-off run compared the renewed record: the clean-checkout runs predate it, and the renewal ran only the exceptions check. So no configuration has a ``SIGNOFF PASS`` of r31; each has a run in which every check but the stale record item passed, and the record item that failed is the one renewed.
- CI ran beside the clean-checkout run, not alone (below).
- The shift-links check times on the flow's extracted wires, not the sign-off's; its SI slacks are not the sign-off's figures, which are in the table above.

CI
--

A clean clone of 662c27b (a574d17 with the record of seven configurations and the README) ran ``.ci/run`` with an empty home folder from 03:52, beside the last steps of the clean-checkout run and the routing checks run again, and ended ``ci: 84 passed, 0 failed`` in 1,444 s (24.1 minutes). An earlier CI run on a clean clone of a574d17, beside the whole clean-checkout run at a load average near 49, ended ``ci: 83 passed, 1 failed`` in 2,763 s: the sign-off's mutant check of release 1.3's function group stopped with ``prlimit: failed to execute .../mutants/bench0/test=enable.sh: Text file busy``, after its bench had passed; the same step passed in the later run. CI was not timed alone.
