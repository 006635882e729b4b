Run of record of release 1.1
============================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
``06a588d``: synthesis, the flow to GDS and the whole sign-off run on 8
cores, then the project's own checks, in 44 minutes. It is the run of
record of release 1.1, and ``runs/signoff.csv`` is the record that it
wrote::

   PASS  drc          3 of 3 items passed, 1570 s
   PASS  ir           2 of 2 items passed, 1638 s
   PASS  mutants      2 of 2 items passed, 1649 s
   PASS  clocks       16 of 16 items passed, 2195 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS crx_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: 0 of 5 failed
   floorplan check: 34 passed, 0 failed

The goals include the block's share of the drop, ``ir_drop_pct`` at most
1.5. The checks not applicable were ``frozen`` (no ECO), ``antenna`` (the
kit's technology LEF has no antenna rules), ``rebuilt`` (no committed
views), ``levels`` (one flat level), ``faults`` (no project faults) and
``record`` (written by this run). The flow's DEF and GDS of this run are
identical to those of run ``flow-5``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-4`` (``24dcc17``)
     - ``signoff-5`` (``06a588d``)
   * - setup slack, ``func`` at SS, TT, FF
     - +132.8, +251.0, +312.8 ps
     - +114.7, +250.8, +311.9 ps
   * - hold slack, ``func`` at SS, TT, FF
     - +21.2, +16.5, +8.9 ps
     - +23.0, +14.1, +7.7 ps
   * - hold slack, ``shift`` at FF
     - +8.1 ps
     - +7.7 ps
   * - clock skew, insertion delay, slew
     - 44.3, 243.6, 24.8 ps
     - 40.1, 261.0, 35.9 ps
   * - skew of the port registers, worst corner
     - 24.7 ps
     - 22.9 ps
   * - cells as placed (no taps or fill)
     - 49,047
     - 48,439
   * - utilization
     - 50.0%
     - 49.7%
   * - power on the sustained workload
     - 167.1 mW
     - 79.3 mW
   * - static drop, VDD and VSS
     - 2.82%, 2.01%
     - 1.07%, 0.88%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - bus plan, share on planned layers
     - 99.7%, 93.3%, 99.5%
     - 99.7%, 92.0%, 99.5%

The own checks were the scan shift through the eight chains (every bit of
each chain checked), the four-state reset simulation, the SLVT share
(2.22% of the standard cells), the bench latencies (ingress to egress 5
cycles, ring 2 cycles) and the bus plan as built. The cell count as
placed, 48,439, is within 4% of the estimate of about 50,000; the flow's
own count with taps is 54,503, of which 2,230 are hold cells.

Setup at SS fell by 18 ps, from the tree: the flip-flops' late mean
arrival is 281 ps against 265 ps in ``signoff-4``. The worst clock slew
rose to 35.9 ps (limit 60 ps) at an egress register. Of the mutants, 28 of
30 are caught by the main testbench alone; the two others (a bank's read
enable stuck at 1 at its macro pin, and a payload gate's test enable stuck
at 0) show only with ``scan_en`` high and are caught by the second bench
top in ``verif/``, which does not count at a release.

Drop and power rest on the register files' typical-only views and the
specification's macro powers, so they are estimates. The slack at the fast
corner and at the register files also rests on those typical-only views.
The drop along the M9 straps between the chip's contacts is the chip's
share and is not in these figures.
