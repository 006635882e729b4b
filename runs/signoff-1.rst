First whole sign-off
====================

``make signoff`` ran from a clean clone of commit ``5888bd1``: synthesis,
the flow to GDS (about five minutes on 8 threads) and the whole sign-off
run on 8 cores, then the project's own checks. It took 50 minutes. The
verdict was SIGNOFF FAIL, with 27 checks passed, ``ir`` failed and
``record`` unable to run, and five checks not applicable (``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults``).

::

   FAIL  ir           0 of 2 items passed, 1394 s
           fail drop/VDD: 9.8147 % (at most 3), 68.7 mV at u_queue_snp.g_bank[1].u_bank.u_macro (68.43, 87.312)
           fail drop/VSS: 8.7914 % (at most 3), 61.5 mV at u_queue_snp.g_bank[1].u_bank.u_macro (68.43, 87.312)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL crx_ingress (not signed off): 27 passed; failed: ir, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func`` at SS, TT, FF
     - +135.5, +279.7, +329.8 ps
   * - hold slack, ``func`` at SS, TT, FF
     - +25.7, +14.5, +8.2 ps
   * - setup slack, ``shift`` at SS
     - +4,836 ps
   * - clock skew, insertion delay, slew at TT
     - 42.7 ps, 227.7 ps, 31.3 ps
   * - skew of the port registers
     - 29.4 ps
   * - cells as placed (no taps or fill)
     - 56,121
   * - utilization
     - 51.5%
   * - wire length
     - 657,134 um
   * - router violations
     - 0
   * - power at TT, sustained workload
     - 167.3 mW
   * - static IR drop, VDD and VSS
     - 9.81%, 8.79%
   * - bench figures
     - beat rate 1.000, header rate 1.972, round trip 16, ingress
       latency 5, ring latency 2

DRC passed with the kit's deck on 59 of the die's 294 windows, the number
that the command draws, with 35,417 markers in 14 rules that stock blocks
break too. LVS, equivalence with the synthesized netlist, the comparison
with the RTL (one compare point of 32,340 on random cycles), gate-level
simulation from random starts, crossings, coverage and mutants all passed.
The register files have typical views only, so paths and power through
them are estimates.

Own checks
----------

The scan shift simulation passed through all eight chains (1,183 and 1,184
flip-flops), the four-state reset simulation found no unknown control
output, the SLVT share and the bench latencies passed. The bus-plan check
failed on every bus's layer share:

::

   FAIL  payload bus: 7237 nets, 107472 um routed, 62.4% on M4/M5/M6 (at least 90%)
   FAIL  ring bus: 2145 nets, 59973 um routed, 73.6% on M5/M7 (at least 90%)
   FAIL  header channels: 1233 nets, 38728 um routed, 60.1% on M4/M5/M6 (at least 90%)

The stations are within 1 um of their planned places. The router was given
no layer preference for the buses, so their local ends run on M2 and M3 and
the ring uses M3 for its jogs into the stations.

IR drop
-------

The block draws 167 mW at the typical corner, about 240 mA on each rail,
fed over six M9 straps of each net. The worst points are the register-file
macros in the middle of the queue stacks, where each macro's current enters
the macro grid. The highest currents flow in the M8 straps (7.4 mA), the
M7 straps and the vias between M6 and M7, which stood 21.6 um apart. The
record ``ir-1.rst`` has the next step.

``record`` had no ``runs/signoff.csv`` to compare with, because no run has
been recorded yet.

The layout picture ``final.png`` in this folder was drawn from this run's
routed DEF by the flow's picture stage and reduced to 420 pixels wide.
