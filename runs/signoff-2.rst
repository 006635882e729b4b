Whole sign-off on the new grid
==============================

``make signoff`` ran from a clean clone of commit ``6aeffb7``, with the
denser grid, the scan chains stitched by clock gate, the register files
clocked two tree levels higher, shared tie cells, the buses held to their
layers and ``scan_en`` timed in ``shift`` mode. It took 50 minutes on 8
cores. Every check that ran passed, and the verdict was SIGNOFF OPEN,
because the record check had nothing to compare with and stood on the
pending list::

   PASS  ir           2 of 2 items passed, 1400 s
   PASS  mutants      2 of 2 items passed, 1580 s
           note: survivor 11 (all): rtl/crx_sram_64x64.sv:11: u_queue_rsp.g_bank[2].u_bank.read_enable stuck at 1 ...
   PASS  clocks       16 of 16 items passed, 2904 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN crx_ingress (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

All five own checks passed (scan shift through the eight chains, four-state
reset, SLVT share, bench latencies, bus plan as built).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-1`` (``5888bd1``)
     - ``signoff-2`` (``6aeffb7``)
   * - setup slack, ``func`` at SS, TT, FF
     - +135.5, +279.7, +329.8 ps
     - +165.2, +269.2, +319.5 ps
   * - hold slack, ``func`` at SS, TT, FF
     - +25.7, +14.5, +8.2 ps
     - +24.8, +14.7, +7.4 ps
   * - setup slack, ``shift`` at SS
     - +4,836 ps
     - +4,797 ps, with ``scan_en`` timed
   * - clock skew, insertion delay, slew
     - 42.7, 227.7, 31.3 ps
     - 47.7, 249.9, 31.5 ps
   * - skew of the port registers, worst corner
     - 29.4 ps
     - 25.2 ps
   * - cells as placed (no taps or fill)
     - 56,121
     - 50,606
   * - utilization
     - 51.5%
     - 50.4%
   * - static drop, VDD and VSS
     - 9.81%, 8.79%
     - 2.83%, 2.01%
   * - power on the sustained workload
     - 167 mW
     - 167.4 mW
   * - DRC markers judged
     - 0
     - 0
   * - bus plan, share on planned layers
     - 62%, 74%, 60%
     - 99.7%, 90.7%, 99.5%

The drop now passes in a whole run, at the macros in the middle of the
snoop and response stacks. The cell count as placed is within 2% of the
estimate of about 50,000. The ring's layer share was close to its limit,
which the next commit raised by driving each ring run from station 0
(``bus-1`` record). The mutant that survived here is caught by the bench
from commit ``98941bf`` on. Drop and power rest on the register files'
typical-only views and the specification's macro powers, so they are
estimates.
