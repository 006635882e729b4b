Run of record
=============

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
``24dcc17``: synthesis, the flow to GDS and the whole sign-off run on 8
cores, then the project's own checks, in 52 minutes. It is the run of
record, and ``runs/signoff.csv`` is the record that it wrote, which later
runs are compared with::

   PASS  slack        36 of 36 items passed, 494 s
   PASS  drc          3 of 3 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1443 s
   PASS  mutants      2 of 2 items passed, 1466 s
   PASS  clocks       16 of 16 items passed, 2490 s
   SIGNOFF PASS crx_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: 0 of 5 failed
   bus plan: PASS

The floorplan check (34 items) and the clock report passed after them. The
checks not applicable were ``frozen`` (no ECO), ``antenna`` (the kit's
technology LEF has no antenna rules), ``rebuilt`` (no committed views),
``levels`` (one flat level), ``faults`` (no project faults) and ``record``
(written by this run).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3`` (``38b61b1``)
     - ``signoff-4`` (``24dcc17``)
   * - setup slack, ``func`` at SS, TT, FF
     - +156.4, +264.7, +320.7 ps
     - +132.8, +251.0, +312.8 ps
   * - hold slack, ``func`` at SS, TT, FF
     - +17.6, +9.6, +1.1 ps
     - +21.2, +16.5, +8.9 ps
   * - hold slack, ``shift`` at FF
     - -1.2 ps
     - +8.1 ps
   * - clock skew, insertion delay, slew
     - 46.0, 242.6, 24.6 ps
     - 44.3, 243.6, 24.8 ps
   * - skew of the port registers, worst corner
     - 25.5 ps
     - 24.7 ps
   * - cells as placed (no taps or fill)
     - 49,124
     - 49,047
   * - utilization
     - 50.1%
     - 50.0%
   * - static drop, VDD and VSS
     - 2.82%, 2.01%
     - 2.82%, 2.01%
   * - power on the sustained workload
     - 167.1 mW
     - 167.1 mW
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - bus plan, share on planned layers
     - 99.7%, 93.5%, 99.5%
     - 99.7%, 93.3%, 99.5%

The own checks were the scan shift through the eight chains (2,368 shift
cycles, every bit checked), the four-state reset simulation, the SLVT share
(1.39% of the standard cells), the bench latencies (ingress to egress 5 cycles, ring
2 cycles) and the bus plan as built. The cell count as placed, 49,047, is
within 2% of the estimate of about 50,000; the flow's own count with taps
is 55,111, of which 2,664 are hold cells. Drop and power rest on the
register files' typical-only views and the specification's macro powers,
so they are estimates. The slack at the fast corner and at the register
files also rests on those typical-only views.
