Run of record of release 1.3
============================

``make -j 2 signoff SIGNOFF_ARGS=--record`` ran from a clean clone of
commit ``773c960`` on 8 cores. It rebuilt release 1.2's layout from commit
``5f14b4d`` in its worktree (release 1.1's layout, its digest checked, then
the ECO and its proof; the ECO's routed DEF had release 1.2's digest
``5cd9892b...``), synthesized ``rtl/`` at 1.000 ns and ran the grade's flow
to GDS (415 s of stages), ran the whole sign-off command on
``crx_ingress`` (47 minutes) and then on ``crx_ingress_1ghz`` (56
minutes), and the own checks of each, in 116 minutes. It wrote both
levels' figures to ``runs/signoff.csv``. The grade's routed DEF was
identical to that of the flow's own run ``flow-1g-3``::

   SIGNOFF PASS crx_ingress: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own-checks: 0 of 6 failed
   floorplan check: 34 passed, 0 failed
   SIGNOFF FAIL crx_ingress_1ghz (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, clocks; not applicable: antenna, rebuilt, levels, faults, record
   own-checks: 1 of 6 failed
   floorplan check: 35 passed, 0 failed

The 900 MHz block's figures equal those of run ``signoff-6``, since its
layout is the same DEF.

Failures of the grade
---------------------

Two causes lie behind the grade's five failed checks.

The locked testbench cannot run its ``payload`` test at exactly
1.000 ns::

   FAIL  bench        15 of 16 items passed, 1547 s
           fail run/test=payload: BENCH FAIL: 1 errors in test payload, after: ERROR: payload cycle 100000 (100000000): watchdog: the run did not end within 100 us

Its ``scan_enable_edge`` task waits for a falling ``core_clk`` edge within
0.6 ns after a rising ``fab_clk`` edge. The bench starts ``fab_clk`` at
0.377 ns with a 2.000 ns period, so at a core period of exactly 1.000 ns
every falling core edge comes 0.623 ns after a fabric edge and the task
never returns. A copy of the bench with a print around the task, run in
the simulator, stopped inside it. The same run passes at 0.95, 1.05, 1.08,
1.1 and 1.111 ns. The payload run therefore fails on the RTL (``bench``),
on both netlists (``gatesim``, ``synth/test=payload`` and
``final/test=payload``), and ``coverage`` and ``mutants`` cannot start,
since they need every run to pass without a mutant. The same RTL passes all
of them in ``crx_ingress``'s run (16 of 16 runs, coverage 100% and 100%,
mutants 30 of 30 and 20 of 20). The own check ``latencies`` takes the
bench's figures only from a run whose bench check passed, so it failed
too, although the figures (5 and 2 cycles) meet their goals. The bench is
locked, so these items stand in ``signoff/pending`` with this reason.

The port registers of ``core_clk`` missed their skew limit at SS by
2.3 ps::

   FAIL  clocks       15 of 16 items passed, 3329 s
           fail port_skew/func/SS/core_clk: 0.052258 ns (at most 0.05), u_egress.pld_main_data[255]$_DFFE_PP_/CLK at 0.3254, mean 0.2732; 7 of 1846 port registers over

The seven are ``u_egress.pld_main_data[249:255]``, the payload output
registers at the east edge, on one ``BUFx8`` leaf buffer of the tree. In
the grade's run without spare cells (``flow-1g-2``) the same check passed
at 47.5 ps. The 38 spare flip-flops changed the tree, and this leaf came
out about 5 ps later than the next one. The fix is the flow stage
``9_clock_eco`` (commit ``7011877``), an ECO on the routed database. It
measures each port register's arrival at SS midway between early and
late, as the clock check does, and sizes up by one step the leaf buffer of
every port register more than 4.5% of the period from the mean, then
routes those nets again. On this layout it resized the two leaves of
``u_egress.pld_main_data`` (``BUFx8`` to ``BUFx12f``), rerouted 3 nets
with no router violation, and its own measure went from 50.2 ps (sign-off
52.3 ps) to 44.6 ps. In the release run (``runs/release-1.3.rst``) the
sign-off clock check of the layout with the ECO passed at 46.1 ps, 0 of
1,846 port registers over.

Both grades
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crx_ingress``, 900 MHz
     - ``crx_ingress_1ghz``, 1.0 GHz
   * - setup slack, ``func`` at SS, TT, FF
     - +114.7, +243.5, +305.7 ps
     - +21.3, +139.8, +201.1 ps
   * - setup slack, ``shift`` at SS
     - +4,775.7 ps
     - +4,765.0 ps
   * - hold slack, ``func`` at SS, TT, FF
     - +20.0, +14.0, +6.4 ps
     - +24.5, +16.6, +9.1 ps
   * - hold slack, ``shift`` at SS, FF
     - +20.0, +6.4 ps
     - +23.3, +9.1 ps
   * - hold cells: macro inputs, scan shift, ports, functional, several
     - 164, 387, 80, 1,604, 3 (2,238)
     - 305, 546, 165, 2,046, 1 (3,063)
   * - clock skew, insertion delay, slew (sign-off)
     - 62.9, 261.2, 38.6 ps
     - 72.8, 273.2, 24.9 ps
   * - flip-flop arrivals of ``core_clk`` at SS, late (clock report)
     - 233.4 to 306.6 ps, mean 281.5
     - 275.2 to 351.0 ps, mean 297.9
   * - port-register skew, ``func`` at SS, and ``shift``
     - 22.7 ps, 40.3 ps
     - 52.3 ps (before the clock ECO), 52.5 ps
   * - SLVT share (own check, standard cells as routed)
     - 2.57%
     - 3.60%
   * - registers, standard cells as placed without taps and fill
     - 9,501, 49,215
     - 9,501, 50,174 with 532 spare and tie cells (49,642 without)
   * - utilization as routed
     - 50.1%
     - 50.3%
   * - power on the sustained workload (estimate)
     - 78.9 mW (register files 59.8)
     - 88.5 mW (register files 67.3)
   * - static drop, VDD and VSS (estimate)
     - 1.07%, 0.87%
     - 1.41%, 1.15%
   * - beats taken, GB/s
     - 57.6
     - 64.0
   * - flow stages, sign-off run
     - 118 s of ECO on the rebuilt base, 47 min
     - 415 s, 56 min

Power rises with the clock: register files by 7.5 mW (the limits' macro
powers are the 900 MHz ones scaled by 1000/900), the rest by 2.1 mW. The
grade's drop stays within the block's 1.5% share at 1.41% on VDD. Its
current is 126 mA per rail at 0.70 V against 113 mA.

What was run and what was not
-----------------------------

Both levels' own checks ran in full: scan shift through the eight chains (the grade's
chains 1,187 and 1,188 flip-flops), four-state reset, counter wrap, SLVT
share, latencies (failed on the grade as above), bus plan as built
(grade: 99.7%, 93.4%, 99.5% on planned layers, stations within 2.7 um),
the floorplan check and the clock report. The grade's frozen check kept
ports, pins, pin order and outline of release 1.2's routed DEF. Views were
made after the run from the same layouts (``make views``), not in it.
