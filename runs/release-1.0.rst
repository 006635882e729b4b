Release 1.0
===========

Release 1.0 of ``crx_ingress`` is commit ``929162c``. ``make release`` ran
from a clean clone of that commit: it removed every built result, rebuilt
the layout from the RTL to GDS, ran ``signoff run
signoff/crx_ingress.toml --release``, the project's own checks, the
floorplan check and the clock report, then built the hand-off views and
gathered the hand-off. It took 61 minutes on 8 cores and ended with exit
status 0::

   PASS  slack        36 of 36 items passed, 948 s
   PASS  ir           2 of 2 items passed, 1592 s
   PASS  clocks       16 of 16 items passed, 3065 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS crx_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 0 of 5 failed
   bus plan: PASS
   floorplan check: 34 passed, 0 failed
   release: exit status 0

The record check compared the run's 21 main figures with
``runs/signoff.csv`` from the run of record (``signoff-4``), and all lay
within 2%. The layout is the one of ``signoff-4``, since no input of the
flow changed between the two commits.

``make views`` read each view back against the routed DEF, and each
passed: the GDS (one top cell, the die outline, the register files as
empty cells), the LEF abstract (1,942 signal pins and 24 M9 supply straps
equal to the DEF's, obstructions on M1 to M7), Liberty at SS and FF (every
delay arc faster at FF), the netlists with and without supply ports
(55,131 instances), the SPEF (51,314 nets) and the SDC of each mode (the
same worst slacks as the committed SDC). ``make handoff`` gathered 544 MB
in ``build/handoff``: the routed database, the GDS and views, the setup
and hold reports of both modes at SS, TT and FF, the drop reports, the bus
plan with its as-built check (passed), and the sustained workload's
latencies (ingress to egress 5 cycles, ring 2 cycles). Nothing built is
committed.

Not part of the release: a timing model of the ``shift`` mode (the top
times shift on the netlist, the SPEF and the shift SDC), and pin access of
a top-level router to the abstract, which no run has tried.
