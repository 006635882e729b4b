Placement and layout of the narrow derivative
=============================================

``crx_ingress_narrow`` was synthesized from ``rtl/`` at 1.111 ns
(``constraints/crx_ingress.func.sdc``) and laid out twice by this
checkout's flow with the level's settings (``flow/narrow.tcl``), with 4
threads for every stage. Placed timing is the flow's own report at SS with
ideal clocks, scan flip-flops, clock gates, the 5% derates and 25 ps of
setup uncertainty in. The release 1.2 figures come from rebuilding that
release from its commit (``make release-900``), whose routed DEF had
release 1.2's digest.

Synthesis gave 42,117 cells (9,501 registers). In the fixed outline (die
117.504 x 234.900 um, core 113.184 x 228.420 um) the cells need 46.1% of
the core (6,860.7 um2 of cells with each flop counted as its scan twin,
and 5,056.1 um2 of macros).

Runs
----

``narrow-1`` ran the derivative's floorplan, bands and macro columns with
the pin stage's band code and no order table. Placed timing was +45.5 ps,
and the hazard loop's 200 worst paths had a mean length of 210.5 um,
against 211.5 um in release 1.2's placement. Detailed routing left 1,031
violations after its first call and none after its second; the routed
layout had setup +131.9 ps at SS and hold +19.5 ps (SS) and +10.0 ps
(FF). The frozen check against release 1.2's routed DEF failed its pin
order with 428 changes, as the design review's N1 had found: the ring pins
of release 1.2 are not in bit order along the edge, and the band code puts
them there. The spare clusters, on the grade's grid spacing, left the
middle band without a cluster (design review, V2). This run decided the
two changes of ``narrow-2``.

``narrow-2`` is the flow of commit ``7487596``. The pin stage takes the
order along each edge from ``flow/pin_order_1.2.txt`` (generated from
release 1.2's routed DEF by ``scripts/pin_order.py``), and the spare stage
lays its clusters on seven columns. Every other setting is ``narrow-1``'s.

* Pins: north 24.464 to 74.576 um, south 4.524 to 74.576 um, west 23.052
  to 211.920 um, east 26.940 to 208.016 um along the edge. The frozen check
  of sign-off (``--only clocks,frozen``, then run ``signoff-10``) found 0
  changes of ports and of pin order.
* Placement: +141.3 ps setup at SS, TNS 0, hold -7.45 ps before the tree
  (ideal clocks). The floorplan check passed 35 of 35. The hazard loop's
  200 worst paths have a mean length of 178.9 um (bar 211.5 um). The flow
  reported a design area of 12,540 um2 (49%).
* Spares: 456 cells and 76 tie cells in 38 clusters of 12 on a 7 by 12
  grid of 16.17 by 19.04 um (50 free points), largest legalizing move
  2.54 um, no slack changed.
* Clock tree: setup +68.2 ps at SS, hold +15.4 ps (SS) and +5.0 ps (FF),
  55,033 cells after the tree, 240 of them SLVT (0.4%).
* Global route: 17 gcell edges over the adjusted capacity, all with free
  tracks, so no overflow. After repair, setup +63.5 ps and hold +30.5 ps
  at SS, hold +10.2 ps at FF.
* Detailed route: 1,235 violations after the first call, 0 after the
  second; 0 antenna violations.
* Final: setup +90.9 ps (SS), +288.1 ps (FF); hold +26.4 ps (SS), +8.0 ps
  (FF); ``shift`` setup +4,790.5 ps and hold as ``func``. Routed DEF
  SHA-256 ``b2938900...``, the same in the working tree and in the clean
  clone of run ``signoff-10``.

The sign-off figures of this layout (setup +100.0 ps at SS, hold +7.2 ps
at FF, port-register skew 39.6 ps, drop 0.95% VDD and 1.43% VSS) are in
``runs/signoff-10.rst``.

Open points
-----------

* The flow's own measure of the skew among the registers behind the
  ports, which counts the early egress clock gates with the flip-flops,
  was 56.3 ps on ``narrow-1`` and 62.0 ps on ``narrow-2``, over the clock
  stage's 50 ps aim. The gates hang on leaves fed from a second-level
  buffer, and the clock ECO moves only late sinks. The sign-off measure
  on flip-flops (39.6 ps) is within the limit of 55.55 ps.
* The drop on VSS (1.43%) is close to its 1.5% limit.

The layout picture is ``runs/final-narrow.png``, drawn by the flow from
the routed DEF of ``narrow-2``.
