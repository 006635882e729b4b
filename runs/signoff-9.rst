Run of record of release 1.4, the grade's ECO at 1.000 ns
=========================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` ran from a clean
clone of commit ``d7fb55a`` placed under ``/work``, beside the project's
folder, so that the sign-off command found the locked copy and judged
``lock`` on both levels (3 of 3 items each). In 127 minutes it rebuilt
release 1.2's layout from commit ``5f14b4d`` in its worktree (routed DEF
``5cd9892b...``, release 1.2's), synthesized ``rtl/`` at 0.999 ns and ran
the grade's base flow to GDS (routed DEF ``e36e0942...``, release 1.3's,
checked by the ECO's base check), synthesized the patched RTL at
1.000 ns, ran the ECO stage and proved its netlist equal to the patched
RTL's (``make eco-check``, EQUIVALENT), then the whole sign-off command on
``crx_ingress`` (about 47 minutes) and on ``crx_ingress_1ghz`` (about 51 minutes, the
four planted faults included), and the own checks of each. It wrote both
levels' figures to ``runs/signoff.csv``::

   SIGNOFF PASS crx_ingress: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own-checks: 0 of 6 failed
   floorplan check: 34 passed, 0 failed
   SIGNOFF PASS crx_ingress_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
   own-checks: 0 of 6 failed
   floorplan check: 35 passed, 0 failed
   BENCH PASS   (bench-exact-period: the payload run at exactly 1.000 ns)

The ECO's routed DEF (SHA-256 ``14a42dc0...``) equals the working tree's
ECO of the same commit and of a parallel ``make -j 2 eco``. The 900 MHz
block's figures equal those of runs ``signoff-6`` to ``signoff-8``, since
its layout is the same DEF. The grade's figures and the ECO's record are
in ``runs/eco-1ghz.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crx_ingress``, 900 MHz
     - ``crx_ingress_1ghz``, 1.0 GHz
   * - core period judged
     - 1.111 ns
     - 1.000 ns
   * - setup slack, ``func`` at SS, TT, FF
     - +114.7, +243.5, +305.7 ps
     - +59.8, +162.6, +220.4 ps
   * - hold slack, ``func`` and ``shift`` at SS, TT, FF
     - +20.0, +14.0, +6.4 ps
     - +19.6, +15.7, +6.8 ps
   * - setup slack, ``shift`` at SS
     - +4,775.7 ps
     - +4,817.6 ps
   * - port-register skew, ``func`` at SS, and ``shift``
     - 22.7 ps, 40.3 ps
     - 39.1 ps (limit 50.0), 41.0 ps
   * - clock skew, insertion delay, slew
     - 62.9, 261.2, 38.6 ps
     - 64.1, 248.2, 36.9 ps
   * - registers (synthesized), cells as placed
     - 9,501, 49,215
     - 9,502, 50,852 (50,306 and 546 spare and tie cells, 7 spares in use)
   * - utilization as routed
     - 50.1%
     - 50.8%
   * - power on the workload, drop VDD and VSS (estimates)
     - 78.9 mW, 1.07%, 0.87%
     - 88.8 mW, 1.42%, 1.24%
   * - bench runs, netlist runs, coverage, mutants
     - 16, 24, 100/100, 30/30 and 20/20
     - 16, 24 at 1.000 ns, 100/100, 30/30 and 20/20
   * - faults planted
     - none listed
     - 4 of 4 caught by the bench
   * - frozen
     - release 1.1's layout: 776 cells added, 1,526 nets rerouted
     - release 1.3's layout: 0 cells added, removed, resized or moved,
       19 nets rerouted, M8, M9, V7, V8 and V9 unchanged
   * - beats taken
     - 57.6 GB/s
     - 64.0 GB/s

What was run and what was not
-----------------------------

Both levels' own checks ran in full: scan shift through the eight chains
(the grade's at release 1.3's lengths, 1,187 and 1,188 flip-flops),
four-state reset and counter wrap (the grade's on the patched RTL, with
TLP_DROPPED driven over its top by TD drops), SLVT share, latencies, bus
plan as built, the floorplan check and the clock report, and for the grade
``bench-exact-period`` on the patched testbench. Hold cells were not
counted again, since the ECO adds no cell (release 1.3's 3,249 stand).
The views were made in the working tree from the same ECO layout (``make
views``), and in the release run. The grade's ``antenna`` check had
nothing to judge (the kit has no antenna rules), and no antenna repair
was possible without a cell.
