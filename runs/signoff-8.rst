Run of record of release 1.3, both grades signed off
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
``f7b80a2`` on 8 cores. Before it, ``make release-900 final`` in the same
clone rebuilt release 1.2's layout from commit ``5f14b4d`` in its worktree
(release 1.1's layout, its digest checked, then the ECO and its proof; the
ECO's routed DEF had release 1.2's digest ``5cd9892b...``), synthesized
``rtl/`` at 0.999 ns and ran the grade's flow to GDS (581 s of
stages). ``make signoff`` found both layouts built, checked the digest
again, ran the whole sign-off command on ``crx_ingress`` (39 minutes)
and then on ``crx_ingress_1ghz`` (42 minutes), and the own checks of
each, in 83 minutes. It wrote both levels' figures to
``runs/signoff.csv``. The grade's synthesized netlist and routed DEF
(SHA-256 ``e36e0942...``) were identical to those of the flow's own run
``flow-1g-4`` in the working tree::

   SIGNOFF PASS crx_ingress: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   own-checks: 0 of 6 failed
   floorplan check: 34 passed, 0 failed
   SIGNOFF PASS crx_ingress_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   own-checks: 0 of 6 failed
   floorplan check: 35 passed, 0 failed
   level-checks: bench-exact-period failed, a listed miss in signoff/pending

The 900 MHz block's figures equal those of runs ``signoff-6`` and
``signoff-7``, since its layout is the same DEF.

The clone stood outside the project's folder, where the sign-off command
finds no locked copy to compare with, so its ``lock`` check had nothing to
judge (not applicable) in this run. The lock was judged in the working
tree's run of the grade on the same commit (``lock``: 3 of 3 items
passed) and in the release run (``runs/release-1.3.rst``). The
``record`` check is not applicable in a run that writes the record.

The grade at 0.999 ns
---------------------

Run ``signoff-7`` and the first build of release 1.3 judged the grade at
a core period of exactly 1.000 ns, where the locked testbench's
``payload`` run cannot end: its ``scan_enable_edge`` task waits for a
falling ``core_clk`` edge within 0.6 ns after a rising ``fab_clk`` edge,
and with ``fab_clk`` started at 0.377 ns with a 2.000 ns period every
falling edge of a 1.000 ns core clock comes 0.623 ns after one. Commit
``f7b80a2`` sets the grade's core clock to 0.999 ns in its constraints and
design description, 1 ps inside the limits' period, and the sign-off's
``sdc`` check accepts it as no easier than the specification's. Every
check now judges the grade at 0.999 ns: the bench runs and the power
workload apply 0.999 ns (``clock/core_clk: period_ns is 0.999; the runs
applied 0.999 ns``), timing is signed at 0.999 ns, and the goal
``beat_bandwidth_gbytes_per_s`` reads 64.06. The run at exactly 1.000 ns
stays in as the own check ``bench-exact-period``, which fails at the
watchdog and is listed in ``signoff/pending``; at 0.999 ns the same check
passes (``make bench-exact-period EXACT_PERIOD_NS=0.999``, run by hand in
the working tree).

Both grades
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crx_ingress``, 900 MHz
     - ``crx_ingress_1ghz``, 1.0 GHz signed off at 0.999 ns
   * - setup slack, ``func`` at SS, TT, FF
     - +114.7, +243.5, +305.7 ps
     - +58.8, +161.6, +219.4 ps
   * - setup slack, ``shift`` at SS
     - +4,775.7 ps
     - +4,817.6 ps
   * - hold slack, ``func`` at SS, TT, FF
     - +20.0, +14.0, +6.4 ps
     - +19.6, +15.7, +6.8 ps
   * - hold slack, ``shift`` at SS, FF
     - +20.0, +6.4 ps
     - +19.6, +6.8 ps
   * - hold cells: macro inputs, scan shift, ports, functional, several
       (``make hold-report``)
     - 164, 387, 80, 1,604, 3 (2,238)
     - 730, 448, 144, 1,923, 4 (3,249)
   * - clock skew, insertion delay, slew (sign-off)
     - 62.9, 261.2, 38.6 ps
     - 64.1, 248.2, 36.9 ps
   * - flip-flop arrivals of ``core_clk`` at SS, late (clock report)
     - 233.4 to 306.6 ps, mean 281.5
     - 243.1 to 313.4 ps, mean 269.4
   * - port-register skew, ``func`` at SS, and ``shift``
     - 22.7 ps, 40.3 ps
     - 39.1 ps (limit 49.95), 41.0 ps
   * - SLVT share (own check, standard cells as routed)
     - 2.57%
     - 0.81%
   * - registers, standard cells as placed without taps and fill
     - 9,501, 49,215
     - 9,501, 50,852 with 546 spare and tie cells (50,306 without)
   * - utilization as routed
     - 50.1%
     - 50.8%
   * - power on the sustained workload (estimate)
     - 78.9 mW (register files 59.8)
     - 88.9 mW (register files 67.4)
   * - static drop, VDD and VSS (estimate)
     - 1.07%, 0.87%
     - 1.42%, 1.24%
   * - beats taken, GB/s
     - 57.6
     - 64.06 at 0.999 ns (64.0 at 1.000 ns)
   * - flow stages, sign-off run
     - 118 s of ECO on the rebuilt base, 39 min
     - 581 s, 42 min

Against run ``signoff-7`` (1.000 ns, flow ``flow-1g-3``) the grade's
setup slack at SS rose from +21.3 to +58.8 ps at 1 ps less period.
Synthesis at the new target gave a different netlist (42,683 against
42,319 cells), whose placement had +108.6 ps against +67.9 ps, and its
routed paths kept more of it. Hold at FF went from +9.1 to +6.8 ps, and
the hold cells from 3,063 to 3,249: 730 at the macro inputs against
305, and fewer in the scan, port and functional classes. The spare stage placed 468 cells in 39 clusters (456 in 38
before), since 1% of the placed cells is a little more. The SLVT share
fell from 3.60% to 0.81%, because repair needed fewer fast cells. Power
rose by 0.4 mW with the 0.1% shorter period and the new netlist, and the
drop on VDD by 0.01 points. The clock ECO stage changed nothing: its own
measure put the port registers within 45.5 ps of their mean (target
45.0 ps, reached at a clock gate it does not size), and the sign-off
clock check passed at 39.1 ps.

What was run and what was not
-----------------------------

Both levels' own checks ran in full: scan shift through the eight chains
(the grade's chains 1,187 and 1,188 flip-flops), four-state reset,
counter wrap, SLVT share, latencies, bus plan as built (grade: 99.7%,
93.1%, 99.5% on planned layers, stations within 0.8 um and the payload
write register within 2.2 um), the floorplan check and the clock report,
and for the grade ``bench-exact-period`` (failed, listed). The grade's
frozen check kept ports, pins, pin order and outline of release 1.2's
routed DEF. The hold classes were taken by ``make hold-report`` on the
same layout in the working tree. Views were made in the working tree from
the same layout (``make views``), not in this run.
