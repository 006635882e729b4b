Run of record of release 1.5, with the narrow derivative
========================================================

``make -j 2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` ran from a
clean clone of commit ``7487596`` placed under ``/work``, beside the
project's folder, so that the sign-off command found the locked copy and
judged ``lock`` on all three levels (3 of 3 items each). In 71 minutes it
rebuilt release 1.2's layout from commit ``5f14b4d`` in its worktree
(routed DEF ``5cd9892b...``, release 1.2's), the grade's base layout
(routed DEF ``e36e0942...``, release 1.3's) and its ECO (routed DEF
``14a42dc0...``, release 1.4's, proved equal to the patched RTL's netlist
by ``make eco-check``), checked the derivative's pin order table against
release 1.2's routed DEF (``make pin-order-check``), synthesized ``rtl/``
at 1.111 ns for the derivative and ran its flow to GDS (routed DEF
``b2938900...``). It then ran the whole sign-off command on
``crx_ingress``, ``crx_ingress_1ghz`` and ``crx_ingress_narrow``, one after
the other (about 18 minutes each), and the own checks of each::

   SIGNOFF PASS crx_ingress: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own-checks: 0 of 6 failed
   floorplan check: 34 passed, 0 failed
   SIGNOFF PASS crx_ingress_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
   own-checks: 0 of 6 failed
   floorplan check: 35 passed, 0 failed
   BENCH PASS   (bench-exact-period: the payload run at exactly 1.000 ns)
   SIGNOFF PASS crx_ingress_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own-checks: 0 of 6 failed
   floorplan check: 35 passed, 0 failed

The run added the derivative's 19 figures to ``runs/signoff.csv``. The rows
of the other two levels came out unchanged, so their figures are those of
run ``signoff-9`` (``runs/signoff-9.rst``). The derivative's routed DEF has
the same digest as the working tree's build of the same commit (run
``narrow-2``, ``runs/place-narrow.rst``).

Figures of the derivative
-------------------------

From the sign-off report of ``crx_ingress_narrow`` and its own checks in
this run; the 900 MHz block's column repeats run ``signoff-9``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crx_ingress``, 900 MHz
     - ``crx_ingress_narrow``
   * - die, aspect
     - 135.648 x 203.580 um, 1.501
     - 117.504 x 234.900 um (27,601.7 um2), 1.999
   * - setup slack, ``func`` at SS, TT, FF
     - +114.7, +243.5, +305.7 ps
     - +100.0, +236.0, +288.7 ps
   * - hold slack, ``func`` and ``shift`` at SS, TT, FF
     - +20.0, +14.0, +6.4 ps
     - +25.4, +14.1, +7.2 ps
   * - setup slack, ``shift`` at SS
     - +4,775.7 ps
     - +4,790.9 ps
   * - port-register skew of ``core_clk`` at SS (limit 55.55 ps), TT, FF
     - 22.7 ps at SS
     - 39.6, 34.6, 31.3 ps (1,848 registers; the same in ``shift``)
   * - clock skew, clock slew
     - 62.9, 38.6 ps
     - 55.8, 35.1 ps
   * - registers, synthesized cells, cells as placed
     - 9,501, 42,137, 49,215
     - 9,501, 42,117, 49,791
   * - utilization as routed
     - 50.1%
     - 50.6%
   * - SLVT share
     - 2.57%
     - 0.48%
   * - power on the workload (estimate)
     - 78.9 mW
     - 79.6 mW
   * - static drop, the block's share, VDD and VSS (estimates, limit 1.5%)
     - 1.07%, 0.87%
     - 0.95% (6.66 mV), 1.43% (10.0 mV)
   * - bench runs, netlist runs, coverage, mutants
     - 16, 24, 100/100, 30/30 and 20/20
     - 16, 24, 100/100, 30/30 and 20/20
   * - latencies, beat and header rate
     - 5 and 2 cycles, 1.000, 1.972
     - 5 and 2 cycles, 1.000, 1.972
   * - frozen against release 1.2's routed DEF
     - (its own layout)
     - ports 0 changes, pin order 0 changes
   * - DRC, LVS
     - 0 judged markers, clean
     - 0 judged markers, clean (0 of 51,610 nets open, 0 shorts)
   * - equivalence
     - proved
     - ``equiv`` proved; ``rtl`` passed with 9,540 of 9,541 next states
       proved and one (``u_tlp_rx.length_total[1]``) resting on 20,000
       random cycles, as for the 900 MHz block; 0 differences in 64
       random runs
   * - scan chains
     - 1,183 to 1,216 flip-flops
     - 1,188 to 1,190 flip-flops, 2,376 shift cycles
   * - bus plan as built (payload, ring, header; worst station)
     - 99.7%, 92.0%, 99.5%; 3.3 um
     - 99.4%, 91.3%, 99.5%; 5.15 um (payload write register)

What was run and what was not
-----------------------------

All three levels' own checks ran in full: scan shift through the eight
chains, four-state reset, counter wrap, SLVT share, latencies, bus plan as
built (the derivative's against ``flow/bus_plan_narrow.json`` and the bus
plan's section "Narrow derivative"), the floorplan check and the clock
report, and for the grade ``bench-exact-period``. ``antenna`` had nothing
to judge on any level (the kit has no antenna rules). The derivative's
``faults`` had none listed, as for the 900 MHz block. Its drop figure on
VSS (1.43%) is close to the 1.5% limit. The flow's own measure of the
skew among the registers behind the ports, which counts the egress clock
gates with the flip-flops, is over the clock stage's 50 ps aim (design
review, V1); the sign-off measure above, on flip-flops, is within the
limit. The views of the derivative were not made in this run; the release
run makes them.
